`timescale 1ns / 1ps

module pce_err_inject_tb;

  // CLOCK AND RESET
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  int unsigned cycle = 0;

  localparam int unsigned CYCLE_LIMIT = 200_000;
  localparam int ERROR_LIMIT = 40;

  // REGISTER MAP
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h014;
  localparam logic [11:0] REG_ECC_UNCORRECTED = 12'h018;
  localparam logic [11:0] REG_ERR_INJECT = 12'h01C;
  localparam logic [11:0] REG_BASE_LO = 12'h008;
  localparam logic [11:0] REG_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_PITCH = 12'h010;
  localparam logic [11:0] REG_RELOC_RF = 12'h300;
  localparam logic [11:0] REG_RELOC_SP = 12'h400;
  localparam logic [31:0] INJECT_FIELDS = 32'hC77F_003F;
  localparam int CLEAR_DELAY = 3;

  // RECORD
  // Wave 0 owns granules 0 to 3 of both spaces, relocated to themselves, so a resume reads its header and 192
  // data beats. Every word of a data beat holds the beat's address.
  localparam logic [47:0] BASE = 48'h0000_0004_0000;
  localparam int GRANULES = 4;
  localparam int RF_BEATS = 32 * GRANULES;
  localparam int SP_BEATS = 16 * GRANULES;
  localparam logic [63:0] OWNED = 64'h0000_0000_0000_000F;
  localparam logic [63:0] RESUME_WORD = {4'd2, 28'd0, 32'd1};
  localparam logic [63:0] DONE_WORD = {4'd2, 4'd2, 24'd0, 32'd1};
  localparam logic [63:0] RESTORE_ERROR_WORD = {4'd3, 4'd2, 4'd6, 7'd0, 5'd0, 8'd0, 32'd1};

  // PORTS
  logic          rf_rreq_valid;
  logic [9:0]    rf_rreq_addr;
  logic          rf_rdata_ready;
  logic          rf_wreq_valid;
  logic [9:0]    rf_wreq_addr;
  logic [1023:0] rf_wreq_data;
  logic          sp_rreq_valid;
  logic [9:0]    sp_rreq_addr;
  logic          sp_rdata_ready;
  logic          sp_wreq_valid;
  logic [9:0]    sp_wreq_addr;
  logic [511:0]  sp_wreq_data;
  logic [3:0]    axi_awid;
  logic [47:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_awlock;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic          axi_awvalid;
  logic [511:0]  axi_wdata;
  logic [63:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_wvalid;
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
  logic [511:0]  axi_rdata = '0;
  logic          axi_rlast = 1'b0;
  logic          axi_rvalid = 1'b0;
  logic          axi_rready;
  logic          cmd_req_valid = 1'b0;
  logic          cmd_req_ready;
  logic [63:0]   cmd_req_data = '0;
  logic          cmd_rsp_valid;
  logic [63:0]   cmd_rsp_data;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [15:0]   scan_out;

  rockfish_pce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rf_rreq_valid  (rf_rreq_valid),
    .rf_rreq_ready  (1'b1),
    .rf_rreq_addr   (rf_rreq_addr),
    .rf_rdata_valid (1'b0),
    .rf_rdata_ready (rf_rdata_ready),
    .rf_rdata_data  ('0),
    .rf_wreq_valid  (rf_wreq_valid),
    .rf_wreq_ready  (1'b1),
    .rf_wreq_addr   (rf_wreq_addr),
    .rf_wreq_data   (rf_wreq_data),
    .sp_rreq_valid  (sp_rreq_valid),
    .sp_rreq_ready  (1'b1),
    .sp_rreq_addr   (sp_rreq_addr),
    .sp_rdata_valid (1'b0),
    .sp_rdata_ready (sp_rdata_ready),
    .sp_rdata_data  ('0),
    .sp_wreq_valid  (sp_wreq_valid),
    .sp_wreq_ready  (1'b1),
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
    .axi_awready    (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_bid        (4'd0),
    .axi_bresp      (2'd0),
    .axi_bvalid     (1'b0),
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
    .axi_arready    (1'b1),
    .axi_rid        (4'd0),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (2'd0),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .cmd_req_valid  (cmd_req_valid),
    .cmd_req_ready  (cmd_req_ready),
    .cmd_req_data   (cmd_req_data),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_ready  (1'b1),
    .cmd_rsp_data   (cmd_rsp_data),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // FAILURE REPORTING
  int errors = 0;

  task automatic finish_run();
    $display("err_inject: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) $display("INJECT PASS");
    else $display("INJECT FAIL");
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %0s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("err_inject: stopped after %0d errors", errors);
      finish_run();
    end
  endtask

  // CLOCK
  always #0.4685 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // The block only restores, so it must never read rf or sp, or write on AXI.
  always @(posedge clk) begin
    if (rst_n && (rf_rreq_valid === 1'b1 || sp_rreq_valid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1)) begin
      fail("a read request to rf or sp, or an AXI write, during restores");
      finish_run();
    end
  end

  // AXI READS
  // Bursts are answered in order, one beat a cycle while beats_on is set. A phase changes beats_on just after a
  // rising edge, so that the whole cycle has beats or has none.
  logic [47:0] read_address [$];
  int          read_length [$];
  int          read_beat = 0;
  bit          beats_on = 1'b1;
  logic [47:0] beat_address = '0;        // address driven in this cycle

  function automatic int beats_waiting();
    int total = 0;
    foreach (read_length[index]) total += read_length[index];
    return total - read_beat;
  endfunction

  always @(posedge clk) begin
    if (rst_n && axi_arvalid) begin
      read_address.push_back(axi_araddr);
      read_length.push_back(int'(axi_arlen) + 1);
    end
    if (rst_n && axi_rvalid && axi_rready) begin
      read_beat++;
      if (read_beat == read_length[0]) begin
        void'(read_address.pop_front());
        void'(read_length.pop_front());
        read_beat = 0;
      end
    end
  end

  always @(negedge clk) begin
    axi_rvalid = rst_n && beats_on && read_address.size() != 0;
    if (axi_rvalid) begin
      beat_address = read_address[0] + 48'(64 * read_beat);
      axi_rlast = read_beat == read_length[0] - 1;
      if (beat_address == BASE) axi_rdata = {64'd0, 64'd0, OWNED, OWNED, 256'd0};
      else axi_rdata = {8{16'd0, beat_address}};
    end
  end

  // REGISTER PORT
  // The access in flight, for the reference to read at its acknowledge.
  bit          access_write = 1'b0;
  logic [11:0] access_address = '0;
  logic [31:0] access_data = '0;
  int          access_id = 0;
  int          writes = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output int unsigned ack_cycle);
    int unsigned start;
    @(negedge clk);
    access_write = write;
    access_address = address;
    access_data = data;
    if (write && address == REG_ERR_INJECT) begin
      writes++;
      access_id = writes;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    start = cycle;
    while (reg_ack !== 1'b1) begin
      @(negedge clk);
      if (cycle > start + 3000) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        finish_run();
      end
    end
    rdata = reg_rdata;
    ack_cycle = cycle;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int unsigned ack_cycle;
    reg_access(1'b1, address, data, ignored, ack_cycle);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int unsigned ack_cycle;
    reg_access(1'b0, address, 32'd0, value, ack_cycle);
  endtask

  // Returns the write's number, which names its flip below.
  task automatic arm(input logic [31:0] value, output int id, output int unsigned ack_cycle);
    logic [31:0] ignored;
    reg_access(1'b1, REG_ERR_INJECT, value, ignored, ack_cycle);
    id = access_id;
  endtask

  function automatic logic [31:0] flip_value(input bit armed, input bit restore, input int lane, input int first,
                                             input int second);
    logic [31:0] value;
    value = {armed, restore, 3'd0, 3'(lane), 2'd0, 6'd0, 10'd0, 6'(first)};
    if (second >= 0) value |= {9'd0, 1'b1, 6'(second), 16'd0};
    return value;
  endfunction

  function automatic logic [63:0] flip_mask(input logic [31:0] value);
    return (64'd1 << value[5:0]) | ({63'd0, value[22]} << value[21:16]);
  endfunction

  // REFERENCE
  // The interface note's rule. A write stands from the cycle of its reg_ack, and the line of a beat takes the value
  // that stands in the cycle in which the beat is transferred, so a write is applied before a beat of its cycle. A
  // read returns the register of the cycle before its acknowledge, with bit 31 cleared from the third cycle after
  // the take. A double flip is seen in the line that reaches rf or sp, a single one only in ECC_CORRECTED.
  logic [31:0] standing = '0;
  bit          armed = 1'b0;
  int          armed_id = 0;
  longint      clear_from = -1;
  int          singles_taken = 0;
  int          doubles_taken = 0;
  int          command_doubles = 0;
  int          command_beats = 0;
  longint      first_beat_after = -1;     // the first data beat from this cycle on is noted
  longint      first_beat_cycle = -1;
  logic [2:0]  visible_lane [logic [47:0]];
  logic [63:0] visible_mask [logic [47:0]];
  int          visible_id [logic [47:0]];
  longint      taken_cycle [int];
  logic [47:0] taken_beat [int];
  int          landed [int];

  always @(posedge clk) begin
    if (rst_n && reg_ack === 1'b1 && access_address == REG_ERR_INJECT) begin
      if (access_write) begin
        standing = access_data & INJECT_FIELDS;
        armed = access_data[31];
        armed_id = access_id;
        clear_from = -1;
        $display("inject write %0d %h", cycle, access_data);
      end else begin
        logic [31:0] expected;
        expected = standing;
        if (clear_from >= 0 && clear_from <= longint'(cycle) - 1) expected[31] = 1'b0;
        $display("inject read %0d %h", cycle, reg_rdata);
        if (reg_rdata !== expected) begin
          fail($sformatf("ERR_INJECT reads %h, expected %h", reg_rdata, expected));
        end
      end
    end

    if (rst_n && axi_rvalid && axi_rready) begin
      $display("inject beat %0d %h %0d", cycle, beat_address, beat_address == BASE);
      if (beat_address != BASE) begin
        command_beats++;
        if (first_beat_after >= 0 && first_beat_cycle < 0 && longint'(cycle) >= first_beat_after) begin
          first_beat_cycle = cycle;
        end
        if (armed && standing[30]) begin
          logic [63:0] mask;
          mask = flip_mask(standing);
          armed = 1'b0;
          clear_from = longint'(cycle) + CLEAR_DELAY;
          taken_cycle[armed_id] = cycle;
          taken_beat[armed_id] = beat_address;
          if ($countones(mask) == 1) begin
            singles_taken++;
          end else begin
            doubles_taken++;
            command_doubles++;
            if (visible_mask.exists(beat_address)) fail($sformatf("beat %h takes a second flip", beat_address));
            visible_lane[beat_address] = standing[26:24];
            visible_mask[beat_address] = mask;
            visible_id[beat_address] = armed_id;
          end
        end
      end
    end
  end

  function automatic int landings(input int id);
    return landed.exists(id) ? landed[id] : 0;
  endfunction

  // RESTORED LINES
  // Register-file line L holds beats 2L + 1 and 2L + 2 of the record, and scratchpad line L beat 129 + L. Each word
  // must equal its beat's address, except for the double flip that the reference gave the beat.
  task automatic check_half(input logic [47:0] address, input logic [511:0] data);
    bit clean = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] seen;
      logic [63:0] wanted;
      seen = data[64 * lane +: 64] ^ {16'd0, address};
      wanted = (visible_mask.exists(address) && visible_lane[address] == 3'(lane)) ? visible_mask[address] : 64'd0;
      if (seen !== 64'd0) $display("inject flip %h %0d %h", address, lane, seen);
      if (seen !== wanted) begin
        fail($sformatf("beat %h lane %0d: flipped bits %h, expected %h", address, lane, seen, wanted));
        clean = 1'b0;
      end
    end
    if (visible_mask.exists(address)) begin
      if (clean) landed[visible_id[address]] = landings(visible_id[address]) + 1;
      visible_lane.delete(address);
      visible_mask.delete(address);
      visible_id.delete(address);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && rf_wreq_valid === 1'b1) begin
      if (rf_wreq_addr >= 10'(16 * GRANULES)) begin
        fail($sformatf("register-file write to line %0d, outside the restored granules", rf_wreq_addr));
      end else begin
        check_half(BASE + 48'(64 * (1 + 2 * rf_wreq_addr)), rf_wreq_data[511:0]);
        check_half(BASE + 48'(64 * (2 + 2 * rf_wreq_addr)), rf_wreq_data[1023:512]);
      end
    end
    if (rst_n && sp_wreq_valid === 1'b1) begin
      if (sp_wreq_addr >= 10'(16 * GRANULES)) begin
        fail($sformatf("scratchpad write to line %0d, outside the restored granules", sp_wreq_addr));
      end else begin
        check_half(BASE + 48'(64 * (1 + RF_BEATS + sp_wreq_addr)), sp_wreq_data);
      end
    end
  end

  // COMMANDS
  // A resume ends with DONE, or with cause 6 once a line with a double flip is checked. Every line with a double
  // flip must have been written by then.
  bit resumes_on = 1'b0;
  bit command_open = 1'b0;
  int resumes = 0;
  int error_events = 0;

  always @(posedge clk) begin
    if (rst_n && cmd_rsp_valid) begin
      logic [63:0] expected;
      expected = command_doubles != 0 ? RESTORE_ERROR_WORD : DONE_WORD;
      if (cmd_rsp_data !== expected) begin
        fail($sformatf("event %h after %0d double flips, expected %h", cmd_rsp_data, command_doubles, expected));
      end
      if (cmd_rsp_data == RESTORE_ERROR_WORD) error_events++;
      if (visible_mask.size() != 0) begin
        fail($sformatf("%0d lines with a double flip were not restored before the end event", visible_mask.size()));
        visible_lane.delete();
        visible_mask.delete();
        visible_id.delete();
      end
      command_open = 1'b0;
    end
  end

  task automatic start_resume();
    int unsigned start;
    start = cycle;
    while (command_open) begin
      @(negedge clk);
      if (cycle > start + 20000) begin
        fail("the last resume did not end");
        finish_run();
      end
    end
    @(negedge clk);
    cmd_req_valid = 1'b1;
    cmd_req_data = RESUME_WORD;
    do @(posedge clk); while (cmd_req_ready !== 1'b1);
    command_open = 1'b1;
    command_doubles = 0;
    command_beats = 0;
    resumes++;
    @(negedge clk);
    cmd_req_valid = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (resumes_on && !command_open && rst_n) start_resume();
    end
  end

  task automatic wait_resume_end();
    int unsigned start;
    start = cycle;
    while (command_open || cmd_req_valid) begin
      @(negedge clk);
      if (cycle > start + 20000) begin
        fail("the resume did not end");
        finish_run();
      end
    end
  endtask

  task automatic set_beats(input bit value);
    @(posedge clk);
    beats_on = value;
  endtask

  // Starts a resume and stops its beats after 20, with at least 24 more requested, so that a released stream
  // runs a cycle at a time for as long as a trial needs.
  task automatic resume_on_hold();
    int unsigned start;
    start_resume();
    while (command_beats < 20) @(negedge clk);
    set_beats(1'b0);
    start = cycle;
    while (beats_waiting() < 24) begin
      @(negedge clk);
      if (cycle > start + 200) begin
        fail($sformatf("only %0d beats requested while the stream was held", beats_waiting()));
        break;
      end
    end
  endtask

  // The counter's pipeline from the staging read is a few cycles long, so a read waits that out first.
  task automatic check_counters(input string phase);
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    repeat (32) @(negedge clk);
    reg_read(REG_ECC_CORRECTED, corrected);
    reg_read(REG_ECC_UNCORRECTED, uncorrected);
    $display("inject counters %0d %0d", corrected, uncorrected);
    if (corrected !== 32'(singles_taken) || uncorrected !== 32'(doubles_taken)) begin
      fail($sformatf("%0s: ECC_CORRECTED %0d and ECC_UNCORRECTED %0d, expected %0d and %0d", phase, corrected,
                     uncorrected, singles_taken, doubles_taken));
    end
  endtask

  // REPLACE
  // Two arming writes while the stream is held. Only the second lands, on the first beat after the release.
  task automatic replace_phase();
    logic [31:0] value;
    int          first_id;
    int          second_id;
    int unsigned ack_cycle;
    resume_on_hold();
    arm(flip_value(1, 1, 2, 3, 40), first_id, ack_cycle);
    reg_read(REG_ERR_INJECT, value);
    arm(flip_value(1, 1, 5, 10, 50), second_id, ack_cycle);
    reg_read(REG_ERR_INJECT, value);
    set_beats(1'b1);
    wait_resume_end();
    reg_read(REG_ERR_INJECT, value);
    if (landings(first_id) != 0 || landings(second_id) != 1) begin
      fail($sformatf("replace: the first flip landed %0d times and the second %0d, expected 0 and 1",
                     landings(first_id), landings(second_id)));
    end
    $display("replace: %0d flips of the first write and %0d of the second seen in the restored lines",
             landings(first_id), landings(second_id));
  endtask

  // SECOND WRITE AROUND THE TAKE
  // The stream is released at the start of cycle T, and the second write is acknowledged in cycle T + offset. From
  // offset 1 on the first flip is taken by the beat of T and the second arms again, so both land, the second on a
  // later beat. Up to offset 0 the second replaces the first. Offsets 1 to 3 are the cycles in which the take is
  // still on its way back to the register port. With a pause, the stream stops again after the beat of T for eight
  // cycles, so that the second flip has to wait past the take's return.
  int offsets_seen [int];

  task automatic around_take(input int offset, input logic [31:0] second, input bit pause = 1'b0);
    int          first_id;
    int          second_id;
    int unsigned first_ack;
    int unsigned second_ack;
    int          seen;
    resume_on_hold();
    arm(flip_value(1, 1, 1, 3 + offset + 2, 40), first_id, first_ack);
    first_beat_cycle = -1;
    first_beat_after = longint'(cycle) + 1;
    fork
      begin
        repeat (6) @(posedge clk);
        beats_on = 1'b1;
        if (pause) begin
          @(posedge clk);
          beats_on = 1'b0;
          repeat (8) @(posedge clk);
          beats_on = 1'b1;
        end
      end
      begin
        repeat (offset + 3) @(negedge clk);
        arm(second, second_id, second_ack);
      end
    join
    wait_resume_end();
    seen = int'(longint'(second_ack) - first_beat_cycle);
    offsets_seen[seen] = offsets_seen.exists(seen) ? offsets_seen[seen] + 1 : 1;
    first_beat_after = -1;
    if (seen <= 0) begin
      if (landings(first_id) != 0) fail($sformatf("offset %0d: the replaced flip landed", seen));
    end else if (landings(first_id) != 1) begin
      fail($sformatf("offset %0d: the first flip landed %0d times, expected once", seen, landings(first_id)));
    end
    // A single flip is corrected, so only the counters show it, and they are checked after the trials.
    if (!second[31]) begin
      if (taken_cycle.exists(second_id)) fail($sformatf("offset %0d: a disarming write took a line", seen));
    end else if (second[22] && landings(second_id) != 1) begin
      fail($sformatf("offset %0d: the second flip landed %0d times, expected once", seen, landings(second_id)));
    end else if (!taken_cycle.exists(second_id)) begin
      fail($sformatf("offset %0d: no beat took the second flip", seen));
    end else if (seen > 0 && taken_beat.exists(first_id) && taken_beat[second_id] <= taken_beat[first_id]) begin
      fail($sformatf("offset %0d: the second flip landed on beat %h, not after the first at %h", seen,
                     taken_beat[second_id], taken_beat[first_id]));
    end
    $display("around the take%0s: offset %0d, second write %h, first flip %0s, second flip %0s",
             pause ? " with a pause" : "", seen, second,
             taken_cycle.exists(first_id) ? $sformatf("on beat %h", taken_beat[first_id]) : "replaced",
             taken_cycle.exists(second_id) ? $sformatf("on beat %h", taken_beat[second_id]) : "none");
  endtask

  // READS AROUND THE TAKE
  // Reads back to back from before the take, started in three phases so that they meet every cycle after it.
  int read_delays_seen [int];

  task automatic reads_around_take(input int stagger);
    logic [31:0] value;
    int          id;
    int unsigned ack_cycle;
    resume_on_hold();
    arm(flip_value(1, 1, 4, 20 + stagger, -1), id, ack_cycle);
    fork
      begin
        repeat (6) @(posedge clk);
        beats_on = 1'b1;
      end
      begin
        repeat (stagger) @(negedge clk);
        for (int index = 0; index < 6; index++) begin
          int unsigned read_ack;
          reg_access(1'b0, REG_ERR_INJECT, 32'd0, value, read_ack);
          if (taken_cycle.exists(id)) begin
            int delay;
            delay = int'(longint'(read_ack) - taken_cycle[id]);
            read_delays_seen[delay] = 1;
          end
        end
      end
    join
    wait_resume_end();
  endtask

  // BACK TO BACK
  // Each write goes out as soon as the last one is acknowledged, while resumes run with beats in about two cycles
  // of three. Most armings land, and the rest are replaced in a gap. Some writes disarm and some arm the save
  // buffer, which no restore line takes.
  bit random_beats = 1'b0;

  always @(posedge clk) begin
    if (random_beats) beats_on = $urandom_range(99) < 65;
  end

  task automatic back_to_back(input string phase, input int count, input bit double);
    int          id;
    int unsigned ack_cycle;
    int          landed_before;
    int          taken_before;
    taken_before = singles_taken + doubles_taken;
    resumes_on = 1'b1;
    random_beats = 1'b1;
    for (int index = 0; index < count; index++) begin
      logic [31:0] value;
      bit          arms;
      bit          restore;
      arms = index % 7 != 6;
      restore = index % 11 != 10;
      value = flip_value(arms, restore, index % 8, (index * 5) % 64, double ? (index * 5 + 23) % 64 : -1);
      arm(value, id, ack_cycle);
    end
    reg_write(REG_ERR_INJECT, 32'd0);
    random_beats = 1'b0;
    set_beats(1'b1);
    resumes_on = 1'b0;
    wait_resume_end();
    $display("%0s: %0d writes back to back, %0d flips landed", phase, count,
             singles_taken + doubles_taken - taken_before);
  endtask

  // DISARM
  // A write with bit 31 clear replaces an armed flip, and a flip armed for the save buffer waits through a resume.
  task automatic disarm_phase();
    logic [31:0] value;
    int          id;
    int unsigned ack_cycle;
    int          taken_before;
    taken_before = singles_taken + doubles_taken;
    resume_on_hold();
    arm(flip_value(1, 1, 7, 60, 2), id, ack_cycle);
    arm(flip_value(0, 1, 6, 33, 34), id, ack_cycle);
    reg_read(REG_ERR_INJECT, value);
    set_beats(1'b1);
    wait_resume_end();
    reg_read(REG_ERR_INJECT, value);

    resume_on_hold();
    arm(flip_value(1, 0, 3, 8, 9), id, ack_cycle);
    set_beats(1'b1);
    wait_resume_end();
    reg_read(REG_ERR_INJECT, value);
    if (value[31] !== 1'b1) fail("a flip armed for the save buffer was taken by a resume");
    reg_write(REG_ERR_INJECT, 32'd0);
    if (singles_taken + doubles_taken != taken_before) fail("a flip landed after a disarming write");
    $display("disarm: no flip landed after a disarming write or for the save buffer during resumes");
  endtask

  // RUN
  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    reg_write(REG_BASE_LO, BASE[31:0]);
    reg_write(REG_BASE_HI, 32'(BASE[47:32]));
    reg_write(REG_PITCH, 32'd0);
    for (int granule = 0; granule < GRANULES; granule++) begin
      reg_write(REG_RELOC_RF + 12'(4 * granule), 32'h0020_0000 | 32'(granule));
      reg_write(REG_RELOC_SP + 12'(4 * granule), 32'h0020_0000 | 32'(granule));
    end
    reg_write(REG_ECC_CORRECTED, 32'd0);
    reg_write(REG_ECC_UNCORRECTED, 32'd0);

    replace_phase();
    check_counters("replace");

    for (int offset = -2; offset <= 5; offset++) around_take(offset, flip_value(1, 1, 6, 10, 50));
    for (int offset = -1; offset <= 2; offset++) around_take(offset, flip_value(0, 1, 6, 10, 50));
    for (int offset = 0; offset <= 3; offset++) around_take(offset, flip_value(1, 1, 6, 12, -1));
    for (int offset = 1; offset <= 5; offset++) around_take(offset, flip_value(1, 1, 6, 10, 50), 1'b1);
    for (int offset = -2; offset <= 5; offset++) begin
      if (!offsets_seen.exists(offset)) fail($sformatf("no trial acknowledged its second write at offset %0d", offset));
    end
    check_counters("around the take");

    for (int stagger = 0; stagger < 3; stagger++) reads_around_take(stagger);
    for (int delay = 1; delay <= 6; delay++) begin
      if (!read_delays_seen.exists(delay)) fail($sformatf("no read acknowledged %0d cycles after a take", delay));
    end
    check_counters("reads around the take");

    back_to_back("back to back, single flips", 300, 1'b0);
    check_counters("back to back, single flips");
    back_to_back("back to back, double flips", 120, 1'b1);
    check_counters("back to back, double flips");

    disarm_phase();
    check_counters("disarm");

    $display("err_inject: %0d writes, %0d single and %0d double flips landed, %0d resumes, %0d with cause 6",
             writes, singles_taken, doubles_taken, resumes, error_events);
    finish_run();
  end

endmodule
