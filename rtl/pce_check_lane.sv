// Check-byte lane holding the eight check bytes of every staged line and the bad-beat bit of the W FIFO.
module pce_check_lane (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        scan_en,

  // SAVE STAGING
  input  logic        sv_wen,
  input  logic [6:0]  sv_waddr,
  input  logic [63:0] chk_wr_sv,  // byte k from lane k
  input  logic        sv_ren,
  input  logic [6:0]  sv_raddr,
  output logic [63:0] chk_rd_sv,

  // RESTORE STAGING
  input  logic        rs_wen,
  input  logic [6:0]  rs_waddr,
  input  logic [63:0] chk_wr_rs,
  input  logic        rs_ren,
  input  logic [6:0]  rs_raddr,
  output logic [63:0] chk_rd_rs,

  // W FIFO
  input  logic        w_beat_valid,
  input  logic        w_beat_bad,
  input  logic        w_fill,
  output logic        w_head_bad
);

  pce_rf2p_128x64 u_save_ram (
    .clk   (clk),
    .wen   (sv_wen),
    .waddr (sv_waddr),
    .wdata (chk_wr_sv),
    .ren   (sv_ren),
    .raddr (sv_raddr),
    .rdata (chk_rd_sv)
  );

  pce_rf2p_128x64 u_restore_ram (
    .clk   (clk),
    .wen   (rs_wen),
    .waddr (rs_waddr),
    .wdata (chk_wr_rs),
    .ren   (rs_ren),
    .raddr (rs_raddr),
    .rdata (chk_rd_rs)
  );

  pce_w_fifo_slice #(
    .WIDTH (1)
  ) u_w_fifo (
    .clk          (clk),
    .rst_in       (rst_in),
    .scan_en      (scan_en),
    .w_beat_valid (w_beat_valid),
    .w_beat_data  (w_beat_bad),
    .w_fill       (w_fill),
    .w_head       (w_head_bad)
  );

endmodule
