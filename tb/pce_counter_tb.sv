`timescale 1ns / 1ps

module pce_counter_tb;

  // CLOCK AND RESET
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  int unsigned cycle = 0;

  localparam int unsigned CYCLE_LIMIT = 3_000_000;
  localparam int SATURATED = 65535;
  localparam int PAST_SATURATION = 1024;   // events beyond 65,535
  localparam int CHECK_EVENTS = 4096;

  // REGISTER MAP
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h014;
  localparam logic [11:0] REG_ECC_UNCORRECTED = 12'h018;
  localparam logic [11:0] REG_ERR_INJECT = 12'h01C;
  localparam logic [11:0] REG_BASE_LO = 12'h008;
  localparam logic [11:0] REG_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_PITCH = 12'h010;
  localparam logic [11:0] REG_RELOC_RF = 12'h300;
  localparam logic [11:0] REG_RELOC_SP = 12'h400;

  // RECORD
  // Wave 0 owns every granule of both spaces, so one resume stages 3,072 lines at one a cycle.
  localparam logic [47:0] BASE = 48'h0000_0004_0000;
  localparam logic [63:0] ALL_GRANULES = '1;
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

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %0s", cycle, text);
  endtask

  task automatic finish_run();
    $display("counters: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) $display("COUNTERS PASS");
    else $display("COUNTERS FAIL");
    $finish;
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
  // Every read burst is answered in order, one beat a cycle, with the header on the record's first beat and the
  // address repeated as data elsewhere.
  logic [47:0] read_address [$];
  int          read_length [$];
  int          read_beat = 0;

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
    axi_rvalid = rst_n && read_address.size() != 0;
    if (axi_rvalid) begin
      logic [47:0] beat_address;
      beat_address = read_address[0] + 48'(64 * read_beat);
      axi_rlast = read_beat == read_length[0] - 1;
      if (beat_address == BASE) axi_rdata = {64'd0, 64'd0, ALL_GRANULES, ALL_GRANULES, 256'd0};
      else axi_rdata = {8{16'd0, beat_address}};
    end
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int unsigned start;
    @(negedge clk);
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
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  // COMMANDS
  // While resumes run, a new one is offered as soon as the last has ended, with DONE or with cause 6.
  bit resumes_on = 1'b0;
  bit command_open = 1'b0;
  int done_events = 0;
  int error_events = 0;

  always @(posedge clk) begin
    if (rst_n && cmd_rsp_valid) begin
      if (cmd_rsp_data == DONE_WORD) done_events++;
      else if (cmd_rsp_data == RESTORE_ERROR_WORD) error_events++;
      else fail($sformatf("unexpected event %h", cmd_rsp_data));
      command_open = 1'b0;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (resumes_on && !command_open && rst_n) begin
        cmd_req_valid = 1'b1;
        cmd_req_data = RESUME_WORD;
        do @(posedge clk); while (cmd_req_ready !== 1'b1);
        command_open = 1'b1;
        @(negedge clk);
        cmd_req_valid = 1'b0;
      end
    end
  end

  task automatic stop_resumes();
    int unsigned start;
    resumes_on = 1'b0;
    start = cycle;
    while (command_open || cmd_req_valid) begin
      @(negedge clk);
      if (cycle > start + 10000) begin
        fail("the last resume did not end");
        finish_run();
      end
    end
  endtask

  // INJECTION
  // One ERR_INJECT write arms one restore line, so each taken injection is one counted event. Each is seen taken
  // before the next is written, because a write that lands in the cycle in which the previous injection is taken
  // leaves the register armed without any line taking it. The bits cover every lane and position.
  int injections = 0;

  task automatic arm(input bit double);
    logic [31:0] value;
    value = {1'b1, 1'b1, 3'd0, 3'(injections % 8), 1'b0, double, 6'((injections + 29) % 64), 10'd0,
             6'(injections % 64)};
    reg_write(REG_ERR_INJECT, value);
    injections++;
  endtask

  task automatic wait_taken();
    logic [31:0] value;
    int unsigned start;
    start = cycle;
    do begin
      reg_read(REG_ERR_INJECT, value);
      if (cycle > start + 20000) begin
        fail("an armed injection was never taken");
        finish_run();
      end
    end while (value[31]);
  endtask

  // The counter's pipeline from the staging read is a few cycles long, so a read waits that out first.
  task automatic settled_read(input logic [11:0] counter, output logic [31:0] value);
    repeat (32) @(negedge clk);
    reg_read(counter, value);
  endtask

  function automatic int saturated(input int events);
    return events > SATURATED ? SATURATED : events;
  endfunction

  // COUNTER PHASES
  // The count is read every CHECK_EVENTS events and at each event from 8 below 65,535 to 8 above it.
  task automatic drive_counter(input string name, input logic [11:0] counter, input logic [11:0] other,
                               input bit double);
    logic [31:0] value;
    logic [31:0] other_before;
    int          events;
    int unsigned start;

    start = cycle;
    reg_read(other, other_before);
    reg_write(counter, 32'd0);
    settled_read(counter, value);
    if (value !== 32'd0) fail($sformatf("%0s reads %0d after its clearing write", name, value));

    resumes_on = 1'b1;
    events = 0;
    while (events < SATURATED + PAST_SATURATION) begin
      arm(double);
      wait_taken();
      events++;
      if (events % CHECK_EVENTS == 0 || (events >= SATURATED - 8 && events <= SATURATED + 8)
          || events == SATURATED + PAST_SATURATION) begin
        settled_read(counter, value);
        if (value !== 32'(saturated(events))) begin
          fail($sformatf("%0s reads %0d after %0d events, expected %0d", name, value, events, saturated(events)));
          stop_resumes();
          return;
        end
        if (events == SATURATED || events == SATURATED + PAST_SATURATION) begin
          $display("%0s: %0d after %0d events, cycle %0d", name, value, events, cycle);
        end
      end
    end

    // clearing write, then one event
    reg_write(counter, 32'hFFFF_FFFF);
    settled_read(counter, value);
    if (value !== 32'd0) fail($sformatf("%0s reads %0d after its clearing write at saturation", name, value));
    arm(double);
    wait_taken();
    settled_read(counter, value);
    if (value !== 32'd1) fail($sformatf("%0s reads %0d after one event following its clearing write", name, value));
    stop_resumes();
    $display("%0s: cleared to 0 and counted 1 after it, %0d cycles", name, cycle - start);

    reg_read(other, value);
    if (value !== other_before) fail($sformatf("the other counter moved from %0d to %0d", other_before, value));
  endtask

  // RUN
  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    reg_write(REG_BASE_LO, BASE[31:0]);
    reg_write(REG_BASE_HI, 32'(BASE[47:32]));
    reg_write(REG_PITCH, 32'd0);
    for (int granule = 0; granule < 64; granule++) begin
      reg_write(REG_RELOC_RF + 12'(4 * granule), 32'h0020_0000 | 32'(granule));
      reg_write(REG_RELOC_SP + 12'(4 * granule), 32'h0020_0000 | 32'(granule));
    end
    reg_write(REG_ECC_CORRECTED, 32'd0);
    reg_write(REG_ECC_UNCORRECTED, 32'd0);

    drive_counter("ecc_corrected", REG_ECC_CORRECTED, REG_ECC_UNCORRECTED, 1'b0);
    drive_counter("ecc_uncorrected", REG_ECC_UNCORRECTED, REG_ECC_CORRECTED, 1'b1);
    $display("counters: %0d injections, %0d DONE and %0d ERROR events", injections, done_events, error_events);
    finish_run();
  end

endmodule
