// Check-byte lane holding the eight check bytes of every staged line.
module pce_check_lane (
  input  logic        clk,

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
  output logic [63:0] chk_rd_rs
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

endmodule
