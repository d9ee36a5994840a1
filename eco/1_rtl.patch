diff -ruN a/rtl/pce_axi_manager.sv b/rtl/pce_axi_manager.sv
--- a/rtl/pce_axi_manager.sv	2026-12-25 20:34:28.113111509 +0000
+++ b/rtl/pce_axi_manager.sv	2026-12-25 20:34:59.904706218 +0000
@@ -1,5 +1,7 @@
 // AXI4 manager port with its write and read queues and the W skid FIFO.
-module pce_axi_manager (
+module pce_axi_manager #(
+  parameter int NUM_WCE = 2
+) (
   input  logic         clk,
   input  logic         rst_in,
   input  logic         rst_n,           // the port itself, for the AXI valids
@@ -31,6 +33,10 @@
   input  logic [511:0] w_beat_data,
   output logic         w_credit,
 
+  // BAD SAVE BEATS TO THE SEQUENCER
+  output logic         w_bad_fill,
+  output logic [$clog2(NUM_WCE)-1:0] w_bad_wce,
+
   // RESTORE BEATS TO THE LANES, STAGING CONTROL AND SEQUENCER
   output logic         rd_beat_valid,
   output logic         rd_beat_last,
@@ -96,6 +102,7 @@
   localparam int LENGTH_PTR_BITS = $clog2(LENGTH_DEPTH);
   localparam int WFIFO_PTR_BITS = $clog2(WFIFO_DEPTH);
   localparam int TAG_PTR_BITS = $clog2(TAG_DEPTH);
+  localparam int WCE_BITS = $clog2(NUM_WCE);
 
   localparam logic [AW_PTR_BITS:0]     AW_FULL = (AW_PTR_BITS+1)'(AW_DEPTH);
   localparam logic [AR_PTR_BITS:0]     AR_FULL = (AR_PTR_BITS+1)'(AR_DEPTH);
@@ -198,6 +205,7 @@
   // W LENGTH QUEUE
   // Lengths are pushed when the sequencer hands over the AW, not at the fabric's AW handshake, to avoid W waiting on AW.
   logic [7:0]                 length_entry [LENGTH_DEPTH];
+  logic [WCE_BITS-1:0]        length_wce [LENGTH_DEPTH];  // engine, for a bad beat's wave
   logic [LENGTH_PTR_BITS-1:0] length_write_ptr;
   logic [LENGTH_PTR_BITS-1:0] length_read_ptr;
   logic                       length_pop;
@@ -224,6 +232,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (aw_push) begin
+      length_wce[length_write_ptr] <= aw_id[WCE_BITS-1:0];
+    end
+  end
+
   // W INPUT REGISTER (S3)
   logic         w_in_valid;
   logic         w_in_bad;
@@ -385,6 +399,20 @@
     end
   end
 
+  // BAD BEAT REPORT
+  // A beat with an uncorrectable word is reported with its burst's engine as it enters the output buffer.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      w_bad_fill <= 1'b0;
+    end else begin
+      w_bad_fill <= w_fill && wfifo_entry[wfifo_read_ptr[0]][512];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    w_bad_wce <= length_wce[length_read_ptr];
+  end
+
   // W PORT
   // axi_wvalid is also cleared by rst_n itself, one edge after it is sampled low, because the AXI4 rule asks
   // a manager to drive its valids low during reset and the internal reset arrives two edges later.
diff -ruN a/rtl/pce_sequencer.sv b/rtl/pce_sequencer.sv
--- a/rtl/pce_sequencer.sv	2026-12-25 20:34:28.113909505 +0000
+++ b/rtl/pce_sequencer.sv	2026-12-25 20:55:34.510098288 +0000
@@ -41,10 +41,12 @@
   output logic                     rs_space,
   output logic [10:0]              rs_beat,
   output logic [4:0]               rs_beats,
+  output logic [4:0]               rs_slot,
   input  logic                     stg_save_idle,
   input  logic                     stg_restore_idle,
   input  logic                     sv_ecc_fatal,
   input  logic                     rs_ecc_fatal,
+  input  logic [4:0]               rs_ecc_slot,
 
   // AXI MANAGER
   output logic                     aw_valid,
@@ -61,6 +63,8 @@
   input  logic                     b_valid,
   input  logic [3:0]               b_id,
   input  logic [1:0]               b_resp,
+  input  logic                     w_bad_fill,
+  input  logic [$clog2(NUM_WCE)-1:0] w_bad_wce,
   input  logic                     rd_beat_valid,
   input  logic                     rd_beat_last,
   input  logic                     rd_beat_header,
@@ -112,6 +116,7 @@
   localparam int AW_DEPTH = 3;
   localparam int AR_DEPTH = 3;
   localparam int READ_DEPTH = 16;
+  localparam int WCE_BITS = $clog2(NUM_WCE);
 
   localparam logic [1:0] KIND_HEADER = 2'd0;
 
@@ -375,6 +380,7 @@
   assign rs_space = grant_kind[1];
   assign rs_beat = grant_beat;
   assign rs_beats = grant_beats[4:0];
+  assign rs_slot = grant_slot;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -685,7 +691,6 @@
   assign wce_tbl_err = tbl_err;
 
   // ERRORS
-  // Causes 5 and 6 name wave slot 0, because a staging line carries no wave slot.
   logic       error_write;
   logic       error_read;
   logic       error_table;
@@ -728,7 +733,7 @@
       error_slot_now = '0;
     end else if (rs_ecc_fatal) begin
       error_cause_now = CAUSE_RESTORE_ECC;
-      error_slot_now = '0;
+      error_slot_now = rs_ecc_slot;
     end else if (error_table) begin
       error_cause_now = CAUSE_TABLE_ECC;
       error_slot_now = owner_slot;
@@ -748,6 +753,50 @@
     end
   end
 
+  // SAVE STAGING WAVE
+  // A save staging error is named when the AXI manager reports the bad beat entering the W output buffer,
+  // with the engine of its burst. That engine still holds the wave, because it ends a save wave only after
+  // the last write response, and no wave starts after an error. Beats keep their order on the way, so the
+  // first report after the error is the beat that raised it.
+  logic                bad_fill;
+  logic [WCE_BITS-1:0] bad_fill_wce;
+  logic                save_slot_pending;
+  logic                save_error_first;
+  logic [4:0]          bad_fill_slot;
+
+  assign save_error_first = state == SEQ_RUN && !error_flag && sv_ecc_fatal && !error_write && !error_read;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      bad_fill <= 1'b0;
+    end else begin
+      bad_fill <= w_bad_fill;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    bad_fill_wce <= w_bad_wce;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      save_slot_pending <= 1'b0;
+    end else if (save_error_first) begin
+      save_slot_pending <= 1'b1;
+    end else if (bad_fill) begin
+      save_slot_pending <= 1'b0;
+    end
+  end
+
+  always_comb begin
+    bad_fill_slot = '0;
+    for (int i = NUM_WCE - 1; i >= 0; i--) begin
+      if (bad_fill_wce == WCE_BITS'(i)) begin
+        bad_fill_slot = wce_slot[i];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (command_take) begin
       error_cause <= CAUSE_OPCODE;
@@ -755,6 +804,8 @@
     end else if (state == SEQ_RUN && error_any && !error_flag) begin
       error_cause <= error_cause_now;
       error_slot <= error_slot_now;
+    end else if (save_slot_pending && bad_fill) begin
+      error_slot <= bad_fill_slot;
     end
   end
 
@@ -845,5 +896,6 @@
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !(aw_push && !aw_pop) || (aw_entry_valid != '1));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ar_push && !ar_pop) || (ar_entry_valid != '1));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) (wce_start & ~wce_idle) == '0);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(end_now && save_slot_pending));
 
 endmodule
diff -ruN a/rtl/pce_staging_ctrl.sv b/rtl/pce_staging_ctrl.sv
--- a/rtl/pce_staging_ctrl.sv	2026-12-25 20:34:28.114053115 +0000
+++ b/rtl/pce_staging_ctrl.sv	2026-12-25 20:57:06.839482735 +0000
@@ -16,10 +16,12 @@
   input  logic         rs_space,
   input  logic [10:0]  rs_beat,
   input  logic [4:0]   rs_beats,
+  input  logic [4:0]   rs_slot,
   output logic         stg_save_idle,
   output logic         stg_restore_idle,
   output logic         sv_ecc_fatal,
   output logic         rs_ecc_fatal,
+  output logic [4:0]   rs_ecc_slot,
 
   // AXI MANAGER
   output logic         w_beat_valid,
@@ -479,6 +481,7 @@
   logic        rs_grant;
   logic        reserve_valid;
   logic [4:0]  reserve_beats;
+  logic [4:0]  reserve_slot;
   logic [7:0]  rs_alloc;
   logic [7:0]  rs_write;
   logic [7:0]  rs_read;
@@ -490,6 +493,7 @@
   logic        desc_space [DESCRIPTORS];
   logic [10:0] desc_beat [DESCRIPTORS];
   logic [3:0]  desc_last [DESCRIPTORS];
+  logic [4:0]  desc_slot [DESCRIPTORS];   // wave of the burst
 
   assign rs_grant = rs_valid && rs_ready;
   assign rs_alloc_next = rs_alloc + (reserve_valid ? {3'b000, reserve_beats} : 8'd0);
@@ -522,6 +526,18 @@
     end
   end
 
+  // The slot is registered every cycle and written a cycle after the rest of the descriptor, so that the
+  // grant from the east block reaches no new enable. The walk reads it only once the burst's data is back.
+  always_ff @(posedge clk) begin
+    reserve_slot <= rs_slot;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reserve_valid) begin
+      desc_slot[desc_write[3:0] - 4'd1] <= reserve_slot;
+    end
+  end
+
   // RESTORE READY
   logic [7:0] rs_free_next;
   logic [4:0] desc_count;
@@ -574,6 +590,7 @@
   logic [6:0]  e3_line;
   logic [1:0]  e3_kind;
   logic [9:0]  e3_addr;
+  logic [4:0]  e3_slot;
   logic [3:0]  desc_offset;
   logic [10:0] walk_beat;
   logic        walk_final;
@@ -624,6 +641,12 @@
     end
   end
 
+  // A line carries its wave to the check, because its descriptor can be taken again once E3 has moved past
+  // it. The slot loads at every move of E3, without rs_available, to stay off the longest path of this unit.
+  always_ff @(posedge stage_clk) begin
+    e3_slot <= desc_slot[desc_read[3:0]];
+  end
+
   // RESTORE E4 E5 E6
   // A line is released only after E4 has captured it. A held E3 still reads it, and a new burst
   // must not overwrite it.
@@ -631,6 +654,8 @@
   logic [9:0] e4_addr;
   logic [1:0] e5_kind;
   logic [9:0] e5_addr;
+  logic [4:0] e4_slot;
+  logic [4:0] e5_slot;
 
   assign rs_e5_kind = e4_kind;
   assign rs_e6_kind = e5_kind;
@@ -646,6 +671,11 @@
   end
 
   always_ff @(posedge stage_clk) begin
+    e4_slot <= e3_slot;
+    e5_slot <= e4_slot;
+  end
+
+  always_ff @(posedge stage_clk) begin
     e4_addr <= e3_addr;
     e5_addr <= e4_addr;
     if (e5_kind == KIND_RF_SECOND) begin
@@ -691,6 +721,11 @@
     rs_double_q <= rs_double != 8'd0;
   end
 
+  // The checked line is in E5 while its flags wait in rs_double_q, so its wave goes out with rs_ecc_fatal.
+  always_ff @(posedge clk) begin
+    rs_ecc_slot <= e5_slot;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       w_beat_bad <= 1'b0;
diff -ruN a/rtl/rockfish_pce.sv b/rtl/rockfish_pce.sv
--- a/rtl/rockfish_pce.sv	2026-12-25 20:34:28.114238994 +0000
+++ b/rtl/rockfish_pce.sv	2026-12-25 20:37:07.048225346 +0000
@@ -121,6 +121,8 @@
   logic         w_beat_bad;
   logic [511:0] w_beat_data;
   logic         w_credit;
+  logic         w_bad_fill;
+  logic [$clog2(NUM_WCE)-1:0] w_bad_wce;
   logic         rd_beat_valid;
   logic         rd_beat_last;
   logic         rd_beat_header;
@@ -142,10 +144,12 @@
   logic         rs_space;
   logic [10:0]  rs_beat;
   logic [4:0]   rs_beats;
+  logic [4:0]   rs_slot;
   logic         stg_save_idle;
   logic         stg_restore_idle;
   logic         sv_ecc_fatal;
   logic         rs_ecc_fatal;
+  logic [4:0]   rs_ecc_slot;
 
   // staging control broadcast to the lanes
   logic         sv_wen;
@@ -211,7 +215,9 @@
   logic [63:0]  evt_data;
 
   // AXI MANAGER
-  pce_axi_manager u_axi (
+  pce_axi_manager #(
+    .NUM_WCE (NUM_WCE)
+  ) u_axi (
     .clk            (clk),
     .rst_in         (rst_sync),
     .rst_n          (rst_n),
@@ -234,6 +240,8 @@
     .w_beat_bad     (w_beat_bad),
     .w_beat_data    (w_beat_data),
     .w_credit       (w_credit),
+    .w_bad_fill     (w_bad_fill),
+    .w_bad_wce      (w_bad_wce),
     .rd_beat_valid  (rd_beat_valid),
     .rd_beat_last   (rd_beat_last),
     .rd_beat_header (rd_beat_header),
@@ -371,10 +379,12 @@
     .rs_space          (rs_space),
     .rs_beat           (rs_beat),
     .rs_beats          (rs_beats),
+    .rs_slot           (rs_slot),
     .stg_save_idle     (stg_save_idle),
     .stg_restore_idle  (stg_restore_idle),
     .sv_ecc_fatal      (sv_ecc_fatal),
     .rs_ecc_fatal      (rs_ecc_fatal),
+    .rs_ecc_slot       (rs_ecc_slot),
     .w_beat_valid      (w_beat_valid),
     .w_beat_bad        (w_beat_bad),
     .w_credit          (w_credit),
@@ -551,10 +561,12 @@
     .rs_space           (rs_space),
     .rs_beat            (rs_beat),
     .rs_beats           (rs_beats),
+    .rs_slot            (rs_slot),
     .stg_save_idle      (stg_save_idle),
     .stg_restore_idle   (stg_restore_idle),
     .sv_ecc_fatal       (sv_ecc_fatal),
     .rs_ecc_fatal       (rs_ecc_fatal),
+    .rs_ecc_slot        (rs_ecc_slot),
     .aw_valid           (aw_valid),
     .aw_ready           (aw_ready),
     .aw_addr            (aw_addr),
@@ -569,6 +581,8 @@
     .b_valid            (b_valid),
     .b_id               (b_id),
     .b_resp             (b_resp),
+    .w_bad_fill         (w_bad_fill),
+    .w_bad_wce          (w_bad_wce),
     .rd_beat_valid      (rd_beat_valid),
     .rd_beat_last       (rd_beat_last),
     .rd_beat_header     (rd_beat_header),
