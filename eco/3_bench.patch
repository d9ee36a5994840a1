diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index f88f652..d7be973 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -675,6 +675,8 @@ def ecc():
 
     table_errors(prog, rng)
     check_bit_errors(prog, rng)
+    failing_lines_of_two_waves(prog, rng)
+    late_table_error(prog, rng)
     prog.end()
     return prog
 
@@ -684,6 +686,38 @@ def write_entry(prog, table, index, value):
     prog.reg_write(table + 8 * index + 4, value >> 32)
 
 
+# An uncorrectable table entry is counted when the block detects it, and nothing else shows that moment at the
+# ports. The first register read that shows the command's count therefore bounds the detection, and the bench holds
+# the FREE events and the drain to that bound.
+def watch_table_error(prog):
+    prog.reg_poll(REG_ECC_UNCORRECTED, 0xFFFF, prog.model.ecc_uncorrected, marks_error=True)
+
+
+# A save of three waves on two engines, whose third wave's state entry is uncorrectable: its engine reads the entry
+# only once it has finished another wave, while the other engine's bursts are in flight.
+def late_table_error(prog, rng):
+    rf_assignment = {3: [8, 9, 10, 11], 11: [20, 21, 22], 27: [50]}
+    sp_assignment = {3: [1], 11: [2, 3], 27: [4]}
+    rf_values = allocation(rng, owners_of(rf_assignment))
+    sp_values = allocation(rng, owners_of(sp_assignment))
+    prog.knobs(**WORKLOAD_KNOBS)
+    write_config(prog, 0x0000_0040_0000, 12352 // 64)
+    write_maps(prog, rf_values, sp_values)
+    write_states(prog, rng)
+    prog.fill(RF, 14)
+    prog.fill(SP, 14)
+    clear_counters(prog)
+
+    prog.phase("late state")
+    prog.flip_table(TABLE_WAVE, 27, [6, 30])
+    prog.preempt(wave_mask(sorted(rf_assignment)))
+    watch_table_error(prog)
+    prog.wait()
+    prog.check_maps()
+    check_counters(prog)
+    write_entry(prog, REG_WAVE, 27, random_state(rng, False))
+
+
 def clear_counters(prog):
     prog.reg_write(REG_ECC_CORRECTED, 0)
     prog.reg_write(REG_ECC_UNCORRECTED, 0)
@@ -754,6 +788,7 @@ def table_errors(prog, rng):
     clear_counters(prog)
     prog.flip_table(TABLE_WAVE, 19, [7, 33])
     prog.preempt(1 << 19)
+    watch_table_error(prog)
     prog.wait()
     prog.check_maps()
     check_counters(prog)
@@ -775,6 +810,7 @@ def table_errors(prog, rng):
     clear_counters(prog)
     prog.flip_table(TABLE_BARRIER, 12, [40, 43])
     prog.preempt(wave_mask([2, 25]))
+    watch_table_error(prog)
     prog.wait()
     prog.check_maps()
     check_counters(prog)
@@ -790,6 +826,7 @@ def table_errors(prog, rng):
         clear_counters(prog)
         prog.flip_table(TABLE_RELOC_RF if space == RF else TABLE_RELOC_SP, granule, bits)
         prog.resume(1 << 19)
+        watch_table_error(prog)
         prog.wait()
         check_states(prog, [19], barriers=[])
         check_counters(prog)
@@ -862,6 +899,71 @@ def check_bit_errors(prog, rng):
             prog.check_lines(SP)
 
 
+# Two bits are flipped in one word of a named beat of each of two waves, in the save and restore staging macros. On
+# save W is held back until both lines are staged, and on resume the read latency keeps both bursts outstanding
+# until the first line arrives, so both lines fail before either is detected. In the grant order of the release RTL
+# the higher wave's line comes first in the first command of each pair and the lower wave's in the second. The bench
+# takes the order from the ports.
+def failing_lines_of_two_waves(prog, rng):
+    rf_assignment = {9: [4, 5], 22: [36, 37]}
+    sp_assignment = {9: [12], 22: [44]}
+    rf_values = allocation(rng, owners_of(rf_assignment))
+    sp_values = allocation(rng, owners_of(sp_assignment))
+    waves = sorted(rf_assignment)
+    mask = wave_mask(waves)
+    prog.knobs(**WORKLOAD_KNOBS)
+    write_config(prog, 0x0000_0030_0000, 12352 // 64)
+    write_states(prog, rng)
+    prog.fill(RF, 11)
+    prog.fill(SP, 11)
+    clear_counters(prog)
+
+    # Beat 0 is the header (lane 6 holds the wave state), beats 1 to 64 the two register-file granules and 65 to 80
+    # the scratchpad granule.
+    prog.phase("save pair")
+    for line_flips in (((22, 0, 6, [7, 41]), (9, 1 + 64 + 4, 5, [0, 30])),
+                       ((9, 1 + 20, 6, [13, 62]), (22, 1 + 32 + 20, 1, [33, 34]))):
+        write_maps(prog, rf_values, sp_values)
+        prog.knobs(w_ready_pct=0)
+        prog.preempt(mask, line_flips=line_flips)
+        prog.delay(400)
+        prog.knobs(w_ready_pct=100)
+        prog.wait()
+        prog.check_maps()
+        check_counters(prog)
+        clear_counters(prog)
+
+    write_maps(prog, rf_values, sp_values)
+    prog.preempt(mask)
+    prog.wait()
+    prog.check_maps()
+
+    prog.phase("resume pair")
+    for line_flips in (((22, 1 + 5, 3, [2, 50]), (9, 1 + 64 + 3, 6, [11, 12])),
+                       ((9, 1 + 5, 0, [40, 45]), (22, 1 + 32 + 3, 7, [1, 63]))):
+        prog.fill(RF, 12)
+        prog.fill(SP, 12)
+        write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
+        write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
+        prog.knobs(r_latency_min=150, r_latency_max=150)
+        prog.resume(mask, line_flips=line_flips)
+        prog.wait()
+        prog.knobs(**WORKLOAD_KNOBS)
+        check_states(prog, waves)
+        check_counters(prog)
+        clear_counters(prog)
+
+    # the same resume whole afterwards
+    prog.fill(RF, 13)
+    prog.fill(SP, 13)
+    prog.resume(mask)
+    prog.wait()
+    prog.check_lines(RF)
+    prog.check_lines(SP)
+    check_states(prog, waves)
+    check_counters(prog)
+
+
 def arm_injection(prog, restore, lane, first, second=None):
     value = INJECT_ARMED | (int(restore) << 30) | (lane << 24) | first
     if second is not None:
diff --git a/model/rockfish_pce_program.py b/model/rockfish_pce_program.py
index 4bb26fd..1eb6d7d 100644
--- a/model/rockfish_pce_program.py
+++ b/model/rockfish_pce_program.py
@@ -30,6 +30,7 @@ OP_PHASE = 0x13
 OP_CONTENT = 0x14
 OP_REG_POLL = 0x15
 OP_MACRO_FLIP = 0x16
+OP_MACRO_MATCH = 0x17
 
 KNOBS = {
     "rf_rreq_ready_pct": 0,
@@ -84,7 +85,8 @@ MACRO_LANE_RESTORE = 16
 CHECK_LANE = STAGING_WORDS
 
 
-def beat_run(address, beat, count, bad=False, forbidden=False):
+# A run may start inside its granule, after a failing beat, so it carries its first beat's place in the granule.
+def beat_run(address, beat, count, bad=False, forbidden=False, position=0):
     word = address & ((1 << 42) - 1)
     word |= KIND_CODE[beat.kind] << 42
     word |= beat.half << 44
@@ -95,6 +97,7 @@ def beat_run(address, beat, count, bad=False, forbidden=False):
     word |= beat.granule << 56
     word |= (beat.tag & 0xFFFFF) << 64
     word |= count << 96
+    word |= position << 107
     return word
 
 
@@ -105,7 +108,8 @@ def follows(run, address, beat):
     if (beat.wave, beat.space, beat.granule) != (first.wave, first.space, first.granule):
         return False
     if beat.kind == "rf":
-        return beat.tag == first.tag + count // 2 and beat.half == count % 2
+        position = first.half + count
+        return beat.tag == first.tag + position // 2 and beat.half == position % 2
     return beat.tag == first.tag + count
 
 
@@ -215,8 +219,9 @@ class Program:
                 alternative = earlier
         self.reg_expect(address, value, mask, alternative, first_access)
 
-    def reg_poll(self, address, mask, expect, timeout=2000):
-        self.op(OP_REG_POLL, 0, (address << 96) | (mask << 64) | ((expect & mask) << 32) | timeout)
+    # marks_error: the read that matches bounds the moment at which the running command's error was detected
+    def reg_poll(self, address, mask, expect, timeout=2000, marks_error=False):
+        self.op(OP_REG_POLL, int(marks_error), (address << 96) | (mask << 64) | ((expect & mask) << 32) | timeout)
 
     # An injection armed while a command runs is taken by whichever line comes next, and corrected.
     def inject_single_during_command(self, restore, lane, bit):
@@ -256,17 +261,22 @@ class Program:
 
     # COMMANDS
 
-    def command(self, word, measure=False, axi_errors=()):
+    # line_flips names record beats by wave, beat of the record and data lane, with the bits to flip in that word.
+    # The staging macro of the lane flips them when it is written with the beat's word.
+    def command(self, word, measure=False, axi_errors=(), line_flips=()):
         if not self.pending:
             self.before = self.model.snapshot()
         self.model.busy = False
-        result = self.model.command(word, axi_errors)
+        line_errors = [(self.model.record_beat(wave) + offset, len(bits)) for wave, offset, _, bits in line_flips]
+        result = self.model.command(word, axi_errors, line_errors)
         self.model.busy = True
         self.pending.append(result)
         self.last_result = result
 
         for channel, beat_address, response in axi_errors:
             self.op(OP_AXI_ERR, int(channel == "r"), (beat_address << 64) | response)
+        for (address, _), (_, _, lane, bits) in zip(line_errors, line_flips):
+            self._match_flip(result, address, lane, bits)
 
         writes = [(address, beat) for address, beat in sorted(result.writes.items())]
         if writes:
@@ -274,7 +284,7 @@ class Program:
         reads = [(address, beat) for address, beat in sorted(result.reads.items())]
         forbidden = sorted(result.forbidden_reads)
         if reads or forbidden:
-            self._beats(reads, reads=True, forbidden=forbidden)
+            self._beats(reads, reads=True, bad=result.bad_reads, forbidden=forbidden)
         if result.frees:
             self.op(OP_EXP_FREES, 0, len(result.frees))
             self.words.extend(result.frees)
@@ -282,9 +292,25 @@ class Program:
             self._lines(result.lines)
 
         self.op(OP_CMD, int(measure), word)
-        self.words.append(result.end_event | (int(result.error) << 64))
+        self.words.append(result.end_event | (int(result.error) << 64) | (int(result.first_line_names_wave) << 65))
         return result
 
+    def _match_flip(self, result, address, lane, bits):
+        restore = result.opcode == OP_RESUME
+        beats = result.reads if restore else result.writes
+        if lane >= STAGING_WORDS:
+            raise ValueError("a named line takes its flips in a data lane")
+        word = beats[address].words()[lane]
+        staged = [beat for other, beat in beats.items() if other != address and not (restore and beat.kind == "header")]
+        if any(beat.words()[lane] == word for beat in staged):
+            raise ValueError(f"the word of lane {lane} at beat {address:#x} is not unique in the command")
+        mask = 0
+        for bit in bits:
+            mask ^= 1 << bit
+        code = (MACRO_LANE_RESTORE if restore else MACRO_LANE_SAVE) + lane
+        self.op(OP_MACRO_MATCH, 0, (code << 80) | mask)
+        self.words.append(word)
+
     def _beats(self, beats, reads, bad=(), forbidden=()):
         runs = []
         for address, beat in beats:
@@ -299,9 +325,13 @@ class Program:
                 forbidden_runs[-1][1] += 1
             else:
                 forbidden_runs.append([address, 1])
+        granule_start = {}
+        for address, beat in beats:
+            granule_start.setdefault((beat.kind, beat.wave, beat.space, beat.granule), address)
         self.op(OP_EXP_BEATS, int(reads), len(runs) + len(forbidden_runs))
         for address, beat, count in runs:
-            self.words.append(beat_run(address, beat, count, bad=address in bad))
+            position = address - granule_start[(beat.kind, beat.wave, beat.space, beat.granule)]
+            self.words.append(beat_run(address, beat, count, bad=address in bad, position=position))
             if beat.kind == "header" and not reads:
                 words = beat.header
                 self.words.append(words[0] | (words[1] << 64))
diff --git a/rtl/macros/fakeregfile_128x64.sv b/rtl/macros/fakeregfile_128x64.sv
index c46bfc3..d2005c1 100644
--- a/rtl/macros/fakeregfile_128x64.sv
+++ b/rtl/macros/fakeregfile_128x64.sv
@@ -33,20 +33,25 @@ module fakeregfile_128x64 (
 
 `ifdef PCE_TB_MACRO_HOOK
   // BENCH FLIPS
-  // A flip armed for this macro falls on the next word written, at the falling edge after the write.
+  // A flip armed for this macro falls on the next word written, or on the word that it names, at the falling
+  // edge after the write.
   int          hook_code;
   int unsigned hook_taken = 0;
   int unsigned hook_done = 0;
   logic [6:0]  hook_address;
   logic [63:0] hook_mask;
+  logic [63:0] hook_flip;
 
   initial hook_code = pce_tb_macro_pkg::macro_code($sformatf("%m"));
 
   always @(posedge wclk) begin
-    if (wen_in && pce_tb_macro_pkg::write_flip(hook_code) != '0) begin
-      hook_taken <= hook_taken + 1;
-      hook_address <= waddr_in;
-      hook_mask <= pce_tb_macro_pkg::flip_mask;
+    if (wen_in) begin
+      hook_flip = pce_tb_macro_pkg::write_flip(hook_code) | pce_tb_macro_pkg::match_flip(hook_code, wdata_in);
+      if (hook_flip != '0) begin
+        hook_taken <= hook_taken + 1;
+        hook_address <= waddr_in;
+        hook_mask <= hook_flip;
+      end
     end
   end
 
diff --git a/tb/pce_counter_tb.sv b/tb/pce_counter_tb.sv
new file mode 100644
index 0000000..d018c9b
--- /dev/null
+++ b/tb/pce_counter_tb.sv
@@ -0,0 +1,411 @@
+`timescale 1ns / 1ps
+
+module pce_counter_tb;
+
+  // CLOCK AND RESET
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  int unsigned cycle = 0;
+
+  localparam int unsigned CYCLE_LIMIT = 3_000_000;
+  localparam int SATURATED = 65535;
+  localparam int PAST_SATURATION = 1024;   // events beyond 65,535
+  localparam int CHECK_EVENTS = 4096;
+
+  // REGISTER MAP
+  localparam logic [11:0] REG_ECC_CORRECTED = 12'h014;
+  localparam logic [11:0] REG_ECC_UNCORRECTED = 12'h018;
+  localparam logic [11:0] REG_ERR_INJECT = 12'h01C;
+  localparam logic [11:0] REG_BASE_LO = 12'h008;
+  localparam logic [11:0] REG_BASE_HI = 12'h00C;
+  localparam logic [11:0] REG_PITCH = 12'h010;
+  localparam logic [11:0] REG_RELOC_RF = 12'h300;
+  localparam logic [11:0] REG_RELOC_SP = 12'h400;
+
+  // RECORD
+  // Wave 0 owns every granule of both spaces, so one resume stages 3,072 lines at one a cycle.
+  localparam logic [47:0] BASE = 48'h0000_0004_0000;
+  localparam logic [63:0] ALL_GRANULES = '1;
+  localparam logic [63:0] RESUME_WORD = {4'd2, 28'd0, 32'd1};
+  localparam logic [63:0] DONE_WORD = {4'd2, 4'd2, 24'd0, 32'd1};
+  localparam logic [63:0] RESTORE_ERROR_WORD = {4'd3, 4'd2, 4'd6, 7'd0, 5'd0, 8'd0, 32'd1};
+
+  // PORTS
+  logic          rf_rreq_valid;
+  logic [9:0]    rf_rreq_addr;
+  logic          rf_rdata_ready;
+  logic          rf_wreq_valid;
+  logic [9:0]    rf_wreq_addr;
+  logic [1023:0] rf_wreq_data;
+  logic          sp_rreq_valid;
+  logic [9:0]    sp_rreq_addr;
+  logic          sp_rdata_ready;
+  logic          sp_wreq_valid;
+  logic [9:0]    sp_wreq_addr;
+  logic [511:0]  sp_wreq_data;
+  logic [3:0]    axi_awid;
+  logic [47:0]   axi_awaddr;
+  logic [7:0]    axi_awlen;
+  logic [2:0]    axi_awsize;
+  logic [1:0]    axi_awburst;
+  logic          axi_awlock;
+  logic [3:0]    axi_awcache;
+  logic [2:0]    axi_awprot;
+  logic          axi_awvalid;
+  logic [511:0]  axi_wdata;
+  logic [63:0]   axi_wstrb;
+  logic          axi_wlast;
+  logic          axi_wvalid;
+  logic          axi_bready;
+  logic [3:0]    axi_arid;
+  logic [47:0]   axi_araddr;
+  logic [7:0]    axi_arlen;
+  logic [2:0]    axi_arsize;
+  logic [1:0]    axi_arburst;
+  logic          axi_arlock;
+  logic [3:0]    axi_arcache;
+  logic [2:0]    axi_arprot;
+  logic          axi_arvalid;
+  logic [511:0]  axi_rdata = '0;
+  logic          axi_rlast = 1'b0;
+  logic          axi_rvalid = 1'b0;
+  logic          axi_rready;
+  logic          cmd_req_valid = 1'b0;
+  logic          cmd_req_ready;
+  logic [63:0]   cmd_req_data = '0;
+  logic          cmd_rsp_valid;
+  logic [63:0]   cmd_rsp_data;
+  logic          reg_req = 1'b0;
+  logic          reg_we = 1'b0;
+  logic [11:0]   reg_addr = '0;
+  logic [31:0]   reg_wdata = '0;
+  logic          reg_ack;
+  logic [31:0]   reg_rdata;
+  logic [15:0]   scan_out;
+
+  rockfish_pce dut (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .rf_rreq_valid  (rf_rreq_valid),
+    .rf_rreq_ready  (1'b1),
+    .rf_rreq_addr   (rf_rreq_addr),
+    .rf_rdata_valid (1'b0),
+    .rf_rdata_ready (rf_rdata_ready),
+    .rf_rdata_data  ('0),
+    .rf_wreq_valid  (rf_wreq_valid),
+    .rf_wreq_ready  (1'b1),
+    .rf_wreq_addr   (rf_wreq_addr),
+    .rf_wreq_data   (rf_wreq_data),
+    .sp_rreq_valid  (sp_rreq_valid),
+    .sp_rreq_ready  (1'b1),
+    .sp_rreq_addr   (sp_rreq_addr),
+    .sp_rdata_valid (1'b0),
+    .sp_rdata_ready (sp_rdata_ready),
+    .sp_rdata_data  ('0),
+    .sp_wreq_valid  (sp_wreq_valid),
+    .sp_wreq_ready  (1'b1),
+    .sp_wreq_addr   (sp_wreq_addr),
+    .sp_wreq_data   (sp_wreq_data),
+    .axi_awid       (axi_awid),
+    .axi_awaddr     (axi_awaddr),
+    .axi_awlen      (axi_awlen),
+    .axi_awsize     (axi_awsize),
+    .axi_awburst    (axi_awburst),
+    .axi_awlock     (axi_awlock),
+    .axi_awcache    (axi_awcache),
+    .axi_awprot     (axi_awprot),
+    .axi_awvalid    (axi_awvalid),
+    .axi_awready    (1'b1),
+    .axi_wdata      (axi_wdata),
+    .axi_wstrb      (axi_wstrb),
+    .axi_wlast      (axi_wlast),
+    .axi_wvalid     (axi_wvalid),
+    .axi_wready     (1'b1),
+    .axi_bid        (4'd0),
+    .axi_bresp      (2'd0),
+    .axi_bvalid     (1'b0),
+    .axi_bready     (axi_bready),
+    .axi_arid       (axi_arid),
+    .axi_araddr     (axi_araddr),
+    .axi_arlen      (axi_arlen),
+    .axi_arsize     (axi_arsize),
+    .axi_arburst    (axi_arburst),
+    .axi_arlock     (axi_arlock),
+    .axi_arcache    (axi_arcache),
+    .axi_arprot     (axi_arprot),
+    .axi_arvalid    (axi_arvalid),
+    .axi_arready    (1'b1),
+    .axi_rid        (4'd0),
+    .axi_rdata      (axi_rdata),
+    .axi_rresp      (2'd0),
+    .axi_rlast      (axi_rlast),
+    .axi_rvalid     (axi_rvalid),
+    .axi_rready     (axi_rready),
+    .cmd_req_valid  (cmd_req_valid),
+    .cmd_req_ready  (cmd_req_ready),
+    .cmd_req_data   (cmd_req_data),
+    .cmd_rsp_valid  (cmd_rsp_valid),
+    .cmd_rsp_ready  (1'b1),
+    .cmd_rsp_data   (cmd_rsp_data),
+    .reg_req        (reg_req),
+    .reg_we         (reg_we),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_ack        (reg_ack),
+    .reg_rdata      (reg_rdata),
+    .scan_en        (1'b0),
+    .scan_in        (16'd0),
+    .scan_out       (scan_out)
+  );
+
+  // FAILURE REPORTING
+  int errors = 0;
+
+  task automatic fail(input string text);
+    errors++;
+    $display("ERROR at cycle %0d: %0s", cycle, text);
+  endtask
+
+  task automatic finish_run();
+    $display("counters: %0d cycles, %0d errors", cycle, errors);
+    if (errors == 0) $display("COUNTERS PASS");
+    else $display("COUNTERS FAIL");
+    $finish;
+  endtask
+
+  // CLOCK
+  always #0.4685 clk = !clk;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    if (cycle >= CYCLE_LIMIT) begin
+      fail($sformatf("watchdog: the run did not end within %0d cycles", CYCLE_LIMIT));
+      finish_run();
+    end
+  end
+
+  // The block only restores, so it must never read rf or sp, or write on AXI.
+  always @(posedge clk) begin
+    if (rst_n && (rf_rreq_valid === 1'b1 || sp_rreq_valid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1)) begin
+      fail("a read request to rf or sp, or an AXI write, during restores");
+      finish_run();
+    end
+  end
+
+  // AXI READS
+  // Every read burst is answered in order, one beat a cycle, with the header on the record's first beat and the
+  // address repeated as data elsewhere.
+  logic [47:0] read_address [$];
+  int          read_length [$];
+  int          read_beat = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && axi_arvalid) begin
+      read_address.push_back(axi_araddr);
+      read_length.push_back(int'(axi_arlen) + 1);
+    end
+    if (rst_n && axi_rvalid && axi_rready) begin
+      read_beat++;
+      if (read_beat == read_length[0]) begin
+        void'(read_address.pop_front());
+        void'(read_length.pop_front());
+        read_beat = 0;
+      end
+    end
+  end
+
+  always @(negedge clk) begin
+    axi_rvalid = rst_n && read_address.size() != 0;
+    if (axi_rvalid) begin
+      logic [47:0] beat_address;
+      beat_address = read_address[0] + 48'(64 * read_beat);
+      axi_rlast = read_beat == read_length[0] - 1;
+      if (beat_address == BASE) axi_rdata = {64'd0, 64'd0, ALL_GRANULES, ALL_GRANULES, 256'd0};
+      else axi_rdata = {8{16'd0, beat_address}};
+    end
+  end
+
+  // REGISTER PORT
+  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                            output logic [31:0] rdata);
+    int unsigned start;
+    @(negedge clk);
+    reg_req = 1'b1;
+    reg_we = write;
+    reg_addr = address;
+    reg_wdata = data;
+    @(negedge clk);
+    reg_req = 1'b0;
+    start = cycle;
+    while (reg_ack !== 1'b1) begin
+      @(negedge clk);
+      if (cycle > start + 3000) begin
+        fail($sformatf("no reg_ack for the access to %h", address));
+        finish_run();
+      end
+    end
+    rdata = reg_rdata;
+  endtask
+
+  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] ignored;
+    reg_access(1'b1, address, data, ignored);
+  endtask
+
+  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
+    reg_access(1'b0, address, 32'd0, value);
+  endtask
+
+  // COMMANDS
+  // While resumes run, a new one is offered as soon as the last has ended, with DONE or with cause 6.
+  bit resumes_on = 1'b0;
+  bit command_open = 1'b0;
+  int done_events = 0;
+  int error_events = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && cmd_rsp_valid) begin
+      if (cmd_rsp_data == DONE_WORD) done_events++;
+      else if (cmd_rsp_data == RESTORE_ERROR_WORD) error_events++;
+      else fail($sformatf("unexpected event %h", cmd_rsp_data));
+      command_open = 1'b0;
+    end
+  end
+
+  initial begin
+    forever begin
+      @(negedge clk);
+      if (resumes_on && !command_open && rst_n) begin
+        cmd_req_valid = 1'b1;
+        cmd_req_data = RESUME_WORD;
+        do @(posedge clk); while (cmd_req_ready !== 1'b1);
+        command_open = 1'b1;
+        @(negedge clk);
+        cmd_req_valid = 1'b0;
+      end
+    end
+  end
+
+  task automatic stop_resumes();
+    int unsigned start;
+    resumes_on = 1'b0;
+    start = cycle;
+    while (command_open || cmd_req_valid) begin
+      @(negedge clk);
+      if (cycle > start + 10000) begin
+        fail("the last resume did not end");
+        finish_run();
+      end
+    end
+  endtask
+
+  // INJECTION
+  // One ERR_INJECT write arms one restore line, so each taken injection is one counted event. Each is seen taken
+  // before the next is written, because a write that lands in the cycle in which the previous injection is taken
+  // leaves the register armed without any line taking it. The bits cover every lane and position.
+  int injections = 0;
+
+  task automatic arm(input bit double);
+    logic [31:0] value;
+    value = {1'b1, 1'b1, 3'd0, 3'(injections % 8), 1'b0, double, 6'((injections + 29) % 64), 10'd0,
+             6'(injections % 64)};
+    reg_write(REG_ERR_INJECT, value);
+    injections++;
+  endtask
+
+  task automatic wait_taken();
+    logic [31:0] value;
+    int unsigned start;
+    start = cycle;
+    do begin
+      reg_read(REG_ERR_INJECT, value);
+      if (cycle > start + 20000) begin
+        fail("an armed injection was never taken");
+        finish_run();
+      end
+    end while (value[31]);
+  endtask
+
+  // The counter's pipeline from the staging read is a few cycles long, so a read waits that out first.
+  task automatic settled_read(input logic [11:0] counter, output logic [31:0] value);
+    repeat (32) @(negedge clk);
+    reg_read(counter, value);
+  endtask
+
+  function automatic int saturated(input int events);
+    return events > SATURATED ? SATURATED : events;
+  endfunction
+
+  // COUNTER PHASES
+  // The count is read every CHECK_EVENTS events and at each event from 8 below 65,535 to 8 above it.
+  task automatic drive_counter(input string name, input logic [11:0] counter, input logic [11:0] other,
+                               input bit double);
+    logic [31:0] value;
+    logic [31:0] other_before;
+    int          events;
+    int unsigned start;
+
+    start = cycle;
+    reg_read(other, other_before);
+    reg_write(counter, 32'd0);
+    settled_read(counter, value);
+    if (value !== 32'd0) fail($sformatf("%0s reads %0d after its clearing write", name, value));
+
+    resumes_on = 1'b1;
+    events = 0;
+    while (events < SATURATED + PAST_SATURATION) begin
+      arm(double);
+      wait_taken();
+      events++;
+      if (events % CHECK_EVENTS == 0 || (events >= SATURATED - 8 && events <= SATURATED + 8)
+          || events == SATURATED + PAST_SATURATION) begin
+        settled_read(counter, value);
+        if (value !== 32'(saturated(events))) begin
+          fail($sformatf("%0s reads %0d after %0d events, expected %0d", name, value, events, saturated(events)));
+          stop_resumes();
+          return;
+        end
+        if (events == SATURATED || events == SATURATED + PAST_SATURATION) begin
+          $display("%0s: %0d after %0d events, cycle %0d", name, value, events, cycle);
+        end
+      end
+    end
+
+    // clearing write, then one event
+    reg_write(counter, 32'hFFFF_FFFF);
+    settled_read(counter, value);
+    if (value !== 32'd0) fail($sformatf("%0s reads %0d after its clearing write at saturation", name, value));
+    arm(double);
+    wait_taken();
+    settled_read(counter, value);
+    if (value !== 32'd1) fail($sformatf("%0s reads %0d after one event following its clearing write", name, value));
+    stop_resumes();
+    $display("%0s: cleared to 0 and counted 1 after it, %0d cycles", name, cycle - start);
+
+    reg_read(other, value);
+    if (value !== other_before) fail($sformatf("the other counter moved from %0d to %0d", other_before, value));
+  endtask
+
+  // RUN
+  initial begin
+    repeat (6) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (6) @(negedge clk);
+
+    reg_write(REG_BASE_LO, BASE[31:0]);
+    reg_write(REG_BASE_HI, 32'(BASE[47:32]));
+    reg_write(REG_PITCH, 32'd0);
+    for (int granule = 0; granule < 64; granule++) begin
+      reg_write(REG_RELOC_RF + 12'(4 * granule), 32'h0020_0000 | 32'(granule));
+      reg_write(REG_RELOC_SP + 12'(4 * granule), 32'h0020_0000 | 32'(granule));
+    end
+    reg_write(REG_ECC_CORRECTED, 32'd0);
+    reg_write(REG_ECC_UNCORRECTED, 32'd0);
+
+    drive_counter("ecc_corrected", REG_ECC_CORRECTED, REG_ECC_UNCORRECTED, 1'b0);
+    drive_counter("ecc_uncorrected", REG_ECC_UNCORRECTED, REG_ECC_CORRECTED, 1'b1);
+    $display("counters: %0d injections, %0d DONE and %0d ERROR events", injections, done_events, error_events);
+    finish_run();
+  end
+
+endmodule
diff --git a/tb/pce_tb_macro_pkg.sv b/tb/pce_tb_macro_pkg.sv
index b2ab938..4210e0e 100644
--- a/tb/pce_tb_macro_pkg.sv
+++ b/tb/pce_tb_macro_pkg.sv
@@ -24,6 +24,15 @@ package pce_tb_macro_pkg;
   logic [63:0] flip_mask = '0;
   int unsigned flips_taken = 0;
 
+  // FLIPS ON A GIVEN WORD
+  // These wait for their macro to be written with a given word, which ties each to one record beat wherever the
+  // engines place it. Several may be armed at once, and each is taken once.
+  localparam int MATCH_SLOTS = 4;
+  bit          match_armed [MATCH_SLOTS];
+  int          match_macro [MATCH_SLOTS];
+  logic [63:0] match_word [MATCH_SLOTS];
+  logic [63:0] match_mask [MATCH_SLOTS];
+
   // MODEL CHECKS
   int unsigned macros_found = 0;
   logic [31:0] macro_seen = '0;
@@ -67,6 +76,17 @@ package pce_tb_macro_pkg;
     return '0;
   endfunction
 
+  function automatic logic [63:0] match_flip(input int code, input logic [63:0] word);
+    for (int slot = 0; slot < MATCH_SLOTS; slot++) begin
+      if (match_armed[slot] && code != MACRO_NONE && match_macro[slot] == code && match_word[slot] === word) begin
+        match_armed[slot] = 1'b0;
+        flips_taken++;
+        return match_mask[slot];
+      end
+    end
+    return '0;
+  endfunction
+
   function automatic bit stored_flip(input int code);
     if (flip_armed && !flip_on_write && code != MACRO_NONE && flip_macro == code) begin
       flip_armed = 1'b0;
diff --git a/tb/rockfish_pce_tb.sv b/tb/rockfish_pce_tb.sv
index 76af41a..7aceb43 100644
--- a/tb/rockfish_pce_tb.sv
+++ b/tb/rockfish_pce_tb.sv
@@ -294,13 +294,14 @@ module rockfish_pce_tb;
   int checked_events = 0;
   int checked_registers = 0;
   int checked_splits = 0;
+  int checked_slots = 0;
 
   task automatic finish_run();
     if (finished) return;
     finished = 1'b1;
-    $display("%0s: checked %0d record beats, %0d restored lines, %0d events, %0d register reads, %0d split lines, %0d macro flips",
+    $display("%0s: checked %0d record beats, %0d restored lines, %0d events, %0d register reads, %0d split lines, %0d macro flips, %0d staging error slots",
              test_name, checked_beats, checked_lines, checked_events, checked_registers, checked_splits,
-             pce_tb_macro_pkg::flips_taken);
+             pce_tb_macro_pkg::flips_taken, checked_slots);
     if (total_errors() == 0) begin
       $display("%0s: %0d cycles, no errors", test_name, cycle);
       $display("BENCH PASS");
@@ -370,6 +371,23 @@ module rockfish_pce_tb;
     end
   endtask
 
+  task automatic macro_match(input int macro, input logic [63:0] mask, input logic [63:0] match);
+    int slot;
+    @(negedge clk);
+    slot = -1;
+    for (int index = 0; index < pce_tb_macro_pkg::MATCH_SLOTS; index++) begin
+      if (slot < 0 && !pce_tb_macro_pkg::match_armed[index]) slot = index;
+    end
+    if (slot < 0) begin
+      fail($sformatf("no free slot for the flip of word %h in macro %0d", match, macro));
+      return;
+    end
+    pce_tb_macro_pkg::match_macro[slot] = macro;
+    pce_tb_macro_pkg::match_word[slot] = match;
+    pce_tb_macro_pkg::match_mask[slot] = mask;
+    pce_tb_macro_pkg::match_armed[slot] = 1'b1;
+  endtask
+
   // WATCHDOG
   always @(posedge clk) begin
     if (cycle >= cycle_limit) begin
@@ -424,6 +442,7 @@ module rockfish_pce_tb;
     bit          error;
     int          command;
     bit          measure;
+    bit          first_line;
   } end_t;
 
   typedef struct {
@@ -466,6 +485,7 @@ module rockfish_pce_tb;
 
   bit          error_seen = 1'b0;
   int unsigned error_cycle = 0;
+  int          first_failing_wave [int];
   int          drain_write_beats = 0;
   int          drain_read_beats = 0;
   bit          write_split_pending = 1'b0;
@@ -503,6 +523,12 @@ module rockfish_pce_tb;
     end
   endfunction
 
+  // Each staging buffer is read in the order of its writes, so the first failing W beat of a save and the first
+  // failing R beat of a resume carry the first staging error that the block detected.
+  function automatic void note_failing_line(input beat_t entry);
+    if (!first_failing_wave.exists(entry.command)) first_failing_wave[entry.command] = int'(entry.wave);
+  endfunction
+
   function automatic logic [511:0] expected_beat(input beat_t entry);
     case (entry.kind)
       2'd0: return {entry.header, 256'd0};
@@ -739,6 +765,7 @@ module rockfish_pce_tb;
       if (line_exp[index].command == command) line_exp[index].valid = 1'b0;
     end
     if (expected.error) error_seen = 1'b0;
+    first_failing_wave.delete(command);
   endtask
 
   task automatic idle_checks(input logic [63:0] event_word);
@@ -754,6 +781,12 @@ module rockfish_pce_tb;
     end
   endtask
 
+  localparam logic [63:0] WAVE_FIELD = 64'h0000_1F00_0000_0000;
+
+  function automatic bit staging_error(input logic [63:0] event_word);
+    return event_word[63:60] == 4'd3 && (event_word[55:52] == 4'd5 || event_word[55:52] == 4'd6);
+  endfunction
+
   task automatic handle_event(input logic [63:0] event_word);
     logic [3:0] kind;
     kind = event_word[63:60];
@@ -794,9 +827,21 @@ module rockfish_pce_tb;
       end else begin
         expected = end_queue.pop_front();
         commands_ended++;
+
+        // Where lines of two waves fail, the model leaves the wave to the order in which they were staged.
+        if (expected.first_line) begin
+          if (!first_failing_wave.exists(expected.command)) fail($sformatf("ERROR event %h, but no failing line was seen", event_word));
+          else expected.event_word[44:40] = 5'(first_failing_wave[expected.command]);
+        end
         if (event_word != expected.event_word) begin
-          fail($sformatf("end event %h, expected %h", event_word, expected.event_word));
+          if (staging_error(expected.event_word) && (event_word & ~WAVE_FIELD) == (expected.event_word & ~WAVE_FIELD)) begin
+            fail($sformatf("ERROR event %h of cause %0d names wave %0d, the failing line's wave is %0d", event_word,
+                           event_word[55:52], event_word[44:40], expected.event_word[44:40]));
+          end else begin
+            fail($sformatf("end event %h, expected %h", event_word, expected.event_word));
+          end
         end
+        if (staging_error(expected.event_word)) checked_slots++;
         if (expected.measure) begin
           int unsigned duration;
           duration = cycle - accept_cycle[expected.command];
@@ -856,6 +901,7 @@ module rockfish_pce_tb;
       fail($sformatf("beat at %h sent with partial strobes %h", {address, 6'd0}, beat.strb));
     end
     if (beat.strb == '0) note_error(beat.arrival);
+    if (beat.strb == '0 && write_map[address].bad) note_failing_line(write_map[address]);
     if (write_map[address].done) fail($sformatf("record beat at %h written twice", {address, 6'd0}));
     if (beat.strb == '1 && beat.data !== expected_beat(write_map[address])) begin
       logic [511:0] expected;
@@ -1094,6 +1140,7 @@ module rockfish_pce_tb;
           if (read_map.exists(address)) begin
             read_map[address].arrived = 1'b1;
             read_map[address].arrival = cycle;
+            if (read_map[address].bad) note_failing_line(read_map[address]);
           end
           if (axi_rresp >= 2) note_error(cycle);
           burst.done++;
@@ -1198,6 +1245,7 @@ module rockfish_pce_tb;
     write_map.delete();
     read_map.delete();
     open_bursts.delete();
+    first_failing_wave.delete();
     cmd_pending.delete();
     for (int index = 0; index < 2048; index++) line_exp[index].valid = 1'b0;
     commands_issued = commands_accepted;
@@ -1221,6 +1269,7 @@ module rockfish_pce_tb;
       logic [127:0] word;
       beat_t entry;
       int beats;
+      int start;
       word = next_word();
       entry.kind = word[43:42];
       entry.bad = word[45];
@@ -1235,6 +1284,7 @@ module rockfish_pce_tb;
       entry.arrived = 1'b0;
       entry.arrival = 0;
       beats = int'(word[105:96]);
+      start = int'(word[111:107]);
       if (entry.kind == 2'd0 && !reads) begin
         logic [127:0] low;
         logic [127:0] high;
@@ -1242,22 +1292,28 @@ module rockfish_pce_tb;
         high = next_word();
         entry.header = {high, low};
       end
+      // a run that starts inside its granule adds to the granule's beats
       if (!reads && entry.kind != 2'd0 && entry.kind != 2'd3) begin
         int granule_index;
         granule_index = int'({entry.space, entry.granule});
-        granule_beats[granule_index] = beats;
-        granule_acked[granule_index] = 0;
-        granule_last_ack[granule_index] = 0;
+        if (start == 0) begin
+          granule_beats[granule_index] = 0;
+          granule_acked[granule_index] = 0;
+          granule_last_ack[granule_index] = 0;
+        end
+        granule_beats[granule_index] += beats;
       end
       for (int index = 0; index < beats; index++) begin
         beat_t beat;
+        int position;
         beat = entry;
-        beat.half = (entry.kind == 2'd1) ? index[0] : 1'b0;
-        beat.tag = word[83:64] + ((entry.kind == 2'd1) ? 20'(index / 2) : (entry.kind == 2'd2) ? 20'(index) : 20'd0);
+        position = start + index;
+        beat.half = (entry.kind == 2'd1) ? position[0] : 1'b0;
+        beat.tag = word[83:64] + ((entry.kind == 2'd1) ? 20'(position / 2 - start / 2) : (entry.kind == 2'd2) ? 20'(index) : 20'd0);
         if (reads) read_map[word[41:0] + 42'(index)] = beat;
         else write_map[word[41:0] + 42'(index)] = beat;
-        if (!reads && entry.kind == 2'd1) rf_read_allowed[{entry.granule, 4'(index / 2)}] = 1'b1;
-        if (!reads && entry.kind == 2'd2) sp_read_allowed[{entry.granule, 4'(index)}] = 1'b1;
+        if (!reads && entry.kind == 2'd1) rf_read_allowed[{entry.granule, 4'(position / 2)}] = 1'b1;
+        if (!reads && entry.kind == 2'd2) sp_read_allowed[{entry.granule, 4'(position)}] = 1'b1;
       end
     end
   endtask
@@ -1401,6 +1457,13 @@ module rockfish_pce_tb;
       fail($sformatf("no word was written into macro %0d after its flip was armed", pce_tb_macro_pkg::flip_macro));
       pce_tb_macro_pkg::flip_armed = 1'b0;
     end
+    for (int slot = 0; slot < pce_tb_macro_pkg::MATCH_SLOTS; slot++) begin
+      if (pce_tb_macro_pkg::match_armed[slot]) begin
+        fail($sformatf("word %h was never written into macro %0d", pce_tb_macro_pkg::match_word[slot],
+                       pce_tb_macro_pkg::match_macro[slot]));
+        pce_tb_macro_pkg::match_armed[slot] = 1'b0;
+      end
+    end
   endtask
 
   task automatic print_figures(input int save_limit, input int latency_limit);
@@ -1453,7 +1516,7 @@ module rockfish_pce_tb;
       $display("BENCH FAIL");
       $finish;
     end
-    path = {"tests/cases/vectors/", test_name, ".hex"};
+    path = {"build/eco/src/tests/cases/vectors/", test_name, ".hex"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
       $display("cannot open %0s", path);
@@ -1521,6 +1584,7 @@ module rockfish_pce_tb;
           expected.error = result[64];
           expected.command = commands_issued;
           expected.measure = flags[0];
+          expected.first_line = result[65];
           command_error[commands_issued] = result[64];
           command_measure[commands_issued] = flags[0];
           if (flags[0]) measured_bytes = 0;
@@ -1607,6 +1671,9 @@ module rockfish_pce_tb;
           if ((value & word[95:64]) !== word[63:32]) begin
             fail($sformatf("register %h still reads %h after %0d cycles, expected %h (mask %h)", word[107:96], value,
                            word[31:0], word[63:32], word[95:64]));
+          end else if (flags[0]) begin
+            $display("cycle %0d: register %h shows the error of command %0d", cycle, word[107:96], commands_issued);
+            note_error(cycle);
           end
         end
         OP_CONTENT: begin
@@ -1616,6 +1683,11 @@ module rockfish_pce_tb;
         end
         OP_PHASE: $display("cycle %0d: %0s", cycle, string'(word[111:0]));
         OP_MACRO_FLIP: macro_flip(int'(word[87:80]), word[70:64], word[63:0], flags[0]);
+        OP_MACRO_MATCH: begin
+          logic [127:0] match;
+          match = next_word();
+          macro_match(int'(word[87:80]), word[63:0], match[63:0]);
+        end
         default: begin
           fail($sformatf("unknown operation %h at word %0d of the vector file", op, pc - 1));
           finish_run();
diff --git a/tb/rockfish_pce_tb_pkg.sv b/tb/rockfish_pce_tb_pkg.sv
index 177f9ec..1cd8f62 100644
--- a/tb/rockfish_pce_tb_pkg.sv
+++ b/tb/rockfish_pce_tb_pkg.sv
@@ -34,6 +34,7 @@ package rockfish_pce_tb_pkg;
   localparam logic [7:0] OP_CONTENT = 8'h14;
   localparam logic [7:0] OP_REG_POLL = 8'h15;
   localparam logic [7:0] OP_MACRO_FLIP = 8'h16;
+  localparam logic [7:0] OP_MACRO_MATCH = 8'h17;
 
   // PARTNER SETTINGS
   localparam int KNOB_RF_RREQ_READY_PCT = 0;
