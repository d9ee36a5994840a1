// Line pointers, port scheduling and error handling of the save and restore staging buffers.
module pce_staging_ctrl (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         scan_en,

  // SEQUENCER
  input  logic         sv_valid,
  output logic         sv_ready,
  input  logic [1:0]   sv_src,
  input  logic [10:0]  sv_beat,
  input  logic [5:0]   sv_beats,
  output logic         sv_hdr_taken,
  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic         rs_space,
  input  logic [10:0]  rs_beat,
  input  logic [4:0]   rs_beats,
  input  logic [4:0]   rs_slot,
  output logic         stg_save_idle,
  output logic         stg_restore_idle,
  output logic         sv_ecc_fatal,
  output logic         rs_ecc_fatal,
  output logic [4:0]   rs_ecc_slot,

  // AXI MANAGER
  output logic         w_beat_valid,
  output logic         w_beat_bad,
  input  logic         w_credit,
  input  logic         rd_beat_valid,
  input  logic         rd_beat_header,

  // REGISTER FILE PORT
  output logic         rf_rreq_valid,
  input  logic         rf_rreq_ready,
  output logic [9:0]   rf_rreq_addr,
  input  logic         rf_rdata_valid,
  output logic         rf_rdata_ready,
  output logic         rf_wreq_valid,
  input  logic         rf_wreq_ready,
  output logic [9:0]   rf_wreq_addr,

  // SCRATCHPAD PORT
  output logic         sp_rreq_valid,
  input  logic         sp_rreq_ready,
  output logic [9:0]   sp_rreq_addr,
  input  logic         sp_rdata_valid,
  output logic         sp_rdata_ready,
  output logic         sp_wreq_valid,
  input  logic         sp_wreq_ready,
  output logic [9:0]   sp_wreq_addr,

  // LANES
  output logic         sv_wen,
  output logic [6:0]   sv_waddr,
  output logic [1:0]   sv_wsel,
  output logic         sv_ren,
  output logic [6:0]   sv_raddr,
  output logic         rf_rdata_take,
  output logic         sp_rdata_take,
  output logic         rs_wen,
  output logic [6:0]   rs_waddr,
  output logic         rs_ren,
  output logic [6:0]   rs_raddr,
  output logic         rs_advance,
  output logic [1:0]   rs_e5_kind,
  output logic [1:0]   rs_e6_kind,
  output logic [2:0]   flip_lane,
  output logic [5:0]   flip_first_bit,
  output logic         flip_second_enable,
  output logic [5:0]   flip_second_bit,
  output logic         sv_flip,
  output logic         rs_flip,
  input  logic [7:0]   sv_single,
  input  logic [7:0]   sv_double,
  input  logic [7:0]   rs_single,
  input  logic [7:0]   rs_double,

  // REGISTER PORT
  output logic [1:0]   ecc_corr_inc,    // bit 0 save, bit 1 restore
  output logic [1:0]   ecc_uncorr_inc,
  input  logic         inj_armed,
  input  logic         inj_buffer,      // 0 save, 1 restore
  input  logic [2:0]   inj_lane,
  input  logic [5:0]   inj_first_bit,
  input  logic         inj_second_enable,
  input  logic [5:0]   inj_second_bit,
  input  logic         inj_written,     // ERR_INJECT written at the last edge
  output logic         inj_taken
);

  localparam int PORT_RF = 0;
  localparam int PORT_SP = 1;

  localparam logic [1:0] SRC_HEADER = 2'd0;
  localparam logic [1:0] SRC_RF     = 2'd1;
  localparam logic [1:0] SRC_SP     = 2'd2;

  localparam logic [1:0] WSEL_RF_FIRST  = 2'd0;
  localparam logic [1:0] WSEL_RF_SECOND = 2'd1;
  localparam logic [1:0] WSEL_SP        = 2'd2;
  localparam logic [1:0] WSEL_HEADER    = 2'd3;

  localparam logic [1:0] KIND_NONE      = 2'd0;
  localparam logic [1:0] KIND_RF_FIRST  = 2'd1;
  localparam logic [1:0] KIND_RF_SECOND = 2'd2;
  localparam logic [1:0] KIND_SP        = 2'd3;

  localparam logic [7:0] LINES           = 8'd128;
  localparam logic [7:0] SAVE_RESERVE    = 8'd33;  // a 32-beat rf burst ending on a first half
  localparam logic [7:0] RESTORE_RESERVE = 8'd16;
  localparam logic [3:0] W_CREDITS       = 4'd8;
  localparam int         QUEUE_DEPTH     = 16;
  localparam int         DESCRIPTORS     = 16;

  logic rst;

  always_ff @(posedge clk) rst <= rst_in;

  // SAVE GRANT
  // A grant is registered before it is reserved, because its fields come from the east block.
  // The ready drops for the cycle after every grant, so the reservation is never stale.
  logic        sv_grant;
  logic        grant_valid;
  logic [1:0]  grant_src;
  logic [10:0] grant_beat;
  logic [5:0]  grant_beats;

  assign sv_grant = sv_valid && sv_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= sv_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (sv_grant) begin
      grant_src <= sv_src;
      grant_beat <= sv_beat;
      grant_beats <= sv_beats;
    end
  end

  // SAVE RESERVATION
  logic [7:0]  sv_alloc;                 // next line to reserve
  logic [7:0]  sv_read;                  // next line to read, oldest held
  logic [10:0] rf_line_first;
  logic [10:0] rf_line_last;
  logic [4:0]  rf_reads;
  logic [7:0]  sv_new_lines;
  logic [1:0]  burst_push;
  logic [9:0]  burst_push_source [2];
  logic [3:0]  burst_push_last [2];
  logic [1:0]  burst_room;
  logic        hdr_pending;
  logic [6:0]  hdr_line;

  // An rf burst that starts on a second half finds that line already read and staged by the
  // previous burst, and one that ends on a first half reads the whole line into one extra line.
  assign rf_line_first = 11'((12'(grant_beat) + 12'd1) >> 1);
  assign rf_line_last = 11'((12'(grant_beat) + 12'(grant_beats) - 12'd1) >> 1);
  assign rf_reads = (rf_line_last >= rf_line_first) ? 5'(rf_line_last - rf_line_first + 11'd1) : 5'd0;

  always_comb begin
    case (grant_src)
      SRC_RF:  sv_new_lines = {2'b00, rf_reads, 1'b0};
      SRC_SP:  sv_new_lines = {2'b00, grant_beats};
      default: sv_new_lines = 8'd1;
    endcase
  end

  assign burst_push[PORT_RF] = grant_valid && grant_src == SRC_RF && rf_reads != 5'd0;
  assign burst_push[PORT_SP] = grant_valid && grant_src == SRC_SP;
  assign burst_push_source[PORT_RF] = rf_line_first[9:0];
  assign burst_push_source[PORT_SP] = grant_beat[9:0];
  assign burst_push_last[PORT_RF] = 4'(rf_reads - 5'd1);
  assign burst_push_last[PORT_SP] = 4'(grant_beats - 6'd1);

  // READ PORTS
  // The raw request readys only select and enable registers here, since they arrive late.
  logic [1:0] rreq_ready;
  logic [1:0] rreq_valid;
  logic [9:0] rreq_addr [2];
  logic [1:0] rdata_ready;
  logic [1:0] rdata_valid_q;             // the port valid, registered as it arrives
  logic [1:0] queue_pop;
  logic [4:0] queue_count [2];
  logic [6:0] queue_head [2];            // oldest unwritten read after this cycle's pop

  assign rreq_ready = {sp_rreq_ready, rf_rreq_ready};
  assign rf_rreq_valid = rreq_valid[PORT_RF];
  assign sp_rreq_valid = rreq_valid[PORT_SP];
  assign rf_rreq_addr = rreq_addr[PORT_RF];
  assign sp_rreq_addr = rreq_addr[PORT_SP];
  assign rf_rdata_ready = rdata_ready[PORT_RF];
  assign sp_rdata_ready = rdata_ready[PORT_SP];

  always_ff @(posedge clk) rdata_valid_q <= {sp_rdata_valid, rf_rdata_valid};

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [1:0] burst_count;
    logic [1:0] burst_count_kept;
    logic       burst_write;
    logic       burst_read;
    logic [9:0] burst_source [2];
    logic [6:0] burst_line [2];
    logic [3:0] burst_last [2];
    logic [3:0] burst_done;              // reads of the oldest burst already loaded
    logic       burst_final;
    logic       burst_pop;
    logic       want;
    logic       load;
    logic [6:0] load_line;
    logic [6:0] rreq_line;
    logic       queue_push;
    logic [4:0] queue_count_kept;
    logic [3:0] queue_write;
    logic [3:0] queue_read;
    logic [6:0] queue_line [QUEUE_DEPTH];

    // At most 16 reads outstanding, counting the one in the port register.
    assign want = burst_count != 2'd0 && (queue_count[p] + 5'(rreq_valid[p])) < 5'(QUEUE_DEPTH);

    // Requests for rf lines leave a free cycle between them, because each line takes two write slots.
    if (p == PORT_RF) begin : g_paced
      assign load = want && !rreq_valid[p];
      assign load_line = burst_line[burst_read] + {2'b00, burst_done, 1'b0};
    end else begin : g_streamed
      assign load = want && (!rreq_valid[p] || rreq_ready[p]);
      assign load_line = burst_line[burst_read] + {3'b000, burst_done};
    end

    assign burst_final = burst_done == burst_last[burst_read];
    assign burst_pop = load && burst_final;
    assign burst_count_kept = burst_count + 2'(burst_push[p]);
    assign burst_room[p] = burst_count_kept != 2'd2;

    // BURST QUEUE
    always_ff @(posedge clk) begin
      if (rst) begin
        burst_count <= 2'd0;
        burst_write <= 1'b0;
        burst_read <= 1'b0;
        burst_done <= 4'd0;
      end else begin
        burst_count <= burst_pop ? burst_count_kept - 2'd1 : burst_count_kept;
        burst_write <= burst_write ^ burst_push[p];
        if (load) begin
          burst_read <= burst_read ^ burst_final;
          burst_done <= burst_final ? 4'd0 : burst_done + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (burst_push[p]) begin
        burst_source[burst_write] <= burst_push_source[p];
        burst_line[burst_write] <= sv_alloc[6:0];
        burst_last[burst_write] <= burst_push_last[p];
      end
    end

    // REQUEST PORT REGISTER
    always_ff @(posedge clk) begin
      if (rst) begin
        rreq_valid[p] <= 1'b0;
      end else if (load) begin
        rreq_valid[p] <= 1'b1;
      end else if (rreq_ready[p]) begin
        rreq_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        rreq_addr[p] <= burst_source[burst_read] + {6'd0, burst_done};
        rreq_line <= load_line;
      end
    end

    // OUTSTANDING READ QUEUE
    assign queue_push = rreq_valid[p] && rreq_ready[p];
    assign queue_count_kept = queue_count[p] - 5'(queue_pop[p]);

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[p] <= 5'd0;
        queue_write <= 4'd0;
        queue_read <= 4'd0;
      end else begin
        queue_count[p] <= queue_push ? queue_count_kept + 5'd1 : queue_count_kept;
        queue_read <= queue_read + 4'(queue_pop[p]);
        if (queue_push) begin
          queue_write <= queue_write + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push) begin
        queue_line[queue_write] <= rreq_line;
      end
    end

    assign queue_head[p] = queue_line[queue_read + 4'(queue_pop[p])];
  end

  // SAVE WRITE SCHEDULE
  // The save macros have one write port. A port ready is raised only when the write slot after
  // its capture is free. Among the sources with data coming the oldest line goes first, to keep
  // the save read from waiting on a line that a younger source holds up.
  logic       plan_valid;                // a write is planned for this cycle
  logic       hdr_next;                  // the header owns the next cycle's slot
  logic       rf_second;
  logic       rf_wants;
  logic       sp_wants;
  logic       hdr_wants;
  logic [6:0] rf_age;
  logic [6:0] sp_age;
  logic [6:0] hdr_age;
  logic       choose_rf;
  logic       choose_sp;
  logic       choose_hdr;
  logic       plan_valid_next;
  logic [1:0] plan_select_next;
  logic [6:0] plan_line_next;

  // WRITE ENABLE
  // A planned port slot writes only if the port valid was high in the ready cycle.
  always_comb begin
    case (sv_wsel)
      WSEL_RF_FIRST: sv_wen = plan_valid && rdata_valid_q[PORT_RF];
      WSEL_SP:       sv_wen = plan_valid && rdata_valid_q[PORT_SP];
      default:       sv_wen = plan_valid;
    endcase
  end

  assign queue_pop[PORT_RF] = sv_wen && sv_wsel == WSEL_RF_FIRST;
  assign queue_pop[PORT_SP] = sv_wen && sv_wsel == WSEL_SP;
  assign rf_second = queue_pop[PORT_RF];

  // SLOT CHOICE
  // An rf ready owns the next two slots and blocks every other choice in its cycle.
  assign rf_wants = queue_count[PORT_RF] > 5'(queue_pop[PORT_RF]) && !rdata_ready[PORT_RF];
  assign sp_wants = queue_count[PORT_SP] > 5'(queue_pop[PORT_SP]) + 5'(rdata_ready[PORT_SP])
                    && !rdata_ready[PORT_RF];
  assign hdr_wants = hdr_pending && !hdr_next && !(plan_valid && sv_wsel == WSEL_HEADER)
                     && !rdata_ready[PORT_RF];

  assign rf_age = queue_head[PORT_RF] - sv_read[6:0];
  assign sp_age = queue_head[PORT_SP] - sv_read[6:0];
  assign hdr_age = hdr_line - sv_read[6:0];

  assign choose_rf = rf_wants && (!sp_wants || rf_age < sp_age) && (!hdr_wants || rf_age < hdr_age);
  assign choose_sp = sp_wants && (!rf_wants || sp_age < rf_age) && (!hdr_wants || sp_age < hdr_age);
  assign choose_hdr = hdr_wants && (!rf_wants || hdr_age < rf_age) && (!sp_wants || hdr_age < sp_age);

  // NEXT SLOT
  always_comb begin
    plan_valid_next = 1'b1;
    plan_select_next = WSEL_SP;
    plan_line_next = queue_head[PORT_SP];
    if (rf_second) begin
      plan_select_next = WSEL_RF_SECOND;
      plan_line_next = sv_waddr + 7'd1;
    end else if (rdata_ready[PORT_RF]) begin
      plan_select_next = WSEL_RF_FIRST;
      plan_line_next = queue_head[PORT_RF];
    end else if (rdata_ready[PORT_SP]) begin
      plan_select_next = WSEL_SP;
    end else if (hdr_next) begin
      plan_select_next = WSEL_HEADER;
      plan_line_next = hdr_line;
    end else begin
      plan_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
      hdr_next <= 1'b0;
      rdata_ready <= 2'b00;
      rf_rdata_take <= 1'b0;
      sp_rdata_take <= 1'b0;
      sv_hdr_taken <= 1'b0;
    end else begin
      plan_valid <= plan_valid_next;
      hdr_next <= choose_hdr;
      rdata_ready <= {choose_sp, choose_rf};
      rf_rdata_take <= choose_rf;
      sp_rdata_take <= choose_sp;
      sv_hdr_taken <= plan_valid_next && plan_select_next == WSEL_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    sv_wsel <= plan_select_next;
    sv_waddr <= plan_line_next;
  end

  // HEADER
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_pending <= 1'b0;
    end else if (grant_valid && grant_src == SRC_HEADER) begin
      hdr_pending <= 1'b1;
    end else if (sv_hdr_taken) begin
      hdr_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid && grant_src == SRC_HEADER) begin
      hdr_line <= sv_alloc[6:0];
    end
  end

  // SAVE READ
  logic [127:0] sv_written;
  logic [3:0]   w_credits;
  logic [7:0]   sv_read_next;
  logic [7:0]   sv_alloc_next;
  logic [3:0]   w_credits_next;
  logic         sv_ren_next;
  logic         s0_valid;
  logic         s1_valid;
  logic         next_written;

  assign sv_raddr = sv_read[6:0];
  assign sv_read_next = sv_read + 8'(sv_ren);
  assign sv_alloc_next = sv_alloc + (grant_valid ? sv_new_lines : 8'd0);
  assign w_credits_next = w_credits - 4'(sv_ren) + 4'(w_credit);

  // The line for the next read, with a write of this cycle counted, since it lands first.
  assign next_written = sv_written[sv_read_next[6:0]] || (sv_wen && sv_waddr == sv_read_next[6:0]);
  assign sv_ren_next = next_written && w_credits_next != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sv_alloc <= 8'd0;
      sv_read <= 8'd0;
      sv_written <= '0;
      w_credits <= W_CREDITS;
      sv_ren <= 1'b0;
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      w_beat_valid <= 1'b0;
    end else begin
      sv_alloc <= sv_alloc_next;
      sv_read <= sv_read_next;
      w_credits <= w_credits_next;
      sv_ren <= sv_ren_next;
      s0_valid <= sv_ren;
      s1_valid <= s0_valid;
      w_beat_valid <= s1_valid;
      if (sv_wen) begin
        sv_written[sv_waddr] <= 1'b1;
      end
      if (sv_ren) begin
        sv_written[sv_raddr] <= 1'b0;
      end
    end
  end

  // SAVE READY
  logic [7:0] sv_free_next;

  assign sv_free_next = LINES - (sv_alloc_next - sv_read_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      sv_ready <= 1'b0;
    end else begin
      sv_ready <= !sv_grant && sv_free_next >= SAVE_RESERVE && burst_room == 2'b11;
    end
  end

  // RESTORE RESERVATION
  // The descriptor is stored at the grant and the lines are counted a cycle later, as on save.
  logic        rs_grant;
  logic        reserve_valid;
  logic [4:0]  reserve_beats;
  logic [4:0]  reserve_slot;
  logic [7:0]  rs_alloc;
  logic [7:0]  rs_write;
  logic [7:0]  rs_read;
  logic [7:0]  rs_release;
  logic [7:0]  rs_alloc_next;
  logic        rs_released;              // E4 captured a line at the last edge
  logic [4:0]  desc_write;
  logic [4:0]  desc_read;
  logic        desc_space [DESCRIPTORS];
  logic [10:0] desc_beat [DESCRIPTORS];
  logic [3:0]  desc_last [DESCRIPTORS];
  logic [4:0]  desc_slot [DESCRIPTORS];   // wave of the burst

  assign rs_grant = rs_valid && rs_ready;
  assign rs_alloc_next = rs_alloc + (reserve_valid ? {3'b000, reserve_beats} : 8'd0);

  always_ff @(posedge clk) begin
    if (rs_grant) begin
      reserve_beats <= rs_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_valid <= 1'b0;
      rs_alloc <= 8'd0;
      desc_write <= 5'd0;
    end else begin
      reserve_valid <= rs_grant;
      rs_alloc <= rs_alloc_next;
      if (rs_grant) begin
        desc_write <= desc_write + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rs_grant) begin
      desc_space[desc_write[3:0]] <= rs_space;
      desc_beat[desc_write[3:0]] <= rs_beat;
      desc_last[desc_write[3:0]] <= 4'(rs_beats - 5'd1);
    end
  end

  // The slot is registered every cycle and written a cycle after the rest of the descriptor, so that the
  // grant from the east block reaches no new enable. The walk reads it only once the burst's data is back.
  always_ff @(posedge clk) begin
    reserve_slot <= rs_slot;
  end

  always_ff @(posedge clk) begin
    if (reserve_valid) begin
      desc_slot[desc_write[3:0] - 4'd1] <= reserve_slot;
    end
  end

  // RESTORE READY
  logic [7:0] rs_free_next;
  logic [4:0] desc_count;

  // Counted from the release and descriptor pointer of the last cycle, which keeps the raw
  // write-port readys off this path at the cost of one cycle of lag.
  assign rs_free_next = LINES - (rs_alloc_next - rs_release);
  assign desc_count = desc_write - desc_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_ready <= 1'b0;
    end else begin
      rs_ready <= !rs_grant && rs_free_next >= RESTORE_RESERVE && desc_count != 5'(DESCRIPTORS);
    end
  end

  // RESTORE WRITE E1 E2
  // Header beats stay in the lane stations for the sequencer and take no line.
  always_ff @(posedge clk) begin
    if (rst) begin
      rs_wen <= 1'b0;
      rs_write <= 8'd0;
    end else begin
      rs_wen <= rd_beat_valid && !rd_beat_header;
      rs_write <= rs_write + 8'(rs_wen);
    end
  end

  assign rs_waddr = rs_write[6:0];

  // RESTORE STALL
  // The raw write-port readys hold E3 to E6 together. While they hold, the macro reads the line
  // of E3 again, because its output is undefined after an edge without a read. Here they reach
  // only the read address select and one clock gate, since they arrive late in the cycle.
  logic stage_clk;

  assign rs_advance = !(rf_wreq_valid && !rf_wreq_ready) && !(sp_wreq_valid && !sp_wreq_ready);

  pce_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (rs_advance || rst),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // RESTORE READ E3
  logic        rs_available;
  logic        e3_valid;
  logic [6:0]  e3_line;
  logic [1:0]  e3_kind;
  logic [9:0]  e3_addr;
  logic [4:0]  e3_slot;
  logic [3:0]  desc_offset;
  logic [10:0] walk_beat;
  logic        walk_final;
  logic [1:0]  walk_kind;
  logic [9:0]  walk_addr;

  assign rs_available = rs_read != rs_write;
  assign rs_ren = rs_advance ? rs_available : e3_valid;
  assign rs_raddr = rs_advance ? rs_read[6:0] : e3_line;

  // DESTINATION WALK
  assign walk_beat = desc_beat[desc_read[3:0]] + {7'd0, desc_offset};
  assign walk_final = desc_offset == desc_last[desc_read[3:0]];

  always_comb begin
    if (desc_space[desc_read[3:0]]) begin
      walk_kind = KIND_SP;
      walk_addr = walk_beat[9:0];
    end else begin
      walk_kind = walk_beat[0] ? KIND_RF_SECOND : KIND_RF_FIRST;
      walk_addr = walk_beat[10:1];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      rs_read <= 8'd0;
      e3_valid <= 1'b0;
      desc_read <= 5'd0;
      desc_offset <= 4'd0;
    end else begin
      e3_valid <= rs_available;
      if (rs_available) begin
        rs_read <= rs_read + 8'd1;
        desc_offset <= walk_final ? 4'd0 : desc_offset + 4'd1;
      end
      if (rs_available && walk_final) begin
        desc_read <= desc_read + 5'd1;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (rs_available) begin
      e3_line <= rs_read[6:0];
      e3_kind <= walk_kind;
      e3_addr <= walk_addr;
    end
  end

  // A line carries its wave to the check, because its descriptor can be taken again once E3 has moved past
  // it. The slot loads at every move of E3, without rs_available, to stay off the longest path of this unit.
  always_ff @(posedge stage_clk) begin
    e3_slot <= desc_slot[desc_read[3:0]];
  end

  // RESTORE E4 E5 E6
  // A line is released only after E4 has captured it. A held E3 still reads it, and a new burst
  // must not overwrite it.
  logic [1:0] e4_kind;
  logic [9:0] e4_addr;
  logic [1:0] e5_kind;
  logic [9:0] e5_addr;
  logic [4:0] e4_slot;
  logic [4:0] e5_slot;

  assign rs_e5_kind = e4_kind;
  assign rs_e6_kind = e5_kind;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      e4_kind <= KIND_NONE;
      e5_kind <= KIND_NONE;
    end else begin
      e4_kind <= e3_valid ? e3_kind : KIND_NONE;
      e5_kind <= e4_kind;
    end
  end

  always_ff @(posedge stage_clk) begin
    e4_slot <= e3_slot;
    e5_slot <= e4_slot;
  end

  always_ff @(posedge stage_clk) begin
    e4_addr <= e3_addr;
    e5_addr <= e4_addr;
    if (e5_kind == KIND_RF_SECOND) begin
      rf_wreq_addr <= e5_addr;
    end
    if (e5_kind == KIND_SP) begin
      sp_wreq_addr <= e5_addr;
    end
  end

  // WRITE PORT VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      rs_released <= 1'b0;
      rs_release <= 8'd0;
      rf_wreq_valid <= 1'b0;
      sp_wreq_valid <= 1'b0;
    end else begin
      rs_released <= rs_advance && e3_valid;
      rs_release <= rs_release + 8'(rs_released);
      rf_wreq_valid <= rs_advance ? e5_kind == KIND_RF_SECOND : rf_wreq_valid && !rf_wreq_ready;
      sp_wreq_valid <= rs_advance ? e5_kind == KIND_SP : sp_wreq_valid && !sp_wreq_ready;
    end
  end

  // ECC RESULTS
  // The restore flags are registered with the raw advance and counted a cycle later, which keeps
  // the write-port readys away from the counters.
  logic rs_checked;
  logic rs_single_q;
  logic rs_double_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_checked <= 1'b0;
    end else begin
      rs_checked <= rs_advance && e4_kind != KIND_NONE;
    end
  end

  always_ff @(posedge clk) begin
    rs_single_q <= rs_single != 8'd0;
    rs_double_q <= rs_double != 8'd0;
  end

  // The checked line is in E5 while its flags wait in rs_double_q, so its wave goes out with rs_ecc_fatal.
  always_ff @(posedge clk) begin
    rs_ecc_slot <= e5_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_beat_bad <= 1'b0;
      sv_ecc_fatal <= 1'b0;
      rs_ecc_fatal <= 1'b0;
      ecc_corr_inc <= 2'b00;
      ecc_uncorr_inc <= 2'b00;
    end else begin
      w_beat_bad <= s1_valid && sv_double != 8'd0;
      sv_ecc_fatal <= s1_valid && sv_double != 8'd0;
      rs_ecc_fatal <= rs_checked && rs_double_q;
      ecc_corr_inc <= {rs_checked && rs_single_q, s1_valid && sv_single != 8'd0};
      ecc_uncorr_inc <= {rs_checked && rs_double_q, s1_valid && sv_double != 8'd0};
    end
  end

  // ERROR INJECTION
  // After a flip is taken, the armed bit seen here stays high until the register port's clear comes back, and
  // no flip starts on it meanwhile, so one arming never flips two lines. A write seen in that time is a new
  // arming and may be taken at once.
  logic inj_armed_q;
  logic inj_buffer_q;
  logic inj_written_q;
  logic inj_waiting;
  logic restore_flip_next;

  // A restore flip reaches the lanes a cycle after its take. When ERR_INJECT was written at the edge before
  // the take, the mask of the value taken is held for that cycle.
  always_ff @(posedge clk) begin
    if (!(restore_flip_next && inj_written)) begin
      flip_lane <= inj_lane;
      flip_first_bit <= inj_first_bit;
      flip_second_enable <= inj_second_enable;
      flip_second_bit <= inj_second_bit;
    end
    inj_buffer_q <= inj_buffer;
  end

  assign sv_flip = sv_wen && inj_armed_q && !inj_buffer_q && (!inj_waiting || inj_written_q);
  assign restore_flip_next = rd_beat_valid && !rd_beat_header && inj_armed_q && inj_buffer_q
                             && (!inj_waiting || inj_written_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      inj_armed_q <= 1'b0;
      inj_written_q <= 1'b0;
      inj_waiting <= 1'b0;
      inj_taken <= 1'b0;
      rs_flip <= 1'b0;
    end else begin
      inj_armed_q <= inj_armed;
      inj_written_q <= inj_written;
      inj_waiting <= (inj_waiting && inj_armed_q && !inj_written_q) || sv_flip || restore_flip_next;
      inj_taken <= sv_flip || restore_flip_next;
      rs_flip <= restore_flip_next;
    end
  end

  // IDLE
  // Registered from the next save state, so a grant of the same cycle is never missed. The restore
  // flag looks at the current pipeline, which is conservative by a cycle and keeps the raw readys out.
  logic save_busy_next;
  logic restore_busy_next;

  assign save_busy_next = sv_grant || sv_alloc_next != sv_read_next || sv_ren || s0_valid || s1_valid;
  assign restore_busy_next = rs_grant || rs_alloc_next != rs_release || rs_released
                             || e4_kind != KIND_NONE || e5_kind != KIND_NONE
                             || rf_wreq_valid || sp_wreq_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stg_save_idle <= 1'b0;
      stg_restore_idle <= 1'b0;
    end else begin
      stg_save_idle <= !save_busy_next;
      stg_restore_idle <= !restore_busy_next;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(grant_valid && grant_src == SRC_HEADER && hdr_pending && !sv_hdr_taken));
      assert (!(sv_grant && sv_src == 2'd3));
      assert (!(rs_wen && rs_write == rs_alloc));
      assert (!(w_credit && w_credits == W_CREDITS));
      assert (!(rs_advance && rs_available && desc_count == 5'd0));
      assert (!(sv_wen && sv_written[sv_waddr]));
      assert (!(rs_wen && e3_valid && rs_waddr == e3_line));
      assert (!(burst_push[PORT_SP] && grant_beats > 6'd16));
    end
  end

endmodule
