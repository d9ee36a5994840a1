// Wave context engine that saves or restores one wave at a time. A save wave ends when its last burst is
// granted: the engine then takes its next wave while the write responses and frees of the earlier one are still
// outstanding, and each entry of its free queue keeps the wave slot that it belongs to.
module pce_wce (
  input  logic         clk,
  input  logic         rst_in,

  // WAVE ASSIGNMENT
  input  logic         start,
  input  logic [4:0]   start_slot,
  input  logic         start_restore,
  input  logic         clear,
  input  logic [47:6]  base,
  input  logic [11:0]  pitch,
  output logic         idle,
  output logic         drained,
  output logic [4:0]   slot,

  // BURST REQUEST
  output logic         burst_valid,
  output logic         burst_write,
  output logic [1:0]   burst_kind,
  output logic [47:6]  burst_addr,
  output logic [5:0]   burst_beats,
  output logic [10:0]  burst_beat,
  output logic         burst_lock,
  input  logic         burst_grant,

  // HEADER
  output logic [63:0]  header_rf_mask,
  output logic [63:0]  header_sp_mask,
  output logic [38:0]  header_state,
  output logic [38:0]  header_barrier,
  input  logic         hdr_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] hdr_rdata,  // words 4 to 7, upper bits of words 6 and 7 unused
  /* verilator lint_on UNUSEDSIGNAL */

  // TABLE ACCESS
  output logic         tbl_valid,
  output logic         tbl_free,
  output logic         tbl_we,
  output logic [2:0]   tbl_sel,
  output logic [5:0]   tbl_index,
  output logic [38:0]  tbl_wdata,
  output logic [4:0]   tbl_slot,
  input  logic         tbl_grant,
  input  logic         tbl_done,
  input  logic [38:0]  tbl_rdata,
  input  logic         tbl_err,

  // WRITE RESPONSES AND FAULTS
  input  logic         b_done,
  output logic [4:0]   b_slot,
  output logic         fault,

  // OWNER MASKS
  output logic         owner_req,
  input  logic         owner_valid,
  input  logic [63:0]  owner_rf_mask,
  input  logic [63:0]  owner_sp_mask
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_RF = 2'd1;
  localparam logic [1:0] KIND_SP = 2'd2;

  localparam logic [2:0] SEL_RELOC_RF = 3'd2;
  localparam logic [2:0] SEL_RELOC_SP = 3'd3;
  localparam logic [2:0] SEL_WAVE = 3'd4;
  localparam logic [2:0] SEL_BARRIER = 3'd5;

  localparam int FREE_DEPTH = 4;

  typedef enum logic [3:0] {
    WCE_IDLE,
    WCE_PRODUCT,
    WCE_BASE,
    WCE_STATE_WAIT,
    WCE_BARRIER_WAIT,
    WCE_MASK_WAIT,
    WCE_SIZE,
    WCE_BURST,
    WCE_HEADER_WAIT,
    WCE_GRANULE,
    WCE_RELOC_WAIT,
    WCE_HALT
  } wce_state_t;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  wce_state_t state;
  logic       restore;
  logic       masks_ready;

  // Record cursor, split at the 4 KB page
  logic [16:0]  product;
  logic [47:12] cursor_page;
  logic [47:12] cursor_page_next;
  logic [5:0]   cursor_beat;

  // Granule being cut into bursts
  logic [1:0]  segment_kind;
  logic [5:0]  segment_left;
  logic [10:0] segment_beat;
  logic        burst_last;

  logic [63:0] rf_mask;
  logic [63:0] sp_mask;
  logic [38:0] wave_state;
  logic [38:0] barrier_state;
  logic        rf_found;
  logic [5:0]  rf_first;
  logic        sp_found;
  logic [5:0]  sp_first;
  logic        next_found;
  logic [5:0]  next_granule;
  logic        next_sp;
  logic        granule_sp;

  logic        main_valid;
  logic        main_we;
  logic [2:0]  main_sel;
  logic [5:0]  main_index;

  // Free queue in save order, across the end of a wave
  logic       free_header [FREE_DEPTH];
  logic [4:0] free_slot [FREE_DEPTH];
  logic       free_space [FREE_DEPTH];
  logic [5:0] free_granule [FREE_DEPTH];
  logic [1:0] free_count [FREE_DEPTH];
  logic [2:0] free_write_ptr;
  logic [2:0] free_ack_ptr;
  logic [2:0] free_read_ptr;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = '0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        lowest_of_eight = 3'(b);
      end
    end
  endfunction

  // Lowest set bit of 64 as a tree of 8-bit encoders, to keep the depth near 10 gates
  function automatic logic [5:0] lowest_set(input logic [63:0] mask);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int k = 0; k < 8; k++) begin
      group_any[k] = |mask[8*k +: 8];
      group_low[k] = lowest_of_eight(mask[8*k +: 8]);
    end
    group = lowest_of_eight(group_any);
    lowest_set = {group, group_low[group]};
  endfunction

  // STEP CONDITIONS
  logic       granted;
  logic [1:0] free_head;
  logic [1:0] free_ack;
  logic       free_full;
  logic       free_empty;
  logic       free_complete;
  logic       free_request;
  logic       push_header;
  logic       push_granule;
  logic       pop_free;
  logic       leave_granule;
  logic       load_burst;
  logic [1:0] granule_bursts;
  logic       issue_state_read;
  logic       issue_barrier_read;
  logic       issue_state_write;
  logic       issue_barrier_write;
  logic       issue_reloc_read;
  logic       reloc_ok;
  logic       reloc_bad;

  assign granted = burst_valid && burst_grant;

  assign free_head = free_read_ptr[1:0];
  assign free_ack = free_ack_ptr[1:0];
  assign free_full = (free_write_ptr[2] != free_read_ptr[2]) && (free_write_ptr[1:0] == free_read_ptr[1:0]);
  assign free_empty = (free_write_ptr == free_read_ptr);
  assign free_complete = (free_read_ptr != free_ack_ptr);

  // A free waits while the engine has a table access of its own to offer.
  assign free_request = !restore && free_complete && !free_header[free_head] && !main_valid;

  // Save set-up complete, with room in the free queue for the header
  assign push_header = !restore && masks_ready && !free_full
                       && ((state == WCE_STATE_WAIT && tbl_done && !tbl_err && !tbl_rdata[5])
                           || (state == WCE_BARRIER_WAIT && tbl_done && !tbl_err)
                           || state == WCE_MASK_WAIT);
  assign push_granule = (state == WCE_GRANULE) && next_found && !restore && !free_full;
  assign leave_granule = (state == WCE_GRANULE) && next_found && (restore || !free_full);
  assign load_burst = push_header || push_granule || (state == WCE_SIZE);
  assign pop_free = free_complete && (free_header[free_head] || (tbl_grant && !main_valid));

  // A register-file granule crosses a page when it starts past beat 32, a scratchpad granule past beat 48.
  assign granule_bursts = (next_sp ? (cursor_beat > 6'd48) : (cursor_beat > 6'd32)) ? 2'd2 : 2'd1;

  assign issue_state_read = (state == WCE_IDLE) && start && !start_restore;
  assign issue_barrier_read = (state == WCE_STATE_WAIT) && tbl_done && !tbl_err && !restore && tbl_rdata[5];
  assign issue_state_write = (state == WCE_HEADER_WAIT) && hdr_load;
  assign issue_barrier_write = (state == WCE_STATE_WAIT) && tbl_done && !tbl_err && restore && wave_state[5];
  assign issue_reloc_read = (state == WCE_GRANULE) && next_found && restore;

  assign reloc_ok = (state == WCE_RELOC_WAIT) && tbl_done && !tbl_err && tbl_rdata[21];
  assign reloc_bad = (state == WCE_RELOC_WAIT) && tbl_done && !tbl_err && !tbl_rdata[21];

  // SEGMENT IN USE
  logic [1:0]  segment_kind_now;
  logic [5:0]  segment_left_now;
  logic [10:0] segment_beat_now;

  always_comb begin
    if (push_header) begin
      segment_kind_now = KIND_HEADER;
      segment_left_now = 6'd1;
      segment_beat_now = '0;
    end else if (push_granule) begin
      segment_kind_now = next_sp ? KIND_SP : KIND_RF;
      segment_left_now = next_sp ? 6'd16 : 6'd32;
      segment_beat_now = next_sp ? {1'b0, next_granule, 4'b0} : {next_granule, 5'b0};
    end else begin
      segment_kind_now = segment_kind;
      segment_left_now = segment_left;
      segment_beat_now = segment_beat;
    end
  end

  // BURST SIZE
  logic [6:0] page_room;
  logic [6:0] burst_cap;
  logic [6:0] burst_size;
  logic [6:0] beat_sum;

  always_comb begin
    page_room = 7'd64 - {1'b0, cursor_beat};
    burst_cap = restore ? 7'd16 : 7'd32;
    burst_size = {1'b0, segment_left_now};
    if (page_room < burst_size) begin
      burst_size = page_room;
    end
    if (burst_cap < burst_size) begin
      burst_size = burst_cap;
    end
  end

  assign beat_sum = {1'b0, cursor_beat} + {1'b0, burst_beats};

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= WCE_IDLE;
      restore <= 1'b0;
      masks_ready <= 1'b0;
      owner_req <= 1'b0;
      burst_valid <= 1'b0;
      main_valid <= 1'b0;
      fault <= 1'b0;
      free_write_ptr <= '0;
      free_ack_ptr <= '0;
      free_read_ptr <= '0;
    end else begin
      fault <= reloc_bad;

      if (owner_valid) begin
        owner_req <= 1'b0;
        masks_ready <= 1'b1;
      end

      if (tbl_grant) begin
        main_valid <= 1'b0;
      end
      if (issue_state_read || issue_barrier_read || issue_state_write || issue_barrier_write || issue_reloc_read) begin
        main_valid <= 1'b1;
      end

      if (push_header || push_granule) begin
        free_write_ptr <= free_write_ptr + 3'd1;
      end
      if (b_done && free_count[free_ack] == 2'd1) begin
        free_ack_ptr <= free_ack_ptr + 3'd1;
      end
      if (pop_free) begin
        free_read_ptr <= free_read_ptr + 3'd1;
      end

      if (load_burst) begin
        burst_valid <= 1'b1;
      end
      if (granted) begin
        burst_valid <= 1'b0;
      end

      case (state)
        WCE_IDLE: begin
          if (start) begin
            state <= WCE_PRODUCT;
            restore <= start_restore;
            masks_ready <= 1'b0;
            owner_req <= !start_restore;
          end
        end

        WCE_PRODUCT: begin
          state <= WCE_BASE;
        end

        WCE_BASE: begin
          state <= restore ? WCE_SIZE : WCE_STATE_WAIT;
        end

        WCE_STATE_WAIT: begin
          if (tbl_done) begin
            if (tbl_err) begin
              state <= WCE_HALT;
            end else if (restore) begin
              state <= wave_state[5] ? WCE_BARRIER_WAIT : WCE_GRANULE;
            end else if (tbl_rdata[5]) begin
              state <= WCE_BARRIER_WAIT;
            end else begin
              state <= (masks_ready && !free_full) ? WCE_BURST : WCE_MASK_WAIT;
            end
          end
        end

        WCE_BARRIER_WAIT: begin
          if (tbl_done) begin
            if (tbl_err) begin
              state <= WCE_HALT;
            end else if (restore) begin
              state <= WCE_GRANULE;
            end else begin
              state <= (masks_ready && !free_full) ? WCE_BURST : WCE_MASK_WAIT;
            end
          end
        end

        WCE_MASK_WAIT: begin
          if (masks_ready && !free_full) begin
            state <= WCE_BURST;
          end
        end

        WCE_SIZE: begin
          state <= WCE_BURST;
        end

        WCE_BURST: begin
          if (granted) begin
            if (!burst_last) begin
              state <= WCE_SIZE;
            end else if (segment_kind == KIND_HEADER && restore) begin
              state <= WCE_HEADER_WAIT;
            end else begin
              state <= WCE_GRANULE;
            end
          end
        end

        WCE_HEADER_WAIT: begin
          if (hdr_load) begin
            state <= WCE_STATE_WAIT;
          end
        end

        WCE_GRANULE: begin
          if (!next_found) begin
            state <= WCE_IDLE;
          end else if (restore) begin
            state <= WCE_RELOC_WAIT;
          end else if (!free_full) begin
            state <= WCE_BURST;
          end
        end

        WCE_RELOC_WAIT: begin
          if (tbl_done) begin
            state <= reloc_ok ? WCE_SIZE : WCE_HALT;
          end
        end

        // Held until the sequencer has drained and sends clear
        WCE_HALT: begin
        end

        default: begin
          state <= WCE_IDLE;
        end
      endcase
    end
  end

  // WAVE AND RECORD BASE
  always_ff @(posedge clk) begin
    if (state == WCE_IDLE && start) begin
      slot <= start_slot;
    end
    if (state == WCE_PRODUCT) begin
      product <= {12'b0, slot} * {5'b0, pitch};
    end
  end

  // CURSOR AND SEGMENT
  always_ff @(posedge clk) begin
    if (state == WCE_BASE) begin
      {cursor_page, cursor_beat} <= base + {25'b0, product};
    end else if (granted) begin
      cursor_beat <= beat_sum[5:0];
      if (beat_sum[6]) begin
        cursor_page <= cursor_page_next;
      end
    end

    if (state == WCE_BASE && restore) begin
      segment_kind <= KIND_HEADER;
      segment_left <= 6'd1;
      segment_beat <= '0;
    end else if (push_header || push_granule) begin
      segment_kind <= segment_kind_now;
      segment_left <= segment_left_now;
      segment_beat <= segment_beat_now;
    end else if (reloc_ok) begin
      segment_kind <= granule_sp ? KIND_SP : KIND_RF;
      segment_left <= granule_sp ? 6'd16 : 6'd32;
      segment_beat <= granule_sp ? {1'b0, tbl_rdata[5:0], 4'b0} : {tbl_rdata[5:0], 5'b0};
    end else if (granted) begin
      segment_left <= segment_left - burst_beats;
      segment_beat <= segment_beat + {5'b0, burst_beats};
    end
  end

  // BURST REGISTERS
  // The cursor and segment registers change only at a grant, so while a burst is offered they
  // give its address, first beat and kind. The page increment is prepared here so that a grant
  // only selects it.
  always_ff @(posedge clk) begin
    if (load_burst) begin
      burst_beats <= burst_size[5:0];
      burst_lock <= (segment_kind_now == KIND_RF) && (segment_beat_now[0] != burst_size[0]);
      burst_last <= (burst_size[5:0] == segment_left_now);
      cursor_page_next <= cursor_page + 36'd1;
    end
  end

  assign burst_addr = {cursor_page, cursor_beat};
  assign burst_beat = segment_beat;
  assign burst_kind = segment_kind;
  assign burst_write = !restore;

  // MASKS, WAVE STATE AND BARRIER
  always_ff @(posedge clk) begin
    if (owner_valid) begin
      rf_mask <= owner_rf_mask;
      sp_mask <= owner_sp_mask;
    end else if (issue_state_write) begin
      rf_mask <= hdr_rdata[63:0];
      sp_mask <= hdr_rdata[127:64];
    end else if (leave_granule) begin
      if (next_sp) begin
        sp_mask[next_granule] <= 1'b0;
      end else begin
        rf_mask[next_granule] <= 1'b0;
      end
    end

    if (state == WCE_STATE_WAIT && tbl_done && !restore) begin
      wave_state <= tbl_rdata;
      barrier_state <= '0;
    end else if (state == WCE_BARRIER_WAIT && tbl_done && !restore) begin
      barrier_state <= tbl_rdata;
    end else if (issue_state_write) begin
      wave_state <= hdr_rdata[166:128];
      barrier_state <= hdr_rdata[230:192];
    end

    if (leave_granule) begin
      granule_sp <= next_sp;
    end
  end

  // NEXT GRANULE
  // The find-first runs every cycle on each mask. A granule's bit is cleared at least one cycle
  // before the engine is back in WCE_GRANULE, so the registered result is current when it is used.
  always_ff @(posedge clk) begin
    rf_found <= (rf_mask != '0);
    rf_first <= lowest_set(rf_mask);
    sp_found <= (sp_mask != '0);
    sp_first <= lowest_set(sp_mask);
  end

  assign next_found = rf_found || sp_found;
  assign next_sp = !rf_found;
  assign next_granule = rf_found ? rf_first : sp_first;

  assign header_rf_mask = rf_mask;
  assign header_sp_mask = sp_mask;
  assign header_state = wave_state;
  assign header_barrier = barrier_state;

  // TABLE REQUEST
  // Free requests come straight from the queue head, and the engine's own accesses from registers, which go
  // first. A free carries the wave slot of its queue entry, which may be a wave that the engine has left.
  always_ff @(posedge clk) begin
    if (issue_state_read) begin
      main_we <= 1'b0;
      main_sel <= SEL_WAVE;
      main_index <= {1'b0, start_slot};
    end else if (issue_barrier_read) begin
      main_we <= 1'b0;
      main_sel <= SEL_BARRIER;
      main_index <= {1'b0, tbl_rdata[4:0]};
    end else if (issue_state_write) begin
      main_we <= 1'b1;
      main_sel <= SEL_WAVE;
      main_index <= {1'b0, slot};
    end else if (issue_barrier_write) begin
      main_we <= 1'b1;
      main_sel <= SEL_BARRIER;
      main_index <= {1'b0, wave_state[4:0]};
    end else if (issue_reloc_read) begin
      main_we <= 1'b0;
      main_sel <= next_sp ? SEL_RELOC_SP : SEL_RELOC_RF;
      main_index <= next_granule;
    end
  end

  // A free writes the map entry with its allocated bit clear and the owner kept.
  assign tbl_valid = main_valid || free_request;
  assign tbl_free = !main_valid;
  assign tbl_we = main_valid ? main_we : 1'b1;
  assign tbl_sel = main_valid ? main_sel : {2'b0, free_space[free_head]};
  assign tbl_index = main_valid ? main_index : free_granule[free_head];
  assign tbl_wdata = !main_valid ? {34'b0, free_slot[free_head]} : (main_sel == SEL_BARRIER) ? barrier_state : wave_state;
  assign tbl_slot = main_valid ? slot : free_slot[free_head];

  // FREE QUEUE
  always_ff @(posedge clk) begin
    if (push_header) begin
      free_header[free_write_ptr[1:0]] <= 1'b1;
      free_slot[free_write_ptr[1:0]] <= slot;
      free_space[free_write_ptr[1:0]] <= 1'b0;
      free_granule[free_write_ptr[1:0]] <= '0;
      free_count[free_write_ptr[1:0]] <= 2'd1;
    end else if (push_granule) begin
      free_header[free_write_ptr[1:0]] <= 1'b0;
      free_slot[free_write_ptr[1:0]] <= slot;
      free_space[free_write_ptr[1:0]] <= next_sp;
      free_granule[free_write_ptr[1:0]] <= next_granule;
      free_count[free_write_ptr[1:0]] <= granule_bursts;
    end
    if (b_done) begin
      free_count[free_ack] <= free_count[free_ack] - 2'd1;
    end
  end

  // The next write response belongs to the oldest entry that still waits for one.
  assign b_slot = free_slot[free_ack];

  assign idle = (state == WCE_IDLE);
  assign drained = free_empty;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !b_done || (free_ack_ptr != free_write_ptr));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !burst_grant || burst_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push_header || push_granule) || !free_full);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !tbl_done || (state != WCE_PRODUCT && state != WCE_BASE));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(main_valid && free_request));

endmodule
