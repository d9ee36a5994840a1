// Reset sampling registers at the east end of the block.
module pce_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync
);

  logic rst_n_sample;

  // The first register takes the pin with no logic in front, so rst_n keeps its full input budget.
  always_ff @(posedge clk) begin
    rst_n_sample <= rst_n;
    rst_sync <= !rst_n_sample;
  end

endmodule
