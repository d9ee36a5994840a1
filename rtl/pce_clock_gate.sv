// Clock gate wrapper around the ASAP7 integrated clock gating cell.
module pce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // SE is tied to scan_en so that every gated register shifts in scan mode.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
