// Datapath of one 64-bit word lane: port registers, SEC-DED, both staging macros and its word of the W FIFO.
module pce_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        scan_en,

  // REGISTER FILE AND SCRATCHPAD PORTS
  input  logic        rf_rdata_take,
  input  logic [63:0] rf_rdata_first,   // word LANE
  input  logic [63:0] rf_rdata_second,  // word LANE+8
  input  logic        sp_rdata_take,
  input  logic [63:0] sp_rdata_data,    // word LANE
  output logic [63:0] rf_wreq_first,
  output logic [63:0] rf_wreq_second,
  output logic [63:0] sp_wreq_data,

  // SAVE STAGING
  input  logic        sv_wen,
  input  logic [6:0]  sv_waddr,
  input  logic [1:0]  sv_wsel,
  input  logic [63:0] hdr_wdata,        // header word LANE-4
  input  logic        sv_ren,
  input  logic [6:0]  sv_raddr,
  output logic [7:0]  chk_wr_sv,
  input  logic [7:0]  chk_rd_sv,
  output logic        sv_single,
  output logic        sv_double,

  // W FIFO
  input  logic        w_beat_valid,
  input  logic        w_fill,
  output logic [63:0] w_head_data,      // word LANE

  // RESTORE STAGING
  input  logic        rd_beat_valid,
  input  logic [63:0] rd_beat_data,
  output logic [63:0] hdr_rdata,
  input  logic        rs_wen,
  input  logic [6:0]  rs_waddr,
  input  logic        rs_ren,
  input  logic [6:0]  rs_raddr,
  input  logic        rs_advance,
  input  logic [1:0]  rs_e5_kind,
  input  logic [1:0]  rs_e6_kind,
  output logic [7:0]  chk_wr_rs,
  input  logic [7:0]  chk_rd_rs,
  output logic        rs_single,
  output logic        rs_double,

  // ERROR INJECTION
  input  logic [2:0]  flip_lane,
  input  logic [5:0]  flip_first_bit,
  input  logic        flip_second_enable,
  input  logic [5:0]  flip_second_bit,
  input  logic        sv_flip,
  input  logic        rs_flip
);

  localparam logic [1:0] WSEL_RF_FIRST  = 2'd0;
  localparam logic [1:0] WSEL_RF_SECOND = 2'd1;
  localparam logic [1:0] WSEL_SP        = 2'd2;

  localparam logic [1:0] KIND_RF_FIRST  = 2'd1;
  localparam logic [1:0] KIND_RF_SECOND = 2'd2;
  localparam logic [1:0] KIND_SP        = 2'd3;

  localparam logic [2:0] LANE_INDEX = 3'(LANE);

  logic rst;

  always_ff @(posedge clk) rst <= rst_in;

  // READ PORT REGISTERS
  logic        rf_read_clk;
  logic        sp_read_clk;
  logic [63:0] rf_first_q;
  logic [63:0] rf_second_q;
  logic [63:0] sp_read_q;

  pce_clock_gate u_rf_read_gate (
    .clk     (clk),
    .enable  (rf_rdata_take),
    .scan_en (scan_en),
    .gclk    (rf_read_clk)
  );

  pce_clock_gate u_sp_read_gate (
    .clk     (clk),
    .enable  (sp_rdata_take),
    .scan_en (scan_en),
    .gclk    (sp_read_clk)
  );

  always_ff @(posedge rf_read_clk) begin
    rf_first_q <= rf_rdata_first;
    rf_second_q <= rf_rdata_second;
  end

  always_ff @(posedge sp_read_clk) sp_read_q <= sp_rdata_data;

  // SECOND HALF HOLD
  logic        hold_clk;
  logic [63:0] hold_q;

  pce_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (sv_wen && sv_wsel == WSEL_RF_FIRST),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) hold_q <= rf_second_q;

  // SAVE WRITE
  logic [63:0] header_word;
  logic [63:0] save_word;
  logic [63:0] save_flip;
  logic [63:0] flip_mask;
  logic [7:0]  save_check;

  assign header_word = (LANE >= 4) ? hdr_wdata : 64'd0;

  always_comb begin
    case (sv_wsel)
      WSEL_RF_FIRST:  save_word = rf_first_q;
      WSEL_RF_SECOND: save_word = hold_q;
      WSEL_SP:        save_word = sp_read_q;
      default:        save_word = header_word;
    endcase
  end

  pce_secded_enc #(
    .DATA_WIDTH  (64),
    .CHECK_WIDTH (8)
  ) u_save_encode (
    .data  (save_word),
    .check (save_check)
  );

  // ERROR INJECTION
  // The bit numbers are broadcast, not the mask, to keep 64 wires per lane off the bands.
  assign flip_mask = (64'd1 << flip_first_bit) | ({63'd0, flip_second_enable} << flip_second_bit);

  // The injected flip is applied after encoding, which makes the stored word fail its check.
  assign save_flip = (sv_flip && flip_lane == LANE_INDEX) ? flip_mask : 64'd0;
  assign chk_wr_sv = save_check;

  // SAVE STAGING MACRO
  logic [63:0] save_read;

  pce_rf2p_128x64 u_save_ram (
    .clk   (clk),
    .wen   (sv_wen),
    .waddr (sv_waddr),
    .wdata (save_word ^ save_flip),
    .ren   (sv_ren),
    .raddr (sv_raddr),
    .rdata (save_read)
  );

  // SAVE READ S1
  logic        s1_load;
  logic        s2_load;
  logic [63:0] s1_data;
  logic [7:0]  s1_syndrome;
  logic [7:0]  save_read_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_load <= 1'b0;
      s2_load <= 1'b0;
    end else begin
      s1_load <= sv_ren;
      s2_load <= s1_load;
    end
  end

  pce_secded_enc #(
    .DATA_WIDTH  (64),
    .CHECK_WIDTH (8)
  ) u_save_read_encode (
    .data  (save_read),
    .check (save_read_check)
  );

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_data <= save_read;
      s1_syndrome <= save_read_check ^ chk_rd_sv;
    end
  end

  // SAVE READ S2
  logic [63:0] s1_corrected;

  pce_secded_dec #(
    .DATA_WIDTH     (64),
    .CHECK_WIDTH    (8),
    .SYNDROME_INPUT (1'b1)
  ) u_save_decode (
    .data_in      (s1_data),
    .check_in     (s1_syndrome),
    .data_out     (s1_corrected),
    .single_error (sv_single),
    .double_error (sv_double)
  );

  logic [63:0] w_beat_data;

  always_ff @(posedge clk) begin
    if (s2_load) begin
      w_beat_data <= s1_corrected;
    end
  end

  // W INPUT REGISTER AND FIFO
  pce_w_fifo_slice #(
    .WIDTH (64)
  ) u_w_fifo (
    .clk          (clk),
    .rst_in       (rst_in),
    .scan_en      (scan_en),
    .w_beat_valid (w_beat_valid),
    .w_beat_data  (w_beat_data),
    .w_fill       (w_fill),
    .w_head       (w_head_data)
  );

  // RESTORE STATION E1
  logic        station_clk;
  logic [63:0] station_q;

  pce_clock_gate u_station_gate (
    .clk     (clk),
    .enable  (rd_beat_valid),
    .scan_en (scan_en),
    .gclk    (station_clk)
  );

  always_ff @(posedge station_clk) station_q <= rd_beat_data;

  assign hdr_rdata = station_q;

  // RESTORE WRITE E2
  logic [7:0]  restore_check;
  logic [63:0] restore_flip;

  pce_secded_enc #(
    .DATA_WIDTH  (64),
    .CHECK_WIDTH (8)
  ) u_restore_encode (
    .data  (station_q),
    .check (restore_check)
  );

  assign restore_flip = (rs_flip && flip_lane == LANE_INDEX) ? flip_mask : 64'd0;
  assign chk_wr_rs = restore_check;

  // RESTORE STAGING MACRO E3
  logic [63:0] restore_read;

  pce_rf2p_128x64 u_restore_ram (
    .clk   (clk),
    .wen   (rs_wen),
    .waddr (rs_waddr),
    .wdata (station_q ^ restore_flip),
    .ren   (rs_ren),
    .raddr (rs_raddr),
    .rdata (restore_read)
  );

  // RESTORE E4
  logic        e4_clk;
  logic [63:0] e4_data;
  logic [7:0]  e4_syndrome;
  logic [7:0]  restore_read_check;

  pce_clock_gate u_e4_gate (
    .clk     (clk),
    .enable  (rs_advance),
    .scan_en (scan_en),
    .gclk    (e4_clk)
  );

  pce_secded_enc #(
    .DATA_WIDTH  (64),
    .CHECK_WIDTH (8)
  ) u_restore_read_encode (
    .data  (restore_read),
    .check (restore_read_check)
  );

  always_ff @(posedge e4_clk) begin
    e4_data <= restore_read;
    e4_syndrome <= restore_read_check ^ chk_rd_rs;
  end

  // RESTORE E5
  // A first half waits in the half register until its second half reaches E5.
  logic        half_clk;
  logic        e5_clk;
  logic [63:0] e4_corrected;
  logic [63:0] half_q;
  logic [63:0] e5_data;

  pce_secded_dec #(
    .DATA_WIDTH     (64),
    .CHECK_WIDTH    (8),
    .SYNDROME_INPUT (1'b1)
  ) u_restore_decode (
    .data_in      (e4_data),
    .check_in     (e4_syndrome),
    .data_out     (e4_corrected),
    .single_error (rs_single),
    .double_error (rs_double)
  );

  pce_clock_gate u_half_gate (
    .clk     (clk),
    .enable  (rs_advance && rs_e5_kind == KIND_RF_FIRST),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  pce_clock_gate u_e5_gate (
    .clk     (clk),
    .enable  (rs_advance && (rs_e5_kind == KIND_RF_SECOND || rs_e5_kind == KIND_SP)),
    .scan_en (scan_en),
    .gclk    (e5_clk)
  );

  always_ff @(posedge half_clk) half_q <= e4_corrected;

  always_ff @(posedge e5_clk) e5_data <= e4_corrected;

  // WRITE PORT REGISTERS E6
  logic rf_write_clk;
  logic sp_write_clk;

  pce_clock_gate u_rf_write_gate (
    .clk     (clk),
    .enable  (rs_advance && rs_e6_kind == KIND_RF_SECOND),
    .scan_en (scan_en),
    .gclk    (rf_write_clk)
  );

  pce_clock_gate u_sp_write_gate (
    .clk     (clk),
    .enable  (rs_advance && rs_e6_kind == KIND_SP),
    .scan_en (scan_en),
    .gclk    (sp_write_clk)
  );

  always_ff @(posedge rf_write_clk) begin
    rf_wreq_first <= half_q;
    rf_wreq_second <= e5_data;
  end

  always_ff @(posedge sp_write_clk) sp_wreq_data <= e5_data;

endmodule
