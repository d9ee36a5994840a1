// Behavioural model of the ASAP7 fakeregfile_128x64 two-port macro.
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the line being written at the same edge is undefined, and so is the output
  // after an edge without a read. Both clocks are the same net in this design.
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 64'bx;
    end
  end

`ifdef PCE_TB_MACRO_HOOK
  // BENCH FLIPS
  // A flip armed for this macro falls on the next word written, or on the word that it names, at the falling
  // edge after the write.
  int          hook_code;
  int unsigned hook_taken = 0;
  int unsigned hook_done = 0;
  logic [6:0]  hook_address;
  logic [63:0] hook_mask;
  logic [63:0] hook_flip;

  initial hook_code = pce_tb_macro_pkg::macro_code($sformatf("%m"));

  always @(posedge wclk) begin
    if (wen_in) begin
      hook_flip = pce_tb_macro_pkg::write_flip(hook_code) | pce_tb_macro_pkg::match_flip(hook_code, wdata_in);
      if (hook_flip != '0) begin
        hook_taken <= hook_taken + 1;
        hook_address <= waddr_in;
        hook_mask <= hook_flip;
      end
    end
  end

  always @(negedge wclk) begin
    if (hook_done != hook_taken) begin
      mem[hook_address] = mem[hook_address] ^ hook_mask;
      hook_done = hook_taken;
    end
  end

  // CLOCK PINS
  // The read port's model takes both clocks as one edge. A write on a wclk edge that rclk does not share
  // would land half a cycle early and show nowhere at the ports, so it is reported here.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && rclk !== 1'b1) begin
      pce_tb_macro_pkg::clock_faults++;
      $error("%m: write on a wclk edge without a rising rclk");
    end
  end
`endif

endmodule
