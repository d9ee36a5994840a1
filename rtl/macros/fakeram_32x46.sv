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

endmodule
