// Behavioural model of the ASAP7 fakeram_32x46 single-port macro.
module fakeram_32x46 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [4:0]  addr_in,
  input      [45:0] wd_in,
  output reg [45:0] rd_out
);

  reg [45:0] mem [0:31];

  // WRITE
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // READ
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 46'bx;
    end
  end

`ifdef PCE_TB_MACRO_HOOK
  // BENCH FLIPS
  // A request is taken at a rising edge and its bits are flipped at the falling edge that follows, when the
  // model neither reads nor writes, so a flip never races a port access.
  int          hook_code;
  int unsigned hook_taken = 0;
  int unsigned hook_done = 0;
  logic [4:0]  hook_address;
  logic [45:0] hook_mask;

  initial hook_code = pce_tb_macro_pkg::macro_code($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in && we_in && pce_tb_macro_pkg::write_flip(hook_code) != '0) begin
      hook_taken <= hook_taken + 1;
      hook_address <= addr_in;
      hook_mask <= pce_tb_macro_pkg::flip_mask[45:0];
    end else if (pce_tb_macro_pkg::stored_flip(hook_code)) begin
      hook_taken <= hook_taken + 1;
      hook_address <= pce_tb_macro_pkg::flip_address[4:0];
      hook_mask <= pce_tb_macro_pkg::flip_mask[45:0];
    end
  end

  always @(negedge clk) begin
    if (hook_done != hook_taken) begin
      mem[hook_address] = mem[hook_address] ^ hook_mask;
      hook_done = hook_taken;
    end
  end
`endif

endmodule
