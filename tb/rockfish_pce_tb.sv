`timescale 1ns / 1ps

module rockfish_pce_tb;
  import rockfish_pce_tb_pkg::*;

  // CLOCK AND RESET
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  real         period_ns = 0.937;
  int unsigned cycle = 0;
  int unsigned cycle_limit = 300000;

  // REGISTER FILE PORT
  logic          rf_rreq_valid;
  logic          rf_rreq_ready;
  logic [9:0]    rf_rreq_addr;
  logic          rf_rdata_valid;
  logic          rf_rdata_ready;
  logic [1023:0] rf_rdata_data;
  logic          rf_wreq_valid;
  logic          rf_wreq_ready;
  logic [9:0]    rf_wreq_addr;
  logic [1023:0] rf_wreq_data;

  // SCRATCHPAD PORT
  logic          sp_rreq_valid;
  logic          sp_rreq_ready;
  logic [9:0]    sp_rreq_addr;
  logic          sp_rdata_valid;
  logic          sp_rdata_ready;
  logic [511:0]  sp_rdata_data;
  logic          sp_wreq_valid;
  logic          sp_wreq_ready;
  logic [9:0]    sp_wreq_addr;
  logic [511:0]  sp_wreq_data;

  // AXI4 PORT
  logic [3:0]    axi_awid;
  logic [47:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_awlock;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [511:0]  axi_wdata;
  logic [63:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [3:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [3:0]    axi_arid;
  logic [47:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_arlock;
  logic [3:0]    axi_arcache;
  logic [2:0]    axi_arprot;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_rid;
  logic [511:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          axi_rvalid;
  logic          axi_rready;

  // COMMAND AND REGISTER PORTS
  logic          cmd_req_valid = 1'b0;
  logic          cmd_req_ready;
  logic [63:0]   cmd_req_data = '0;
  logic          cmd_rsp_valid;
  logic          cmd_rsp_ready = 1'b0;
  logic [63:0]   cmd_rsp_data;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  rockfish_pce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rf_rreq_valid  (rf_rreq_valid),
    .rf_rreq_ready  (rf_rreq_ready),
    .rf_rreq_addr   (rf_rreq_addr),
    .rf_rdata_valid (rf_rdata_valid),
    .rf_rdata_ready (rf_rdata_ready),
    .rf_rdata_data  (rf_rdata_data),
    .rf_wreq_valid  (rf_wreq_valid),
    .rf_wreq_ready  (rf_wreq_ready),
    .rf_wreq_addr   (rf_wreq_addr),
    .rf_wreq_data   (rf_wreq_data),
    .sp_rreq_valid  (sp_rreq_valid),
    .sp_rreq_ready  (sp_rreq_ready),
    .sp_rreq_addr   (sp_rreq_addr),
    .sp_rdata_valid (sp_rdata_valid),
    .sp_rdata_ready (sp_rdata_ready),
    .sp_rdata_data  (sp_rdata_data),
    .sp_wreq_valid  (sp_wreq_valid),
    .sp_wreq_ready  (sp_wreq_ready),
    .sp_wreq_addr   (sp_wreq_addr),
    .sp_wreq_data   (sp_wreq_data),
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
    .axi_rready     (axi_rready),
    .cmd_req_valid  (cmd_req_valid),
    .cmd_req_ready  (cmd_req_ready),
    .cmd_req_data   (cmd_req_data),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_ready  (cmd_rsp_ready),
    .cmd_rsp_data   (cmd_rsp_data),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PARTNER MODELS
  port_knobs_t rf_knobs;
  port_knobs_t sp_knobs;
  axi_knobs_t  axi_knobs;
  logic        rf_fill_valid = 1'b0;
  logic        sp_fill_valid = 1'b0;
  logic [7:0]  fill_epoch = '0;
  logic        inject_valid = 1'b0;
  logic        inject_read = 1'b0;
  logic [41:0] inject_beat = '0;
  logic [1:0]  inject_resp = '0;
  logic        judge = 1'b0;
  int          rf_errors;
  int          sp_errors;
  int          axi_errors;
  int          rf_outstanding;
  int          sp_outstanding;
  int          axi_open_writes;
  int          axi_open_reads;

  pce_tb_line_port #(.WORDS(16), .SPACE(1'b0), .SALT(64'h0F0F_1234_0000_0001)) u_rf (
    .clk         (clk),
    .rst_n       (rst_n),
    .rreq_valid  (rf_rreq_valid),
    .rreq_ready  (rf_rreq_ready),
    .rreq_addr   (rf_rreq_addr),
    .rdata_valid (rf_rdata_valid),
    .rdata_ready (rf_rdata_ready),
    .rdata_data  (rf_rdata_data),
    .wreq_valid  (rf_wreq_valid),
    .wreq_ready  (rf_wreq_ready),
    .wreq_addr   (rf_wreq_addr),
    .wreq_data   (rf_wreq_data),
    .knobs       (rf_knobs),
    .fill_valid  (rf_fill_valid),
    .fill_epoch  (fill_epoch),
    .judge       (judge),
    .errors      (rf_errors),
    .outstanding (rf_outstanding)
  );

  pce_tb_line_port #(.WORDS(8), .SPACE(1'b1), .SALT(64'h7777_4321_0000_0003)) u_sp (
    .clk         (clk),
    .rst_n       (rst_n),
    .rreq_valid  (sp_rreq_valid),
    .rreq_ready  (sp_rreq_ready),
    .rreq_addr   (sp_rreq_addr),
    .rdata_valid (sp_rdata_valid),
    .rdata_ready (sp_rdata_ready),
    .rdata_data  (sp_rdata_data),
    .wreq_valid  (sp_wreq_valid),
    .wreq_ready  (sp_wreq_ready),
    .wreq_addr   (sp_wreq_addr),
    .wreq_data   (sp_wreq_data),
    .knobs       (sp_knobs),
    .fill_valid  (sp_fill_valid),
    .fill_epoch  (fill_epoch),
    .judge       (judge),
    .errors      (sp_errors),
    .outstanding (sp_outstanding)
  );

  pce_tb_axi_subordinate u_axi (
    .clk          (clk),
    .rst_n        (rst_n),
    .awid         (axi_awid),
    .awaddr       (axi_awaddr),
    .awlen        (axi_awlen),
    .awsize       (axi_awsize),
    .awburst      (axi_awburst),
    .awlock       (axi_awlock),
    .awcache      (axi_awcache),
    .awprot       (axi_awprot),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .wlast        (axi_wlast),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .bid          (axi_bid),
    .bresp        (axi_bresp),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready),
    .arid         (axi_arid),
    .araddr       (axi_araddr),
    .arlen        (axi_arlen),
    .arsize       (axi_arsize),
    .arburst      (axi_arburst),
    .arlock       (axi_arlock),
    .arcache      (axi_arcache),
    .arprot       (axi_arprot),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .rid          (axi_rid),
    .rdata        (axi_rdata),
    .rresp        (axi_rresp),
    .rlast        (axi_rlast),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready),
    .knobs        (axi_knobs),
    .inject_valid (inject_valid),
    .inject_read  (inject_read),
    .inject_beat  (inject_beat),
    .inject_resp  (inject_resp),
    .judge        (judge),
    .errors       (axi_errors),
    .open_writes  (axi_open_writes),
    .open_reads   (axi_open_reads)
  );

  // FAILURE REPORTING
  int errors = 0;
  string test_name = "";
  bit trace = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %0s", cycle, text);
  endtask

  function automatic int total_errors();
    return errors + rf_errors + sp_errors + axi_errors + int'(pce_tb_macro_pkg::clock_faults);
  endfunction

  bit finished = 1'b0;
  int checked_beats = 0;
  int checked_lines = 0;
  int checked_events = 0;
  int checked_registers = 0;
  int checked_splits = 0;
  int checked_slots = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%0s: checked %0d record beats, %0d restored lines, %0d events, %0d register reads, %0d split lines, %0d macro flips, %0d staging error slots",
             test_name, checked_beats, checked_lines, checked_events, checked_registers, checked_splits,
             pce_tb_macro_pkg::flips_taken, checked_slots);
    if (total_errors() == 0) begin
      $display("%0s: %0d cycles, no errors", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
      $error("%0s failed", test_name);
    end
    $finish;
  endtask

  // CLOCK
  initial begin
    real half_low;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_low = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - half_low) clk = 1'b1;
      #(half_low) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TRANSFER TRACE
  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (axi_awvalid && axi_awready) $display("%0d AW id %0d addr %h len %0d", cycle, axi_awid, axi_awaddr, axi_awlen);
      if (axi_wvalid && axi_wready) $display("%0d W strb %h last %0d", cycle, axi_wstrb, axi_wlast);
      if (axi_bvalid && axi_bready) $display("%0d B id %0d resp %0d", cycle, axi_bid, axi_bresp);
      if (axi_arvalid && axi_arready) $display("%0d AR id %0d addr %h len %0d", cycle, axi_arid, axi_araddr, axi_arlen);
      if (axi_rvalid && axi_rready) $display("%0d R id %0d resp %0d last %0d", cycle, axi_rid, axi_rresp, axi_rlast);
      if (rf_rreq_valid && rf_rreq_ready) $display("%0d rf read %0d", cycle, rf_rreq_addr);
      if (sp_rreq_valid && sp_rreq_ready) $display("%0d sp read %0d", cycle, sp_rreq_addr);
      if (rf_wreq_valid && rf_wreq_ready) $display("%0d rf write %0d", cycle, rf_wreq_addr);
      if (sp_wreq_valid && sp_wreq_ready) $display("%0d sp write %0d", cycle, sp_wreq_addr);
      if (cmd_req_valid && cmd_req_ready) $display("%0d command %h", cycle, cmd_req_data);
      if (cmd_rsp_valid && cmd_rsp_ready) $display("%0d event %h", cycle, cmd_rsp_data);
      if (reg_req) $display("%0d register %0s %h %h", cycle, reg_we ? "write" : "read", reg_addr, reg_wdata);
      if (reg_ack) $display("%0d register ack %h", cycle, reg_rdata);
    end
  end

  // MACRO MODELS
  // Every macro must have found its code by the first edge, in RTL and in netlists alike, or no flip lands.
  initial begin
    @(posedge clk);
    if (pce_tb_macro_pkg::macros_found != pce_tb_macro_pkg::MACRO_COUNT) begin
      fail($sformatf("%0d of %0d macro models know their place; build them with PCE_TB_MACRO_HOOK",
                     pce_tb_macro_pkg::macros_found, pce_tb_macro_pkg::MACRO_COUNT));
    end
  end

  task automatic macro_flip(input int macro, input logic [6:0] address, input logic [63:0] mask, input bit on_write);
    @(negedge clk);
    if (pce_tb_macro_pkg::flip_armed) fail($sformatf("flip for macro %0d armed before the last was taken", macro));
    pce_tb_macro_pkg::flip_macro = macro;
    pce_tb_macro_pkg::flip_address = address;
    pce_tb_macro_pkg::flip_mask = mask;
    pce_tb_macro_pkg::flip_on_write = on_write;
    pce_tb_macro_pkg::flip_armed = 1'b1;
    if (!on_write) begin
      repeat (3) @(negedge clk);
      if (pce_tb_macro_pkg::flip_armed) fail($sformatf("macro %0d did not take the flip of entry %0d", macro, address));
    end
  endtask

  task automatic macro_match(input int macro, input logic [63:0] mask, input logic [63:0] match);
    int slot;
    @(negedge clk);
    slot = -1;
    for (int index = 0; index < pce_tb_macro_pkg::MATCH_SLOTS; index++) begin
      if (slot < 0 && !pce_tb_macro_pkg::match_armed[index]) slot = index;
    end
    if (slot < 0) begin
      fail($sformatf("no free slot for the flip of word %h in macro %0d", match, macro));
      return;
    end
    pce_tb_macro_pkg::match_macro[slot] = macro;
    pce_tb_macro_pkg::match_word[slot] = match;
    pce_tb_macro_pkg::match_mask[slot] = mask;
    pce_tb_macro_pkg::match_armed[slot] = 1'b1;
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
      finish_run();
    end
    if (total_errors() >= 30) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // SCOREBOARD STATE
  typedef struct {
    logic [1:0]   kind;
    logic         half;
    logic         bad;
    logic         forbidden;
    logic [4:0]   wave;
    logic         space;
    logic [5:0]   granule;
    logic [19:0]  tag;
    logic [255:0] header;
    int           command;
    bit           done;
    bit           acked;
    bit           arrived;
    int unsigned  arrival;
  } beat_t;

  typedef struct {
    logic [3:0]  id;
    logic [41:0] beat;
    int          len;
    int          done;
    int          command;
  } burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strb;
    int unsigned  arrival;
  } write_beat_t;

  typedef struct {
    logic [63:0] event_word;
    int          command;
  } free_t;

  typedef struct {
    logic [63:0] event_word;
    bit          error;
    int          command;
    bit          measure;
    bit          first_line;
  } end_t;

  typedef struct {
    bit          valid;
    logic [19:0] tag;
    logic [4:0]  wave;
    int          position;
    logic [41:0] last_beat;
    int          command;
    bit          written;
  } line_t;

  beat_t       write_map [logic [41:0]];
  beat_t       read_map [logic [41:0]];
  burst_t      aw_list [$];
  write_beat_t w_list [$];
  burst_t      b_wait [$];
  burst_t      r_wait [$];
  free_t       free_queue [$];
  end_t        end_queue [$];
  line_t       line_exp [0:2047];
  int          next_position [0:63];
  int          granule_beats [0:127];
  int          granule_acked [0:127];
  int unsigned granule_last_ack [0:127];
  bit          freed_seen [0:127];
  bit          rf_read_allowed [0:1023];
  bit          sp_read_allowed [0:1023];
  int          open_bursts [int];
  bit          command_error [int];
  bit          command_measure [int];
  int unsigned accept_cycle [int];
  logic [3:0]  wave_awid [0:31];
  int          wave_awid_command [0:31];

  logic [63:0] cmd_pending [$];
  int          commands_issued = 0;
  int          commands_accepted = 0;
  int          commands_ended = 0;

  bit          error_seen = 1'b0;
  int unsigned error_cycle = 0;
  int          first_failing_wave [int];
  int          drain_write_beats = 0;
  int          drain_read_beats = 0;
  bit          write_split_pending = 1'b0;
  logic [3:0]  write_split_id = '0;
  logic [41:0] write_split_next = '0;
  bit          read_split_pending = 1'b0;
  logic [41:0] read_split_next = '0;

  // FIGURES
  int          save_cycles = -1;
  int          restore_latency = -1;
  int          restore_cycles = -1;
  longint      restore_bytes = 0;
  longint      measured_bytes = 0;
  int          read_latency_setting = 0;

  // COMMAND AND EVENT SETTINGS
  int          cmd_rsp_ready_pct = 100;
  int          cmd_gap_pct = 0;
  bit          queue_check = 1'b0;
  int unsigned queue_deadline = 0;
  logic [63:0] bench_random = 64'h1;

  function automatic bit bench_chance(input int percent);
    bench_random = random_step(bench_random);
    return (random_value(bench_random) % 100) < percent;
  endfunction

  function automatic void note_error(input int unsigned when);
    if (!error_seen) begin
      error_seen = 1'b1;
      error_cycle = when;
      drain_write_beats = 0;
      drain_read_beats = 0;
    end
  endfunction

  // Each staging buffer is read in the order of its writes, so the first failing W beat of a save and the first
  // failing R beat of a resume carry the first staging error that the block detected.
  function automatic void note_failing_line(input beat_t entry);
    if (!first_failing_wave.exists(entry.command)) first_failing_wave[entry.command] = int'(entry.wave);
  endfunction

  function automatic logic [511:0] expected_beat(input beat_t entry);
    case (entry.kind)
      2'd0: return {entry.header, 256'd0};
      2'd1: return rf_half(entry.tag, entry.half);
      default: return sp_line(entry.tag);
    endcase
  endfunction

  function automatic bit same_region(input beat_t first, input beat_t other);
    if (first.kind == 2'd0 || other.kind == 2'd0) return 1'b0;
    return first.kind == other.kind && first.wave == other.wave && first.space == other.space
           && first.granule == other.granule && first.command == other.command;
  endfunction

  task automatic check_order(input int command, input string what);
    foreach (open_bursts[earlier]) begin
      if (earlier < command && open_bursts[earlier] != 0) begin
        fail($sformatf("%0s of command %0d while command %0d still has %0d bursts open", what, command, earlier, open_bursts[earlier]));
      end
    end
  endtask

  // RESET AND PORT-LEVEL CHECKS
  bit          reset_low_run = 1'b1;
  bit          reset_done = 1'b0;
  int unsigned reset_low_edge = 0;
  int unsigned reset_high_edge = 0;
  bit          first_access_armed = 1'b0;
  int unsigned first_access_edge = 0;
  logic        reg_ack_prev = 1'b0;

  logic [2:0]  reset_offered = '0;  // AW, W and AR valid at the edge that first sampled rst_n low

  always @(posedge clk) begin
    bit require_low;
    bit require_high;
    bit require_axi_low;
    if (!rst_n) begin
      if (!reset_low_run) begin
        reset_low_run = 1'b1;
        reset_low_edge = cycle;
        reset_offered = {axi_awvalid === 1'b1, axi_wvalid === 1'b1, axi_arvalid === 1'b1};
      end
    end else if (reset_low_run) begin
      reset_low_run = 1'b0;
      reset_high_edge = cycle;
      if (cycle < reset_low_edge + 4) fail("rst_n was low for less than four cycles");
      reset_done = 1'b1;
    end
    require_low = reset_done ? ((!rst_n && cycle >= reset_low_edge + 4) || (rst_n && cycle <= reset_high_edge + 3))
                             : (!rst_n && cycle >= reset_low_edge + 4);
    require_high = reset_done && rst_n && cycle >= reset_high_edge + 4;
    require_axi_low = (!rst_n && cycle >= reset_low_edge + 1) || (reset_done && rst_n && cycle <= reset_high_edge + 3);
    if (require_low) judge <= 1'b1;

    // The AXI valids follow rst_n itself, so they are low after the very edge that first samples it low.
    if (require_axi_low && {axi_awvalid, axi_wvalid, axi_arvalid} !== '0) begin
      fail($sformatf("axi_awvalid, axi_wvalid, axi_arvalid are %b, %0d edges after rst_n was first sampled low",
                     {axi_awvalid, axi_wvalid, axi_arvalid}, cycle - reset_low_edge));
    end

    // outputs low in reset
    if (require_low) begin
      if ({rf_rreq_valid, rf_wreq_valid, sp_rreq_valid, sp_wreq_valid, axi_awvalid, axi_wvalid, axi_arvalid,
           cmd_rsp_valid, reg_ack} !== '0) begin
        fail("a valid output or reg_ack is not low during reset");
      end
      if ({rf_rdata_ready, sp_rdata_ready, axi_bready, axi_rready, cmd_req_ready} !== '0) begin
        fail("a ready output is not low during reset");
      end
    end

    // known outputs, response readies high
    if (require_high) begin
      if ($isunknown({rf_rreq_valid, rf_wreq_valid, sp_rreq_valid, sp_wreq_valid, axi_awvalid, axi_wvalid,
                      axi_arvalid, cmd_rsp_valid, reg_ack, rf_rdata_ready, sp_rdata_ready, axi_bready,
                      axi_rready, cmd_req_ready})) begin
        fail("a valid or ready output is unknown");
      end
      if (axi_bready !== 1'b1 || axi_rready !== 1'b1) fail("axi_bready or axi_rready is low out of reset");
    end

    // first cycle after reset
    if (first_access_armed && rst_n && reset_done && cycle == reset_high_edge + 4) begin
      first_access_armed = 1'b0;
      if (!(cmd_req_valid && cmd_req_ready)) fail("the command offered at reset release was not taken in the first cycle");
      if (!(axi_bready && axi_rready)) fail("axi_bready and axi_rready are not high in the first cycle after reset");
    end

    if (rst_n && judge && reg_ack === 1'b1 && reg_ack_prev === 1'b1) fail("reg_ack longer than one cycle");
    reg_ack_prev = reg_ack;
  end

  // REGISTER PORT DRIVER
  bit           reg_outstanding = 1'b0;
  int unsigned  reg_request_cycle = 0;
  int unsigned  reg_acks = 0;
  logic [31:0]  reg_last_rdata = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reg_outstanding = 1'b0;
    end else if (judge) begin
      if (reg_ack === 1'b1) begin
        if (!reg_outstanding) begin
          fail("reg_ack without a request");
        end else if (cycle < reg_request_cycle + 2) begin
          fail($sformatf("reg_ack %0d cycles after the request, at least 2 expected", cycle - reg_request_cycle));
        end
        reg_outstanding = 1'b0;
        reg_acks <= reg_acks + 1;
        reg_last_rdata <= reg_rdata;
      end else if (reg_req && !reg_outstanding) begin
        reg_outstanding = 1'b1;
        reg_request_cycle = cycle;
      end
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit first_access, output logic [31:0] rdata);
    int unsigned acks_before;
    int unsigned start;
    acks_before = reg_acks;
    if (first_access) begin
      if (cycle > first_access_edge) fail("the first register access after reset came too late");
      while (cycle < first_access_edge) @(negedge clk);
    end else begin
      @(negedge clk);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);

    // Change the request fields after the pulse, because the block may use them in the request cycle only.
    reg_req = 1'b0;
    reg_we = !write;
    reg_addr = ~address;
    reg_wdata = ~data;
    start = cycle;
    while (reg_acks == acks_before) begin
      @(negedge clk);
      if (cycle > start + 3000) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        break;
      end
    end
    rdata = reg_last_rdata;
  endtask

  task automatic reg_read_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expect_a,
                                input logic [31:0] expect_b, input bit first_access);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, first_access, value);
    checked_registers++;
    if ((value & mask) !== expect_a && (value & mask) !== expect_b) begin
      if (expect_a == expect_b) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expect_a, mask));
      else fail($sformatf("register %h reads %h, expected %h or %h (mask %h)", address, value, expect_a, expect_b, mask));
    end
  endtask

  // COMMAND DRIVER
  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_req_valid <= 1'b0;
    end else begin
      bit offer;
      offer = !cmd_req_valid;
      if (cmd_req_valid && cmd_req_ready) begin
        void'(cmd_pending.pop_front());
        commands_accepted++;
        accept_cycle[commands_accepted] = cycle;
        offer = 1'b1;
        if (queue_check && commands_accepted - commands_ended > 2 && queue_deadline == 0) queue_deadline = cycle + 4;
      end
      if (offer) begin
        if (cmd_pending.size() != 0 && !bench_chance(cmd_gap_pct)) begin
          cmd_req_valid <= 1'b1;
          cmd_req_data <= cmd_pending[0];
        end else begin
          cmd_req_valid <= 1'b0;
          cmd_req_data <= {$random, $random};
        end
      end
    end
  end

  // EVENT MONITOR
  logic        rsp_waiting = 1'b0;
  logic [63:0] rsp_held = '0;

  task automatic end_checks(input end_t expected);
    int command;
    logic [41:0] addresses [$];
    command = expected.command;

    // completeness at DONE
    if (!expected.error) begin
      foreach (free_queue[index]) begin
        if (free_queue[index].command == command) begin
          fail($sformatf("DONE before the FREE event %h", free_queue[index].event_word));
        end
      end
      foreach (write_map[address]) begin
        if (write_map[address].command == command && !(write_map[address].done && write_map[address].acked)) begin
          fail($sformatf("DONE while the record beat at %h is %0s", {address, 6'd0},
                         write_map[address].done ? "not acknowledged with OKAY" : "not written"));
        end
      end
      foreach (read_map[address]) begin
        if (read_map[address].command == command && !read_map[address].forbidden && !read_map[address].arrived) begin
          fail($sformatf("DONE while the record beat at %h was not read", {address, 6'd0}));
        end
      end
      for (int index = 0; index < 2048; index++) begin
        if (line_exp[index].valid && line_exp[index].command == command && !line_exp[index].written) begin
          fail($sformatf("DONE while %0s line %0d was not written", index[10] ? "sp" : "rf", index[9:0]));
        end
      end
    end

    // drop the command's expectations
    for (int index = free_queue.size() - 1; index >= 0; index--) begin
      if (free_queue[index].command == command) free_queue.delete(index);
    end
    foreach (write_map[address]) if (write_map[address].command == command) addresses.push_back(address);
    foreach (addresses[index]) write_map.delete(addresses[index]);
    addresses.delete();
    foreach (read_map[address]) if (read_map[address].command == command) addresses.push_back(address);
    foreach (addresses[index]) read_map.delete(addresses[index]);
    for (int index = 0; index < 2048; index++) begin
      if (line_exp[index].command == command) line_exp[index].valid = 1'b0;
    end
    if (expected.error) error_seen = 1'b0;
    first_failing_wave.delete(command);
  endtask

  task automatic idle_checks(input logic [63:0] event_word);
    string kind;
    kind = (event_word[63:60] == 4'd2) ? "DONE" : "ERROR";
    if (aw_list.size() != 0 || w_list.size() != 0) fail($sformatf("%0s while W beats are owed", kind));
    if (b_wait.size() != 0) fail($sformatf("%0s while %0d write responses are outstanding", kind, b_wait.size()));
    if (r_wait.size() != 0) fail($sformatf("%0s while %0d read bursts are outstanding", kind, r_wait.size()));
    if (axi_awvalid || axi_wvalid || axi_arvalid) fail($sformatf("%0s while an AXI request is offered", kind));
    if (rf_outstanding != 0 || sp_outstanding != 0) fail($sformatf("%0s while rf or sp reads are outstanding", kind));
    if (rf_rreq_valid || sp_rreq_valid || rf_wreq_valid || sp_wreq_valid) begin
      fail($sformatf("%0s while an rf or sp request is offered", kind));
    end
  endtask

  localparam logic [63:0] WAVE_FIELD = 64'h0000_1F00_0000_0000;

  function automatic bit staging_error(input logic [63:0] event_word);
    return event_word[63:60] == 4'd3 && (event_word[55:52] == 4'd5 || event_word[55:52] == 4'd6);
  endfunction

  task automatic handle_event(input logic [63:0] event_word);
    logic [3:0] kind;
    kind = event_word[63:60];
    checked_events++;
    if (kind == 4'd1) begin
      logic [4:0] wave;
      int index;
      int found;
      wave = event_word[44:40];
      index = int'({event_word[56], event_word[53:48]});
      found = -1;
      if ((event_word & ~64'hF000_0000_0000_0000 & ~64'h0100_0000_0000_0000 & ~64'h003F_0000_0000_0000
           & ~64'h0000_1F00_0000_0000) != 0) begin
        fail($sformatf("FREE event %h has bits set outside its fields", event_word));
      end
      foreach (free_queue[position]) begin
        if (found < 0 && free_queue[position].event_word[44:40] == wave) found = position;
      end
      if (found < 0) begin
        fail($sformatf("unexpected FREE event %h", event_word));
      end else begin
        if (free_queue[found].event_word != event_word) begin
          fail($sformatf("FREE event %h, expected %h next for wave %0d", event_word, free_queue[found].event_word, wave));
        end
        free_queue.delete(found);
      end
      if (granule_acked[index] < granule_beats[index]) begin
        fail($sformatf("FREE event %h after OKAY for %0d of %0d beats", event_word, granule_acked[index], granule_beats[index]));
      end
      if (error_seen && granule_last_ack[index] >= error_cycle) begin
        fail($sformatf("FREE event %h for a granule acknowledged after the error at cycle %0d", event_word, error_cycle));
      end
      freed_seen[index] = 1'b1;
    end else if (kind == 4'd2 || kind == 4'd3) begin
      end_t expected;
      if (end_queue.size() == 0) begin
        fail($sformatf("unexpected event %h", event_word));
      end else begin
        expected = end_queue.pop_front();
        commands_ended++;

        // Where lines of two waves fail, the model leaves the wave to the order in which they were staged.
        if (expected.first_line) begin
          if (!first_failing_wave.exists(expected.command)) fail($sformatf("ERROR event %h, but no failing line was seen", event_word));
          else expected.event_word[44:40] = 5'(first_failing_wave[expected.command]);
        end
        if (event_word != expected.event_word) begin
          if (staging_error(expected.event_word) && (event_word & ~WAVE_FIELD) == (expected.event_word & ~WAVE_FIELD)) begin
            fail($sformatf("ERROR event %h of cause %0d names wave %0d, the failing line's wave is %0d", event_word,
                           event_word[55:52], event_word[44:40], expected.event_word[44:40]));
          end else begin
            fail($sformatf("end event %h, expected %h", event_word, expected.event_word));
          end
        end
        if (staging_error(expected.event_word)) checked_slots++;
        if (expected.measure) begin
          int unsigned duration;
          duration = cycle - accept_cycle[expected.command];
          if (expected.event_word[59:56] == 4'd1) save_cycles = duration;
          else begin
            restore_cycles = duration;
            restore_bytes = measured_bytes;
          end
        end
        end_checks(expected);
      end
      if (queue_deadline != 0 && commands_accepted - commands_ended <= 2) queue_deadline = 0;
    end else begin
      fail($sformatf("event %h of unknown kind", event_word));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_rsp_ready <= 1'b0;
      rsp_waiting <= 1'b0;
    end else begin
      if (judge) begin
        if (rsp_waiting && (!cmd_rsp_valid || cmd_rsp_data !== rsp_held)) fail("event dropped or changed before cmd_rsp_ready");
        if (cmd_rsp_valid && $isunknown(cmd_rsp_data)) fail("event data unknown");

        // quiet ports at the end
        if (cmd_rsp_valid && !rsp_waiting && (cmd_rsp_data[63:60] == 4'd2 || cmd_rsp_data[63:60] == 4'd3)
            && commands_accepted == commands_ended + 1 && cmd_pending.size() == 0) begin
          idle_checks(cmd_rsp_data);
        end
        if (cmd_rsp_valid && cmd_rsp_ready) handle_event(cmd_rsp_data);
        if (queue_deadline != 0 && cycle > queue_deadline) begin
          fail($sformatf("%0d commands taken while one runs and one waits", commands_accepted - commands_ended));
          queue_deadline = 0;
        end
      end
      rsp_waiting <= cmd_rsp_valid && !cmd_rsp_ready;
      rsp_held <= cmd_rsp_data;
      cmd_rsp_ready <= bench_chance(cmd_rsp_ready_pct);
    end
  end

  // AXI WRITE SCOREBOARD
  logic aw_waiting = 1'b0;
  logic ar_waiting = 1'b0;

  task automatic check_write_beat(input burst_t burst, input write_beat_t beat);
    logic [41:0] address;
    address = burst.beat + 42'(burst.done);
    if (!write_map.exists(address)) return;
    if (write_map[address].bad) begin
      if (beat.strb != '0) fail($sformatf("beat at %h with an uncorrectable word sent with strobes %h", {address, 6'd0}, beat.strb));
    end else if (beat.strb == '0) begin
      fail($sformatf("beat at %h sent with zero strobes", {address, 6'd0}));
    end else if (beat.strb != '1) begin
      fail($sformatf("beat at %h sent with partial strobes %h", {address, 6'd0}, beat.strb));
    end
    if (beat.strb == '0) note_error(beat.arrival);
    if (beat.strb == '0 && write_map[address].bad) note_failing_line(write_map[address]);
    if (write_map[address].done) fail($sformatf("record beat at %h written twice", {address, 6'd0}));
    if (beat.strb == '1 && beat.data !== expected_beat(write_map[address])) begin
      logic [511:0] expected;
      expected = expected_beat(write_map[address]);
      for (int word = 0; word < 8; word++) begin
        if (beat.data[64*word +: 64] !== expected[64*word +: 64]) begin
          fail($sformatf("record beat at %h word %0d is %h, expected %h", {address, 6'd0}, word,
                         beat.data[64*word +: 64], expected[64*word +: 64]));
        end
      end
    end
    write_map[address].done = 1'b1;
    checked_beats++;
  endtask

  always @(posedge clk) begin
    if (rst_n && judge) begin

      // Let bursts granted before an error start after it. Each holds its staging lines, so together they carry at
      // most one buffer of beats.
      if (axi_awvalid && !aw_waiting && error_seen && cycle > error_cycle) begin
        drain_write_beats += int'(axi_awlen) + 1;
        if (drain_write_beats > STAGING_LINES) begin
          fail($sformatf("AW at %h brings the writes started after the error at cycle %0d to %0d beats", axi_awaddr,
                         error_cycle, drain_write_beats));
        end
      end
      if (axi_arvalid && !ar_waiting && error_seen && cycle > error_cycle) begin
        drain_read_beats += int'(axi_arlen) + 1;
        if (drain_read_beats > STAGING_LINES) begin
          fail($sformatf("AR at %h brings the reads started after the error at cycle %0d to %0d beats", axi_araddr,
                         error_cycle, drain_read_beats));
        end
      end

      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        logic [41:0] last;
        burst.id = axi_awid;
        burst.beat = axi_awaddr[47:6];
        burst.len = int'(axi_awlen);
        burst.done = 0;
        burst.command = -1;
        last = burst.beat + 42'(burst.len);
        if (!write_map.exists(burst.beat)) begin
          fail($sformatf("AW at %h outside every record being saved", axi_awaddr));
        end else begin
          beat_t first;
          first = write_map[burst.beat];
          burst.command = first.command;
          for (int index = 1; index <= burst.len; index++) begin
            if (!write_map.exists(burst.beat + 42'(index)) || !same_region(first, write_map[burst.beat + 42'(index)])) begin
              fail($sformatf("AW at %h of %0d beats crosses the end of a header or granule", axi_awaddr, burst.len + 1));
              break;
            end
          end
          check_order(burst.command, "AW");

          // a write burst runs to the granule's end or the next 4 KB boundary
          if (first.kind != 2'd0) begin
            logic [41:0] region_end;
            logic [41:0] cut;
            region_end = burst.beat;
            while (write_map.exists(region_end + 1) && same_region(first, write_map[region_end + 1])) region_end++;
            cut = {burst.beat[41:6], 6'h3F};
            if (region_end < cut) cut = region_end;
            if (last != cut) begin
              fail($sformatf("AW at %h of %0d beats, the granule's end or a 4 KB boundary gives %0d", axi_awaddr,
                             burst.len + 1, int'(cut - burst.beat) + 1));
            end
          end
          if (wave_awid_command[first.wave] != burst.command) begin
            wave_awid_command[first.wave] = burst.command;
            wave_awid[first.wave] = axi_awid;
          end else if (wave_awid[first.wave] != axi_awid) begin
            fail($sformatf("wave %0d written with AWID %0d and %0d", first.wave, wave_awid[first.wave], axi_awid));
          end
        end

        // halves of a split line
        if (write_split_pending) begin
          if (axi_awid != write_split_id || burst.beat != write_split_next) begin
            fail($sformatf("AW at %h ID %0d between the halves of a line, expected %h ID %0d", axi_awaddr, axi_awid,
                           {write_split_next, 6'd0}, write_split_id));
          end
          write_split_pending = 1'b0;
          checked_splits++;
        end
        if (write_map.exists(last) && write_map[last].kind == 2'd1 && write_map[last].half == 1'b0) begin
          write_split_pending = 1'b1;
          write_split_id = axi_awid;
          write_split_next = last + 1;
        end
        open_bursts[burst.command] = open_bursts.exists(burst.command) ? open_bursts[burst.command] + 1 : 1;
        aw_list.push_back(burst);
      end

      if (axi_wvalid && axi_wready) begin
        write_beat_t beat;
        beat.data = axi_wdata;
        beat.strb = axi_wstrb;
        beat.arrival = cycle;
        w_list.push_back(beat);
      end
      while (aw_list.size() != 0 && w_list.size() != 0) begin
        burst_t burst;
        write_beat_t beat;
        burst = aw_list[0];
        beat = w_list.pop_front();
        check_write_beat(burst, beat);
        burst.done++;
        if (burst.done > burst.len) begin
          void'(aw_list.pop_front());
          b_wait.push_back(burst);
        end else begin
          aw_list[0] = burst;
        end
      end

      if (axi_bvalid && axi_bready) begin
        int found;
        found = -1;
        foreach (b_wait[index]) if (found < 0 && b_wait[index].id == axi_bid) found = index;
        if (found < 0) begin
          fail($sformatf("B with ID %0d for no complete burst", axi_bid));
        end else begin
          burst_t burst;
          bit okay;
          burst = b_wait[found];
          b_wait.delete(found);
          okay = axi_bresp < 2;
          if (!okay) note_error(cycle);
          for (int index = 0; index <= burst.len; index++) begin
            logic [41:0] address;
            address = burst.beat + 42'(index);
            if (write_map.exists(address)) begin
              write_map[address].acked = okay;
              if (okay && write_map[address].kind != 2'd0) begin
                int granule_index;
                granule_index = int'({write_map[address].space, write_map[address].granule});
                granule_acked[granule_index]++;
                granule_last_ack[granule_index] = cycle;
              end
            end
          end
          if (open_bursts.exists(burst.command)) open_bursts[burst.command]--;
        end
      end
    end
    aw_waiting <= axi_awvalid && !axi_awready;
    ar_waiting <= axi_arvalid && !axi_arready;
  end

  // AXI READ SCOREBOARD
  always @(posedge clk) begin
    if (rst_n && judge) begin
      if (axi_arvalid && axi_arready) begin
        burst_t burst;
        logic [41:0] last;
        burst.id = axi_arid;
        burst.beat = axi_araddr[47:6];
        burst.len = int'(axi_arlen);
        burst.done = 0;
        burst.command = -1;
        last = burst.beat + 42'(burst.len);
        if (!read_map.exists(burst.beat)) begin
          fail($sformatf("AR at %h outside every record being restored", axi_araddr));
        end else begin
          beat_t first;
          first = read_map[burst.beat];
          burst.command = first.command;
          for (int index = 0; index <= burst.len; index++) begin
            logic [41:0] address;
            address = burst.beat + 42'(index);
            if (!read_map.exists(address)) begin
              fail($sformatf("AR at %h of %0d beats reads past the record", axi_araddr, burst.len + 1));
              break;
            end
            if (read_map[address].forbidden) begin
              fail($sformatf("AR at %h reads a granule that has no valid relocation entry", axi_araddr));
              break;
            end
            if (index > 0 && !same_region(first, read_map[address])) begin
              fail($sformatf("AR at %h of %0d beats crosses the end of a header or granule", axi_araddr, burst.len + 1));
              break;
            end
            if (read_map[address].done) fail($sformatf("record beat at %h read twice", {address, 6'd0}));
            read_map[address].done = 1'b1;
          end
          check_order(burst.command, "AR");

          // A read burst is cut at 16 beats, counted from the burst or from the granule's start, so a
          // shorter one must end at the granule's end, a 4 KB boundary or the granule's 16th beat.
          if (first.kind != 2'd0 && !first.forbidden) begin
            logic [41:0] region_start;
            logic [41:0] region_end;
            logic [41:0] cut;
            region_start = burst.beat;
            region_end = burst.beat;
            while (read_map.exists(region_start - 1) && same_region(first, read_map[region_start - 1])) region_start--;
            while (read_map.exists(region_end + 1) && same_region(first, read_map[region_end + 1])) region_end++;
            cut = {burst.beat[41:6], 6'h3F};
            if (region_end < cut) cut = region_end;
            if (burst.beat + 15 < cut) cut = burst.beat + 15;
            if (last < cut && last - region_start != 15) begin
              fail($sformatf("AR at %h of %0d beats ends short of a cut", axi_araddr, burst.len + 1));
            end
          end
        end
        if (read_split_pending) begin
          if (burst.beat != read_split_next) begin
            fail($sformatf("AR at %h between the halves of a line, expected %h", axi_araddr, {read_split_next, 6'd0}));
          end
          read_split_pending = 1'b0;
          checked_splits++;
        end
        if (read_map.exists(last) && read_map[last].kind == 2'd1 && read_map[last].half == 1'b0) begin
          read_split_pending = 1'b1;
          read_split_next = last + 1;
        end
        open_bursts[burst.command] = open_bursts.exists(burst.command) ? open_bursts[burst.command] + 1 : 1;
        r_wait.push_back(burst);
      end

      if (axi_rvalid && axi_rready) begin
        int found;
        found = -1;
        foreach (r_wait[index]) if (found < 0 && r_wait[index].id == axi_rid) found = index;
        if (found < 0) begin
          fail($sformatf("R beat with ID %0d for no read burst", axi_rid));
        end else begin
          burst_t burst;
          logic [41:0] address;
          burst = r_wait[found];
          address = burst.beat + 42'(burst.done);
          if (read_map.exists(address)) begin
            read_map[address].arrived = 1'b1;
            read_map[address].arrival = cycle;
            if (read_map[address].bad) note_failing_line(read_map[address]);
          end
          if (axi_rresp >= 2) note_error(cycle);
          burst.done++;
          if (burst.done > burst.len) begin
            r_wait.delete(found);
            if (open_bursts.exists(burst.command)) open_bursts[burst.command]--;
          end else begin
            r_wait[found] = burst;
          end
        end
      end
    end
  end

  // REGISTER FILE AND SCRATCHPAD SCOREBOARD
  logic        rf_wreq_waiting = 1'b0;
  logic        sp_wreq_waiting = 1'b0;
  int unsigned rf_launch = 0;
  int unsigned sp_launch = 0;

  task automatic check_line_write(input bit space, input logic [9:0] line, input logic [1023:0] data,
                                  input int unsigned launch);
    int index;
    int order;
    line_t entry;
    index = int'({space, line});
    entry = line_exp[index];
    if (!entry.valid) begin
      fail($sformatf("write to %0s line %0d, which no resume restores", space ? "sp" : "rf", line));
      return;
    end
    if (entry.written) fail($sformatf("%0s line %0d restored twice", space ? "sp" : "rf", line));
    line_exp[index].written = 1'b1;
    order = int'({space, entry.wave});
    if (command_error[entry.command]) begin
      if (entry.position < next_position[order]) fail($sformatf("%0s line %0d restored out of record order", space ? "sp" : "rf", line));
    end else begin
      logic [1023:0] expected;
      expected = space ? {512'd0, sp_line(entry.tag)} : rf_line(entry.tag);
      if (entry.position != next_position[order]) begin
        fail($sformatf("%0s line %0d restored as line %0d of wave %0d's record, expected line %0d", space ? "sp" : "rf",
                       line, entry.position, entry.wave, next_position[order]));
      end
      for (int word = 0; word < (space ? 8 : 16); word++) begin
        if (data[64*word +: 64] !== expected[64*word +: 64]) begin
          fail($sformatf("%0s line %0d word %0d restored as %h, expected %h", space ? "sp" : "rf", line, word,
                         data[64*word +: 64], expected[64*word +: 64]));
        end
      end
      if (command_measure[entry.command]) measured_bytes += space ? 64 : 128;
    end
    next_position[order] = entry.position + 1;
    checked_lines++;

    // restore latency
    if (!read_map.exists(entry.last_beat) || !read_map[entry.last_beat].arrived) begin
      fail($sformatf("%0s line %0d written before its last beat was read", space ? "sp" : "rf", line));
    end else if (!space) begin
      int latency;
      latency = int'(launch) - int'(read_map[entry.last_beat].arrival);
      if (command_measure[entry.command] && latency > restore_latency) restore_latency = latency;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && judge) begin
      if (rf_rreq_valid && rf_rreq_ready && !rf_read_allowed[rf_rreq_addr]) begin
        fail($sformatf("rf read of line %0d, which no save needs", rf_rreq_addr));
      end
      if (sp_rreq_valid && sp_rreq_ready && !sp_read_allowed[sp_rreq_addr]) begin
        fail($sformatf("sp read of line %0d, which no save needs", sp_rreq_addr));
      end

      // Count a write request from the edge before it is first seen, because its port register is loaded there.
      if (rf_wreq_valid && !rf_wreq_waiting) rf_launch = cycle - 1;
      if (sp_wreq_valid && !sp_wreq_waiting) sp_launch = cycle - 1;
      if (rf_wreq_valid && rf_wreq_ready) check_line_write(1'b0, rf_wreq_addr, rf_wreq_data, rf_launch);
      if (sp_wreq_valid && sp_wreq_ready) check_line_write(1'b1, sp_wreq_addr, {512'd0, sp_wreq_data}, sp_launch);
    end
    rf_wreq_waiting <= rf_wreq_valid && !rf_wreq_ready;
    sp_wreq_waiting <= sp_wreq_valid && !sp_wreq_ready;
  end

  // PROGRAM INTERPRETER
  logic [127:0] program_words [0:PROGRAM_WORDS-1];
  int           pc = 1;

  function automatic logic [127:0] next_word();
    logic [127:0] word;
    word = program_words[pc];
    pc++;
    return word;
  endfunction

  task automatic abandon_all();
    aw_list.delete();
    w_list.delete();
    b_wait.delete();
    r_wait.delete();
    free_queue.delete();
    end_queue.delete();
    write_map.delete();
    read_map.delete();
    open_bursts.delete();
    first_failing_wave.delete();
    cmd_pending.delete();
    for (int index = 0; index < 2048; index++) line_exp[index].valid = 1'b0;
    commands_issued = commands_accepted;
    commands_ended = commands_accepted;
    error_seen = 1'b0;
    write_split_pending = 1'b0;
    read_split_pending = 1'b0;
    queue_deadline = 0;
  endtask

  task automatic load_beats(input bit reads, input int count);
    int command;
    command = commands_issued + 1;
    if (!reads) begin
      for (int line = 0; line < 1024; line++) begin
        rf_read_allowed[line] = 1'b0;
        sp_read_allowed[line] = 1'b0;
      end
    end
    for (int run = 0; run < count; run++) begin
      logic [127:0] word;
      beat_t entry;
      int beats;
      int start;
      word = next_word();
      entry.kind = word[43:42];
      entry.bad = word[45];
      entry.forbidden = word[46];
      entry.wave = word[52:48];
      entry.space = word[53];
      entry.granule = word[61:56];
      entry.header = '0;
      entry.command = command;
      entry.done = 1'b0;
      entry.acked = 1'b0;
      entry.arrived = 1'b0;
      entry.arrival = 0;
      beats = int'(word[105:96]);
      start = int'(word[111:107]);
      if (entry.kind == 2'd0 && !reads) begin
        logic [127:0] low;
        logic [127:0] high;
        low = next_word();
        high = next_word();
        entry.header = {high, low};
      end
      // a run that starts inside its granule adds to the granule's beats
      if (!reads && entry.kind != 2'd0 && entry.kind != 2'd3) begin
        int granule_index;
        granule_index = int'({entry.space, entry.granule});
        if (start == 0) begin
          granule_beats[granule_index] = 0;
          granule_acked[granule_index] = 0;
          granule_last_ack[granule_index] = 0;
        end
        granule_beats[granule_index] += beats;
      end
      for (int index = 0; index < beats; index++) begin
        beat_t beat;
        int position;
        beat = entry;
        position = start + index;
        beat.half = (entry.kind == 2'd1) ? position[0] : 1'b0;
        beat.tag = word[83:64] + ((entry.kind == 2'd1) ? 20'(position / 2 - start / 2) : (entry.kind == 2'd2) ? 20'(index) : 20'd0);
        if (reads) read_map[word[41:0] + 42'(index)] = beat;
        else write_map[word[41:0] + 42'(index)] = beat;
        if (!reads && entry.kind == 2'd1) rf_read_allowed[{entry.granule, 4'(position / 2)}] = 1'b1;
        if (!reads && entry.kind == 2'd2) sp_read_allowed[{entry.granule, 4'(position)}] = 1'b1;
      end
    end
  endtask

  task automatic load_lines(input int count);
    int command;
    command = commands_issued + 1;
    for (int run = 0; run < count; run++) begin
      logic [127:0] word;
      int lines;
      word = next_word();
      lines = int'(word[115:106]);
      next_position[{word[10], word[36:32]}] = 0;
      for (int index = 0; index < lines; index++) begin
        line_t entry;
        int line_index;
        entry.valid = 1'b1;
        entry.tag = word[31:12] + 20'(index);
        entry.wave = word[36:32];
        entry.position = int'(word[49:40]) + index;
        entry.last_beat = word[105:64] + 42'(word[10] ? index : 2 * index);
        entry.command = command;
        entry.written = 1'b0;
        line_index = int'({word[10], word[9:0] + 10'(index)});
        line_exp[line_index] = entry;
      end
    end
  endtask

  task automatic check_lines(input bit space, input int count);
    int mismatches;
    mismatches = 0;
    for (int run = 0; run < count; run++) begin
      logic [127:0] word;
      int lines;
      word = next_word();
      lines = int'(word[26:16]);
      if (word[52]) continue;
      for (int index = 0; index < lines; index++) begin
        logic [9:0] line;
        logic [19:0] tag;
        line = word[9:0] + 10'(index);
        tag = word[51:32] + 20'(index);
        if (space) begin
          if (u_sp.mem[line] !== sp_line(tag)) begin
            mismatches++;
            if (mismatches <= 4) fail($sformatf("sp line %0d holds the wrong data after the command", line));
          end
        end else begin
          if (u_rf.mem[line] !== rf_line(tag)) begin
            mismatches++;
            if (mismatches <= 4) fail($sformatf("rf line %0d holds the wrong data after the command", line));
          end
        end
      end
    end
    if (mismatches > 4) fail($sformatf("%0d %0s lines hold the wrong data in all", mismatches, space ? "sp" : "rf"));
  endtask

  task automatic check_maps();
    for (int index = 0; index < 128; index++) begin
      logic [127:0] word;
      logic [31:0] expected;
      logic [31:0] value;
      logic [11:0] address;
      word = next_word();
      expected = {26'd0, word[5:0]};
      if (word[8] && freed_seen[index]) expected[5] = 1'b0;
      address = (index < 64) ? 12'h100 + 12'(4 * index) : 12'h200 + 12'(4 * (index - 64));
      reg_access(1'b0, address, 32'd0, 1'b0, value);
      checked_registers++;
      if (value !== expected) begin
        fail($sformatf("%0s map entry %0d reads %h, expected %h", index < 64 ? "rf" : "sp", index % 64, value, expected));
      end
    end
  endtask

  task automatic set_knob(input int knob, input logic [31:0] value);
    case (knob)
      KNOB_RF_RREQ_READY_PCT: rf_knobs.rreq_ready_pct = value;
      KNOB_RF_WREQ_READY_PCT: rf_knobs.wreq_ready_pct = value;
      KNOB_RF_LATENCY_MIN: rf_knobs.latency_min = value;
      KNOB_RF_LATENCY_MAX: rf_knobs.latency_max = value;
      KNOB_RF_WREQ_DROP_PERIOD: rf_knobs.wreq_drop_period = value;
      KNOB_SP_RREQ_READY_PCT: sp_knobs.rreq_ready_pct = value;
      KNOB_SP_WREQ_READY_PCT: sp_knobs.wreq_ready_pct = value;
      KNOB_SP_LATENCY_MIN: sp_knobs.latency_min = value;
      KNOB_SP_LATENCY_MAX: sp_knobs.latency_max = value;
      KNOB_SP_WREQ_DROP_PERIOD: sp_knobs.wreq_drop_period = value;
      KNOB_AW_READY_PCT: axi_knobs.aw_ready_pct = value;
      KNOB_W_READY_PCT: axi_knobs.w_ready_pct = value;
      KNOB_AR_READY_PCT: axi_knobs.ar_ready_pct = value;
      KNOB_R_LATENCY_MIN: axi_knobs.r_latency_min = value;
      KNOB_R_LATENCY_MAX: begin
        axi_knobs.r_latency_max = value;
        read_latency_setting = int'(value);
      end
      KNOB_R_GAP_PCT: axi_knobs.r_gap_pct = value;
      KNOB_B_LATENCY_MIN: axi_knobs.b_latency_min = value;
      KNOB_B_LATENCY_MAX: axi_knobs.b_latency_max = value;
      KNOB_REORDER: axi_knobs.reorder = value;
      KNOB_EXOKAY_PCT: axi_knobs.exokay_pct = value;
      KNOB_CMD_RSP_READY_PCT: cmd_rsp_ready_pct = int'(value);
      KNOB_CMD_GAP_PCT: cmd_gap_pct = int'(value);
      KNOB_QUEUE_CHECK: queue_check = value[0];
      default: fail($sformatf("unknown knob %0d in the vector file", knob));
    endcase
  endtask

  task automatic run_reset(input int cycles, input bit first_access, input logic [2:0] offered);
    if (rst_n) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    @(negedge clk);
    if ((reset_offered & offered) != offered) begin
      fail($sformatf("the reset met AW, W and AR valid as %b, where the run needs %b", reset_offered, offered));
    end
    abandon_all();
    repeat (cycles - 1) @(negedge clk);
    rst_n = 1'b1;

    // first access after reset
    first_access_edge = cycle + 4;
    first_access_armed = first_access;
    if (!first_access) repeat (4) @(negedge clk);
  endtask

  task automatic wait_idle(input int unsigned timeout);
    int unsigned start;
    start = cycle;
    while (end_queue.size() != 0 || cmd_pending.size() != 0) begin
      @(negedge clk);
      if (cycle > start + timeout) begin
        fail($sformatf("%0d commands did not end within %0d cycles", end_queue.size(), timeout));
        finish_run();
      end
    end
    repeat (2) @(negedge clk);
    if (pce_tb_macro_pkg::flip_armed) begin
      fail($sformatf("no word was written into macro %0d after its flip was armed", pce_tb_macro_pkg::flip_macro));
      pce_tb_macro_pkg::flip_armed = 1'b0;
    end
    for (int slot = 0; slot < pce_tb_macro_pkg::MATCH_SLOTS; slot++) begin
      if (pce_tb_macro_pkg::match_armed[slot]) begin
        fail($sformatf("word %h was never written into macro %0d", pce_tb_macro_pkg::match_word[slot],
                       pce_tb_macro_pkg::match_macro[slot]));
        pce_tb_macro_pkg::match_armed[slot] = 1'b0;
      end
    end
  endtask

  task automatic print_figures(input int save_limit, input int latency_limit);
    if (save_cycles < 0) fail("no measured save");
    if (restore_latency < 0) fail("no measured restore");
    $display("FIGURE save_cycles %0d", save_cycles);
    $display("FIGURE restore_latency_cycles %0d", restore_latency);
    if (save_cycles > save_limit) fail($sformatf("save took %0d cycles, limit %0d", save_cycles, save_limit));
    if (restore_latency > latency_limit) fail($sformatf("restore latency %0d cycles, limit %0d", restore_latency, latency_limit));
  endtask

  initial begin
    string path;
    int handle;
    int seed;
    logic [127:0] word;

    for (int index = 0; index < PROGRAM_WORDS; index++) program_words[index] = '1;
    for (int index = 0; index < 2048; index++) line_exp[index] = '{default: '0};
    for (int index = 0; index < 64; index++) next_position[index] = 0;
    for (int index = 0; index < 128; index++) begin
      granule_beats[index] = 0;
      granule_acked[index] = 0;
      granule_last_ack[index] = 0;
      freed_seen[index] = 1'b0;
    end
    for (int line = 0; line < 1024; line++) begin
      rf_read_allowed[line] = 1'b0;
      sp_read_allowed[line] = 1'b0;
    end
    for (int wave = 0; wave < 32; wave++) begin
      wave_awid[wave] = '0;
      wave_awid_command[wave] = -1;
    end

    // workload partner settings
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rf_knobs = '{seed: 32'(seed) * 32'd3 + 32'd1, rreq_ready_pct: 100, wreq_ready_pct: 100, latency_min: 2,
                 latency_max: 2, default: '0};
    sp_knobs = '{seed: 32'(seed) * 32'd5 + 32'd2, rreq_ready_pct: 100, wreq_ready_pct: 100, latency_min: 2,
                 latency_max: 2, default: '0};
    axi_knobs = '{seed: 32'(seed) * 32'd7 + 32'd3, aw_ready_pct: 100, w_ready_pct: 100, ar_ready_pct: 100,
                  r_latency_min: 16, r_latency_max: 16, b_latency_min: 8, b_latency_max: 8, default: '0};
    bench_random = {32'(seed), 32'h9E37_79B9};

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    path = {"tests/cases/vectors/", test_name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open %0s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    $readmemh(path, program_words);
    word = program_words[0];
    if (word[127:96] != FILE_MAGIC || word[31:0] < 2 || program_words[word[31:0] - 1][127:120] != OP_END) begin
      $display("%0s is not a complete vector file", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("%0s: %0d words from %0s", test_name, word[31:0], path);

    while (!finished) begin
      logic [7:0] op;
      logic [7:0] flags;
      word = next_word();
      op = word[127:120];
      flags = word[119:112];
      case (op)
        OP_END: begin
          if (pc != int'(program_words[0][31:0])) fail($sformatf("the vector file ends at word %0d of %0d", pc, program_words[0][31:0]));
          wait_idle(1000);
          if (cmd_pending.size() != 0 || end_queue.size() != 0 || free_queue.size() != 0) fail("expectations left at the end");
          finish_run();
        end
        OP_DELAY: repeat (int'(word[31:0])) @(negedge clk);
        OP_KNOB: set_knob(int'(word[55:48]), word[31:0]);
        OP_RESET: run_reset(int'(word[31:0]), flags[1], flags[4:2]);
        OP_REG_WRITE: begin
          logic [31:0] ignored;
          reg_access(1'b1, word[75:64], word[31:0], 1'b0, ignored);
        end
        OP_REG_READ: reg_read_check(word[107:96], word[95:64], word[63:32], word[31:0], flags[0]);
        OP_REG_DOUBLE: begin
          int unsigned acks_before;
          int unsigned start;
          acks_before = reg_acks;
          @(negedge clk);
          reg_req = 1'b1;
          reg_we = 1'b0;
          reg_addr = word[75:64];
          @(negedge clk);
          reg_we = 1'b1;
          reg_addr = word[107:96];
          reg_wdata = word[31:0];
          @(negedge clk);
          reg_req = 1'b0;
          reg_we = 1'b0;
          start = cycle;
          while (reg_acks == acks_before && cycle < start + 3000) @(negedge clk);
          if (reg_acks == acks_before) fail("no reg_ack for the first of two back-to-back requests");
          repeat (40) @(negedge clk);
          if (reg_acks != acks_before + 1) fail("the request made before the acknowledge was not ignored");
        end
        OP_CMD: begin
          logic [127:0] result;
          end_t expected;
          result = next_word();
          commands_issued++;
          expected.event_word = result[63:0];
          expected.error = result[64];
          expected.command = commands_issued;
          expected.measure = flags[0];
          expected.first_line = result[65];
          command_error[commands_issued] = result[64];
          command_measure[commands_issued] = flags[0];
          if (flags[0]) measured_bytes = 0;
          for (int index = 0; index < 128; index++) freed_seen[index] = 1'b0;
          end_queue.push_back(expected);
          cmd_pending.push_back(word[63:0]);
        end
        OP_WAIT: wait_idle(word[31:0]);
        OP_EXP_BEATS: load_beats(flags[0], int'(word[31:0]));
        OP_EXP_FREES: begin
          for (int index = 0; index < int'(word[31:0]); index++) begin
            free_t entry;
            logic [127:0] free_word;
            free_word = next_word();
            entry.event_word = free_word[63:0];
            entry.command = commands_issued + 1;
            free_queue.push_back(entry);
          end
        end
        OP_EXP_LINES: load_lines(int'(word[31:0]));
        OP_FILL: begin
          @(negedge clk);
          fill_epoch = word[7:0];
          if (flags[0]) sp_fill_valid = 1'b1;
          else rf_fill_valid = 1'b1;
          @(negedge clk);
          rf_fill_valid = 1'b0;
          sp_fill_valid = 1'b0;
          @(negedge clk);
        end
        OP_CHECK_LINES: check_lines(flags[0], int'(word[31:0]));
        OP_HOLD: begin
          case (word[3:0])
            4'd0: begin
              rf_knobs.rreq_hold_after = word[63:32];
              rf_knobs.rreq_hold_cycles = word[95:64];
              rf_knobs.rreq_hold_id++;
            end
            4'd1: begin
              rf_knobs.wreq_hold_after = word[63:32];
              rf_knobs.wreq_hold_cycles = word[95:64];
              rf_knobs.wreq_hold_id++;
            end
            4'd2: begin
              sp_knobs.rreq_hold_after = word[63:32];
              sp_knobs.rreq_hold_cycles = word[95:64];
              sp_knobs.rreq_hold_id++;
            end
            default: begin
              sp_knobs.wreq_hold_after = word[63:32];
              sp_knobs.wreq_hold_cycles = word[95:64];
              sp_knobs.wreq_hold_id++;
            end
          endcase
          repeat (2) @(negedge clk);
        end
        OP_AXI_ERR: begin
          @(negedge clk);
          inject_valid = 1'b1;
          inject_read = flags[0];
          inject_beat = word[105:64];
          inject_resp = word[1:0];
          @(negedge clk);
          inject_valid = 1'b0;
        end
        OP_CHECK_MAPS: check_maps();
        OP_FIGURES: print_figures(int'(word[31:0]), int'(word[63:32]));
        OP_RATE: begin
          if (restore_cycles <= 0) begin
            fail("no measured restore for the rate");
          end else begin
            $display("restore rate at %0d-cycle read latency: %0d bytes in %0d cycles, %0.2f bytes per cycle",
                     read_latency_setting, restore_bytes, restore_cycles, real'(restore_bytes) / real'(restore_cycles));
          end
        end
        OP_REG_POLL: begin
          logic [31:0] value;
          int unsigned start;
          start = cycle;
          do begin
            reg_access(1'b0, word[107:96], 32'd0, 1'b0, value);
            checked_registers++;
          end while ((value & word[95:64]) !== word[63:32] && cycle < start + word[31:0]);
          if ((value & word[95:64]) !== word[63:32]) begin
            fail($sformatf("register %h still reads %h after %0d cycles, expected %h (mask %h)", word[107:96], value,
                           word[31:0], word[63:32], word[95:64]));
          end else if (flags[0]) begin
            $display("cycle %0d: register %h shows the error of command %0d", cycle, word[107:96], commands_issued);
            note_error(cycle);
          end
        end
        OP_CONTENT: begin
          if (content_word(word[99:80], int'(word[67:64])) !== word[63:0]) begin
            fail($sformatf("line contents differ from the model's for tag %h word %0d", word[99:80], word[67:64]));
          end
        end
        OP_PHASE: $display("cycle %0d: %0s", cycle, string'(word[111:0]));
        OP_MACRO_FLIP: macro_flip(int'(word[87:80]), word[70:64], word[63:0], flags[0]);
        OP_MACRO_MATCH: begin
          logic [127:0] match;
          match = next_word();
          macro_match(int'(word[87:80]), word[63:0], match[63:0]);
        end
        default: begin
          fail($sformatf("unknown operation %h at word %0d of the vector file", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
