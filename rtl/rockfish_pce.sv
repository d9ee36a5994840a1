// Top level of the Rockfish-PCE preemption context checkpoint engine.
module rockfish_pce #(
  parameter int NUM_WCE = 2
) (
  input  logic           clk,
  input  logic           rst_n,

  // REGISTER FILE
  output logic           rf_rreq_valid,
  input  logic           rf_rreq_ready,
  output logic [9:0]     rf_rreq_addr,
  input  logic           rf_rdata_valid,
  output logic           rf_rdata_ready,
  input  logic [1023:0]  rf_rdata_data,
  output logic           rf_wreq_valid,
  input  logic           rf_wreq_ready,
  output logic [9:0]     rf_wreq_addr,
  output logic [1023:0]  rf_wreq_data,

  // SCRATCHPAD
  output logic           sp_rreq_valid,
  input  logic           sp_rreq_ready,
  output logic [9:0]     sp_rreq_addr,
  input  logic           sp_rdata_valid,
  output logic           sp_rdata_ready,
  input  logic [511:0]   sp_rdata_data,
  output logic           sp_wreq_valid,
  input  logic           sp_wreq_ready,
  output logic [9:0]     sp_wreq_addr,
  output logic [511:0]   sp_wreq_data,

  // AXI4 MANAGER
  output logic [3:0]     axi_awid,
  output logic [47:0]    axi_awaddr,
  output logic [7:0]     axi_awlen,
  output logic [2:0]     axi_awsize,
  output logic [1:0]     axi_awburst,
  output logic           axi_awlock,
  output logic [3:0]     axi_awcache,
  output logic [2:0]     axi_awprot,
  output logic           axi_awvalid,
  input  logic           axi_awready,
  output logic [511:0]   axi_wdata,
  output logic [63:0]    axi_wstrb,
  output logic           axi_wlast,
  output logic           axi_wvalid,
  input  logic           axi_wready,
  input  logic [3:0]     axi_bid,
  input  logic [1:0]     axi_bresp,
  input  logic           axi_bvalid,
  output logic           axi_bready,
  output logic [3:0]     axi_arid,
  output logic [47:0]    axi_araddr,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  output logic           axi_arlock,
  output logic [3:0]     axi_arcache,
  output logic [2:0]     axi_arprot,
  output logic           axi_arvalid,
  input  logic           axi_arready,
  input  logic [3:0]     axi_rid,
  input  logic [511:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,
  input  logic           axi_rvalid,
  output logic           axi_rready,

  // COMMANDS AND EVENTS
  input  logic           cmd_req_valid,
  output logic           cmd_req_ready,
  input  logic [63:0]    cmd_req_data,
  output logic           cmd_rsp_valid,
  input  logic           cmd_rsp_ready,
  output logic [63:0]    cmd_rsp_data,

  // REGISTER PORT
  input  logic           reg_req,
  input  logic           reg_we,
  input  logic [11:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  // SCAN
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // The chains are stitched into the netlist after the floorplan, which then drives scan_out from the last flop of each.
  assign scan_out = '0;

  // RESET
  logic rst_sync;

  pce_reset_ctrl u_rst (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_sync (rst_sync)
  );

  // SEQUENCER AND AXI MANAGER
  logic         aw_valid;
  logic         aw_ready;
  logic [47:0]  aw_addr;
  logic [7:0]   aw_len;
  logic [3:0]   aw_id;
  logic [4:0]   aw_slot;
  logic         ar_valid;
  logic         ar_ready;
  logic [47:0]  ar_addr;
  logic [7:0]   ar_len;
  logic         ar_header;
  logic [2:0]   ar_wce;
  logic         b_valid;
  logic [3:0]   b_id;
  logic [1:0]   b_resp;

  // save beats and restore beats
  logic         w_beat_valid;
  logic         w_beat_bad;
  logic [511:0] w_head_data;
  logic         w_head_bad;
  logic         w_fill;
  logic         w_credit;
  logic         w_bad_fill;
  logic [4:0]   w_bad_slot;
  logic         rd_beat_valid;
  logic         rd_beat_last;
  logic         rd_beat_header;
  logic [2:0]   rd_beat_wce;
  logic [1:0]   rd_beat_resp;
  logic [511:0] rd_beat_data;
  logic [255:0] hdr_rdata;

  // sequencer and staging control
  logic         sv_valid;
  logic         sv_ready;
  logic [1:0]   sv_src;
  logic [10:0]  sv_beat;
  logic [5:0]   sv_beats;
  logic [255:0] hdr_wdata;
  logic         sv_hdr_taken;
  logic         rs_valid;
  logic         rs_ready;
  logic         rs_space;
  logic [10:0]  rs_beat;
  logic [4:0]   rs_beats;
  logic [4:0]   rs_slot;
  logic         stg_save_idle;
  logic         stg_restore_idle;
  logic         sv_ecc_fatal;
  logic         rs_ecc_fatal;
  logic [4:0]   rs_ecc_slot;

  // staging control broadcast to the lanes
  logic         sv_wen;
  logic [6:0]   sv_waddr;
  logic [1:0]   sv_wsel;
  logic         sv_ren;
  logic [6:0]   sv_raddr;
  logic         rf_rdata_take;
  logic         sp_rdata_take;
  logic         rs_wen;
  logic [6:0]   rs_waddr;
  logic         rs_ren;
  logic [6:0]   rs_raddr;
  logic         rs_advance;
  logic [1:0]   rs_e5_kind;
  logic [1:0]   rs_e6_kind;
  logic [2:0]   flip_lane;
  logic [5:0]   flip_first_bit;
  logic         flip_second_enable;
  logic [5:0]   flip_second_bit;
  logic         sv_flip;
  logic         rs_flip;
  logic [63:0]  chk_wr_sv;
  logic [63:0]  chk_rd_sv;
  logic [63:0]  chk_wr_rs;
  logic [63:0]  chk_rd_rs;
  logic [7:0]   sv_single;
  logic [7:0]   sv_double;
  logic [7:0]   rs_single;
  logic [7:0]   rs_double;

  // sequencer and register port
  logic [47:6]  cfg_base;
  logic [11:0]  cfg_pitch;
  logic         busy;
  logic         tbl_req;
  logic         tbl_we;
  logic [2:0]   tbl_sel;
  logic [5:0]   tbl_index;
  logic [38:0]  tbl_wdata;
  logic         tbl_ack;
  logic [38:0]  tbl_rdata;
  logic         tbl_err;
  logic [63:0]  rf_map_alloc;
  logic [319:0] rf_map_owner;
  logic [63:0]  sp_map_alloc;
  logic [319:0] sp_map_owner;
  logic [1:0]   ecc_corr_inc;
  logic [1:0]   ecc_uncorr_inc;
  logic         inj_armed;
  logic         inj_buffer;
  logic [2:0]   inj_lane;
  logic [5:0]   inj_first_bit;
  logic         inj_second_enable;
  logic [5:0]   inj_second_bit;
  logic         inj_written;
  logic         inj_taken;

  // sequencer and command port
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         cmd_waiting;
  logic         evt_valid;
  logic         evt_ready;
  logic [63:0]  evt_data;

  // AXI MANAGER
  pce_axi_manager #(
    .NUM_WCE (NUM_WCE)
  ) u_axi (
    .clk            (clk),
    .rst_in         (rst_sync),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .aw_valid       (aw_valid),
    .aw_ready       (aw_ready),
    .aw_addr        (aw_addr),
    .aw_len         (aw_len),
    .aw_id          (aw_id),
    .aw_slot        (aw_slot),
    .ar_valid       (ar_valid),
    .ar_ready       (ar_ready),
    .ar_addr        (ar_addr),
    .ar_len         (ar_len),
    .ar_header      (ar_header),
    .ar_wce         (ar_wce),
    .b_valid        (b_valid),
    .b_id           (b_id),
    .b_resp         (b_resp),
    .w_beat_valid   (w_beat_valid),
    .w_head_data    (w_head_data),
    .w_head_bad     (w_head_bad),
    .w_fill         (w_fill),
    .w_credit       (w_credit),
    .w_bad_fill     (w_bad_fill),
    .w_bad_slot     (w_bad_slot),
    .rd_beat_valid  (rd_beat_valid),
    .rd_beat_last   (rd_beat_last),
    .rd_beat_header (rd_beat_header),
    .rd_beat_wce    (rd_beat_wce),
    .rd_beat_resp   (rd_beat_resp),
    .rd_beat_data   (rd_beat_data),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // LANES
  // Lane k carries register-file words k and k+8 and scratchpad word k. Only lanes 4 to 7 hold header words.
  logic [63:0] lane_hdr_rdata [8];

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [63:0] lane_hdr_wdata;

    if (k >= 4) begin : g_header
      assign lane_hdr_wdata = hdr_wdata[64*(k-4) +: 64];
    end else begin : g_no_header
      assign lane_hdr_wdata = '0;
    end

    pce_lane #(
      .LANE (k)
    ) u_lane (
      .clk             (clk),
      .rst_in          (rst_sync),
      .scan_en         (scan_en),
      .rf_rdata_take   (rf_rdata_take),
      .rf_rdata_first  (rf_rdata_data[64*k +: 64]),
      .rf_rdata_second (rf_rdata_data[64*(k+8) +: 64]),
      .sp_rdata_take   (sp_rdata_take),
      .sp_rdata_data   (sp_rdata_data[64*k +: 64]),
      .rf_wreq_first   (rf_wreq_data[64*k +: 64]),
      .rf_wreq_second  (rf_wreq_data[64*(k+8) +: 64]),
      .sp_wreq_data    (sp_wreq_data[64*k +: 64]),
      .sv_wen          (sv_wen),
      .sv_waddr        (sv_waddr),
      .sv_wsel         (sv_wsel),
      .hdr_wdata       (lane_hdr_wdata),
      .sv_ren          (sv_ren),
      .sv_raddr        (sv_raddr),
      .chk_wr_sv       (chk_wr_sv[8*k +: 8]),
      .chk_rd_sv       (chk_rd_sv[8*k +: 8]),
      .sv_single       (sv_single[k]),
      .sv_double       (sv_double[k]),
      .w_beat_valid    (w_beat_valid),
      .w_fill          (w_fill),
      .w_head_data     (w_head_data[64*k +: 64]),
      .rd_beat_valid   (rd_beat_valid),
      .rd_beat_data    (rd_beat_data[64*k +: 64]),
      .hdr_rdata       (lane_hdr_rdata[k]),
      .rs_wen          (rs_wen),
      .rs_waddr        (rs_waddr),
      .rs_ren          (rs_ren),
      .rs_raddr        (rs_raddr),
      .rs_advance      (rs_advance),
      .rs_e5_kind      (rs_e5_kind),
      .rs_e6_kind      (rs_e6_kind),
      .chk_wr_rs       (chk_wr_rs[8*k +: 8]),
      .chk_rd_rs       (chk_rd_rs[8*k +: 8]),
      .rs_single       (rs_single[k]),
      .rs_double       (rs_double[k]),
      .flip_lane       (flip_lane),
      .flip_first_bit     (flip_first_bit),
      .flip_second_enable (flip_second_enable),
      .flip_second_bit    (flip_second_bit),
      .sv_flip         (sv_flip),
      .rs_flip         (rs_flip)
    );
  end

  assign hdr_rdata = {lane_hdr_rdata[7], lane_hdr_rdata[6], lane_hdr_rdata[5], lane_hdr_rdata[4]};

  // CHECK LANE
  pce_check_lane u_check (
    .clk          (clk),
    .rst_in       (rst_sync),
    .scan_en      (scan_en),
    .sv_wen       (sv_wen),
    .sv_waddr     (sv_waddr),
    .chk_wr_sv    (chk_wr_sv),
    .sv_ren       (sv_ren),
    .sv_raddr     (sv_raddr),
    .chk_rd_sv    (chk_rd_sv),
    .rs_wen       (rs_wen),
    .rs_waddr     (rs_waddr),
    .chk_wr_rs    (chk_wr_rs),
    .rs_ren       (rs_ren),
    .rs_raddr     (rs_raddr),
    .chk_rd_rs    (chk_rd_rs),
    .w_beat_valid (w_beat_valid),
    .w_beat_bad   (w_beat_bad),
    .w_fill       (w_fill),
    .w_head_bad   (w_head_bad)
  );

  // W FIFO POINTER CHECKS
  // A slice whose pointer steps apart from the others sends words of another beat with good strobes, and no
  // SEC-DED check follows the FIFO. Every copy is held to lane 0's, and lane 0's fill to the count. The checks
  // are held off by the AXI manager's reset alone, so that a slice whose own reset is lost is still compared.
  for (genvar k = 1; k < 8; k++) begin : g_w_fifo_check
    assert property (@(posedge clk) disable iff (u_axi.rst !== 1'b0)
                     g_lane[k].u_lane.u_w_fifo.write_ptr == g_lane[0].u_lane.u_w_fifo.write_ptr)
      else $error("W FIFO write pointer of lane %0d is %0d, lane 0's is %0d", k,
                  g_lane[k].u_lane.u_w_fifo.write_ptr, g_lane[0].u_lane.u_w_fifo.write_ptr);

    assert property (@(posedge clk) disable iff (u_axi.rst !== 1'b0)
                     g_lane[k].u_lane.u_w_fifo.read_ptr == g_lane[0].u_lane.u_w_fifo.read_ptr)
      else $error("W FIFO read pointer of lane %0d is %0d, lane 0's is %0d", k,
                  g_lane[k].u_lane.u_w_fifo.read_ptr, g_lane[0].u_lane.u_w_fifo.read_ptr);
  end

  assert property (@(posedge clk) disable iff (u_axi.rst !== 1'b0)
                   u_check.u_w_fifo.write_ptr == g_lane[0].u_lane.u_w_fifo.write_ptr)
    else $error("W FIFO write pointer of lane C is %0d, lane 0's is %0d",
                u_check.u_w_fifo.write_ptr, g_lane[0].u_lane.u_w_fifo.write_ptr);

  assert property (@(posedge clk) disable iff (u_axi.rst !== 1'b0)
                   u_check.u_w_fifo.read_ptr == g_lane[0].u_lane.u_w_fifo.read_ptr)
    else $error("W FIFO read pointer of lane C is %0d, lane 0's is %0d",
                u_check.u_w_fifo.read_ptr, g_lane[0].u_lane.u_w_fifo.read_ptr);

  assert property (@(posedge clk) disable iff (u_axi.rst !== 1'b0)
                   3'(g_lane[0].u_lane.u_w_fifo.write_ptr - g_lane[0].u_lane.u_w_fifo.read_ptr)
                   == u_axi.wfifo_count[2:0])
    else $error("W FIFO pointers of lane 0 (write %0d, read %0d) disagree with the count %0d",
                g_lane[0].u_lane.u_w_fifo.write_ptr, g_lane[0].u_lane.u_w_fifo.read_ptr, u_axi.wfifo_count);

  // STAGING CONTROL
  pce_staging_ctrl u_stg (
    .clk               (clk),
    .rst_in            (rst_sync),
    .scan_en           (scan_en),
    .sv_valid          (sv_valid),
    .sv_ready          (sv_ready),
    .sv_src            (sv_src),
    .sv_beat           (sv_beat),
    .sv_beats          (sv_beats),
    .sv_hdr_taken      (sv_hdr_taken),
    .rs_valid          (rs_valid),
    .rs_ready          (rs_ready),
    .rs_space          (rs_space),
    .rs_beat           (rs_beat),
    .rs_beats          (rs_beats),
    .rs_slot           (rs_slot),
    .stg_save_idle     (stg_save_idle),
    .stg_restore_idle  (stg_restore_idle),
    .sv_ecc_fatal      (sv_ecc_fatal),
    .rs_ecc_fatal      (rs_ecc_fatal),
    .rs_ecc_slot       (rs_ecc_slot),
    .w_beat_valid      (w_beat_valid),
    .w_beat_bad        (w_beat_bad),
    .w_credit          (w_credit),
    .rd_beat_valid     (rd_beat_valid),
    .rd_beat_header    (rd_beat_header),
    .rf_rreq_valid     (rf_rreq_valid),
    .rf_rreq_ready     (rf_rreq_ready),
    .rf_rreq_addr      (rf_rreq_addr),
    .rf_rdata_valid    (rf_rdata_valid),
    .rf_rdata_ready    (rf_rdata_ready),
    .rf_wreq_valid     (rf_wreq_valid),
    .rf_wreq_ready     (rf_wreq_ready),
    .rf_wreq_addr      (rf_wreq_addr),
    .sp_rreq_valid     (sp_rreq_valid),
    .sp_rreq_ready     (sp_rreq_ready),
    .sp_rreq_addr      (sp_rreq_addr),
    .sp_rdata_valid    (sp_rdata_valid),
    .sp_rdata_ready    (sp_rdata_ready),
    .sp_wreq_valid     (sp_wreq_valid),
    .sp_wreq_ready     (sp_wreq_ready),
    .sp_wreq_addr      (sp_wreq_addr),
    .sv_wen            (sv_wen),
    .sv_waddr          (sv_waddr),
    .sv_wsel           (sv_wsel),
    .sv_ren            (sv_ren),
    .sv_raddr          (sv_raddr),
    .rf_rdata_take     (rf_rdata_take),
    .sp_rdata_take     (sp_rdata_take),
    .rs_wen            (rs_wen),
    .rs_waddr          (rs_waddr),
    .rs_ren            (rs_ren),
    .rs_raddr          (rs_raddr),
    .rs_advance        (rs_advance),
    .rs_e5_kind        (rs_e5_kind),
    .rs_e6_kind        (rs_e6_kind),
    .flip_lane         (flip_lane),
    .flip_first_bit     (flip_first_bit),
    .flip_second_enable (flip_second_enable),
    .flip_second_bit    (flip_second_bit),
    .sv_flip           (sv_flip),
    .rs_flip           (rs_flip),
    .sv_single         (sv_single),
    .sv_double         (sv_double),
    .rs_single         (rs_single),
    .rs_double         (rs_double),
    .ecc_corr_inc      (ecc_corr_inc),
    .ecc_uncorr_inc    (ecc_uncorr_inc),
    .inj_armed         (inj_armed),
    .inj_buffer        (inj_buffer),
    .inj_lane          (inj_lane),
    .inj_first_bit     (inj_first_bit),
    .inj_second_enable (inj_second_enable),
    .inj_second_bit    (inj_second_bit),
    .inj_written       (inj_written),
    .inj_taken         (inj_taken)
  );

  // WAVE CONTEXT ENGINES
  logic [NUM_WCE-1:0]       wce_start;
  logic [4:0]               wce_start_slot;
  logic                     wce_start_restore;
  logic                     wce_clear;
  logic [47:6]              wce_base;
  logic [11:0]              wce_pitch;
  logic [NUM_WCE-1:0]       wce_idle;
  logic [NUM_WCE-1:0]       wce_drained;
  logic [NUM_WCE-1:0][4:0]  wce_slot;
  logic [NUM_WCE-1:0]       wce_burst_valid;
  logic [NUM_WCE-1:0]       wce_burst_write;
  logic [NUM_WCE-1:0][1:0]  wce_burst_kind;
  logic [NUM_WCE-1:0][47:6] wce_burst_addr;
  logic [NUM_WCE-1:0][5:0]  wce_burst_beats;
  logic [NUM_WCE-1:0][10:0] wce_burst_beat;
  logic [NUM_WCE-1:0]       wce_burst_lock;
  logic [NUM_WCE-1:0]       wce_burst_grant;
  logic [NUM_WCE-1:0][63:0] wce_header_rf_mask;
  logic [NUM_WCE-1:0][63:0] wce_header_sp_mask;
  logic [NUM_WCE-1:0][38:0] wce_header_state;
  logic [NUM_WCE-1:0][38:0] wce_header_barrier;
  logic [NUM_WCE-1:0]       wce_hdr_load;
  logic [255:0]             wce_hdr_rdata;
  logic [NUM_WCE-1:0]       wce_tbl_valid;
  logic [NUM_WCE-1:0]       wce_tbl_free;
  logic [NUM_WCE-1:0]       wce_tbl_we;
  logic [NUM_WCE-1:0][2:0]  wce_tbl_sel;
  logic [NUM_WCE-1:0][5:0]  wce_tbl_index;
  logic [NUM_WCE-1:0][38:0] wce_tbl_wdata;
  logic [NUM_WCE-1:0][4:0]  wce_tbl_slot;
  logic [NUM_WCE-1:0]       wce_tbl_grant;
  logic [NUM_WCE-1:0]       wce_tbl_done;
  logic [38:0]              wce_tbl_rdata;
  logic                     wce_tbl_err;
  logic [NUM_WCE-1:0]       wce_b_done;
  logic [NUM_WCE-1:0][4:0]  wce_b_slot;
  logic [NUM_WCE-1:0]       wce_fault;

  // scanner requests
  logic [NUM_WCE-1:0]       owner_req;
  logic [NUM_WCE-1:0]       owner_valid;
  logic [63:0]              owner_rf_mask;
  logic [63:0]              owner_sp_mask;

  for (genvar i = 0; i < NUM_WCE; i++) begin : g_wce
    pce_wce u_wce (
      .clk            (clk),
      .rst_in         (rst_sync),
      .start          (wce_start[i]),
      .start_slot     (wce_start_slot),
      .start_restore  (wce_start_restore),
      .clear          (wce_clear),
      .base           (wce_base),
      .pitch          (wce_pitch),
      .idle           (wce_idle[i]),
      .drained        (wce_drained[i]),
      .slot           (wce_slot[i]),
      .burst_valid    (wce_burst_valid[i]),
      .burst_write    (wce_burst_write[i]),
      .burst_kind     (wce_burst_kind[i]),
      .burst_addr     (wce_burst_addr[i]),
      .burst_beats    (wce_burst_beats[i]),
      .burst_beat     (wce_burst_beat[i]),
      .burst_lock     (wce_burst_lock[i]),
      .burst_grant    (wce_burst_grant[i]),
      .header_rf_mask (wce_header_rf_mask[i]),
      .header_sp_mask (wce_header_sp_mask[i]),
      .header_state   (wce_header_state[i]),
      .header_barrier (wce_header_barrier[i]),
      .hdr_load       (wce_hdr_load[i]),
      .hdr_rdata      (wce_hdr_rdata),
      .tbl_valid      (wce_tbl_valid[i]),
      .tbl_free       (wce_tbl_free[i]),
      .tbl_we         (wce_tbl_we[i]),
      .tbl_sel        (wce_tbl_sel[i]),
      .tbl_index      (wce_tbl_index[i]),
      .tbl_wdata      (wce_tbl_wdata[i]),
      .tbl_slot       (wce_tbl_slot[i]),
      .tbl_grant      (wce_tbl_grant[i]),
      .tbl_done       (wce_tbl_done[i]),
      .tbl_rdata      (wce_tbl_rdata),
      .tbl_err        (wce_tbl_err),
      .b_done         (wce_b_done[i]),
      .b_slot         (wce_b_slot[i]),
      .fault          (wce_fault[i]),
      .owner_req      (owner_req[i]),
      .owner_valid    (owner_valid[i]),
      .owner_rf_mask  (owner_rf_mask),
      .owner_sp_mask  (owner_sp_mask)
    );
  end

  // SEQUENCER
  pce_sequencer #(
    .NUM_WCE (NUM_WCE)
  ) u_seq (
    .clk                (clk),
    .rst_in             (rst_sync),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .evt_valid          (evt_valid),
    .evt_ready          (evt_ready),
    .evt_data           (evt_data),
    .cfg_base           (cfg_base),
    .cfg_pitch          (cfg_pitch),
    .busy               (busy),
    .tbl_req            (tbl_req),
    .tbl_we             (tbl_we),
    .tbl_sel            (tbl_sel),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .tbl_err            (tbl_err),
    .sv_valid           (sv_valid),
    .sv_ready           (sv_ready),
    .sv_src             (sv_src),
    .sv_beat            (sv_beat),
    .sv_beats           (sv_beats),
    .hdr_wdata          (hdr_wdata),
    .sv_hdr_taken       (sv_hdr_taken),
    .rs_valid           (rs_valid),
    .rs_ready           (rs_ready),
    .rs_space           (rs_space),
    .rs_beat            (rs_beat),
    .rs_beats           (rs_beats),
    .rs_slot            (rs_slot),
    .stg_save_idle      (stg_save_idle),
    .stg_restore_idle   (stg_restore_idle),
    .sv_ecc_fatal       (sv_ecc_fatal),
    .rs_ecc_fatal       (rs_ecc_fatal),
    .rs_ecc_slot        (rs_ecc_slot),
    .aw_valid           (aw_valid),
    .aw_ready           (aw_ready),
    .aw_addr            (aw_addr),
    .aw_len             (aw_len),
    .aw_id              (aw_id),
    .aw_slot            (aw_slot),
    .ar_valid           (ar_valid),
    .ar_ready           (ar_ready),
    .ar_addr            (ar_addr),
    .ar_len             (ar_len),
    .ar_header          (ar_header),
    .ar_wce             (ar_wce),
    .b_valid            (b_valid),
    .b_id               (b_id),
    .b_resp             (b_resp),
    .w_bad_fill         (w_bad_fill),
    .w_bad_slot         (w_bad_slot),
    .rd_beat_valid      (rd_beat_valid),
    .rd_beat_last       (rd_beat_last),
    .rd_beat_header     (rd_beat_header),
    .rd_beat_wce        (rd_beat_wce),
    .rd_beat_resp       (rd_beat_resp),
    .hdr_rdata          (hdr_rdata),
    .wce_start          (wce_start),
    .wce_start_slot     (wce_start_slot),
    .wce_start_restore  (wce_start_restore),
    .wce_clear          (wce_clear),
    .wce_base           (wce_base),
    .wce_pitch          (wce_pitch),
    .wce_idle           (wce_idle),
    .wce_drained        (wce_drained),
    .wce_slot           (wce_slot),
    .wce_burst_valid    (wce_burst_valid),
    .wce_burst_write    (wce_burst_write),
    .wce_burst_kind     (wce_burst_kind),
    .wce_burst_addr     (wce_burst_addr),
    .wce_burst_beats    (wce_burst_beats),
    .wce_burst_beat     (wce_burst_beat),
    .wce_burst_lock     (wce_burst_lock),
    .wce_burst_grant    (wce_burst_grant),
    .wce_header_rf_mask (wce_header_rf_mask),
    .wce_header_sp_mask (wce_header_sp_mask),
    .wce_header_state   (wce_header_state),
    .wce_header_barrier (wce_header_barrier),
    .wce_hdr_load       (wce_hdr_load),
    .wce_hdr_rdata      (wce_hdr_rdata),
    .wce_tbl_valid      (wce_tbl_valid),
    .wce_tbl_free       (wce_tbl_free),
    .wce_tbl_we         (wce_tbl_we),
    .wce_tbl_sel        (wce_tbl_sel),
    .wce_tbl_index      (wce_tbl_index),
    .wce_tbl_wdata      (wce_tbl_wdata),
    .wce_tbl_slot       (wce_tbl_slot),
    .wce_tbl_grant      (wce_tbl_grant),
    .wce_tbl_done       (wce_tbl_done),
    .wce_tbl_rdata      (wce_tbl_rdata),
    .wce_tbl_err        (wce_tbl_err),
    .wce_b_done         (wce_b_done),
    .wce_b_slot         (wce_b_slot),
    .wce_fault          (wce_fault)
  );

  // SCANNER
  pce_scanner #(
    .NUM_WCE (NUM_WCE)
  ) u_scan (
    .clk           (clk),
    .rst_in        (rst_sync),
    .rf_map_alloc  (rf_map_alloc),
    .rf_map_owner  (rf_map_owner),
    .sp_map_alloc  (sp_map_alloc),
    .sp_map_owner  (sp_map_owner),
    .owner_req     (owner_req),
    .owner_slot    (wce_slot),
    .owner_valid   (owner_valid),
    .owner_rf_mask (owner_rf_mask),
    .owner_sp_mask (owner_sp_mask)
  );

  // COMMAND PORT
  pce_cmd_port u_cmd (
    .clk           (clk),
    .rst_in        (rst_sync),
    .cmd_req_valid (cmd_req_valid),
    .cmd_req_ready (cmd_req_ready),
    .cmd_req_data  (cmd_req_data),
    .cmd_rsp_valid (cmd_rsp_valid),
    .cmd_rsp_ready (cmd_rsp_ready),
    .cmd_rsp_data  (cmd_rsp_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_waiting   (cmd_waiting),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data)
  );

  // REGISTER PORT
  pce_reg_port u_reg (
    .clk               (clk),
    .rst_in            (rst_sync),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr[11:2]),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .busy              (busy),
    .cmd_waiting       (cmd_waiting),
    .cfg_base          (cfg_base),
    .cfg_pitch         (cfg_pitch),
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_sel           (tbl_sel),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .tbl_err           (tbl_err),
    .rf_map_alloc      (rf_map_alloc),
    .rf_map_owner      (rf_map_owner),
    .sp_map_alloc      (sp_map_alloc),
    .sp_map_owner      (sp_map_owner),
    .ecc_corr_inc      (ecc_corr_inc),
    .ecc_uncorr_inc    (ecc_uncorr_inc),
    .inj_armed         (inj_armed),
    .inj_buffer        (inj_buffer),
    .inj_lane          (inj_lane),
    .inj_second_enable (inj_second_enable),
    .inj_second_bit    (inj_second_bit),
    .inj_first_bit     (inj_first_bit),
    .inj_written       (inj_written),
    .inj_taken         (inj_taken)
  );

endmodule
