// Command sequencer with wave assignment, burst and table arbitration, events and the error drain.
module pce_sequencer #(
  parameter int NUM_WCE = 2
) (
  input  logic                     clk,
  input  logic                     rst_in,

  // COMMANDS AND EVENTS
  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              cmd_data,  // bits 59:32 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     evt_valid,
  input  logic                     evt_ready,
  output logic [63:0]              evt_data,

  // REGISTER PORT
  input  logic [47:6]              cfg_base,
  input  logic [11:0]              cfg_pitch,
  output logic                     busy,
  output logic                     tbl_req,
  output logic                     tbl_we,
  output logic [2:0]               tbl_sel,
  output logic [5:0]               tbl_index,
  output logic [38:0]              tbl_wdata,
  input  logic                     tbl_ack,
  input  logic [38:0]              tbl_rdata,
  input  logic                     tbl_err,

  // STAGING CONTROL
  output logic                     sv_valid,
  input  logic                     sv_ready,
  output logic [1:0]               sv_src,
  output logic [10:0]              sv_beat,
  output logic [5:0]               sv_beats,
  output logic [255:0]             hdr_wdata,
  input  logic                     sv_hdr_taken,
  output logic                     rs_valid,
  input  logic                     rs_ready,
  output logic                     rs_space,
  output logic [10:0]              rs_beat,
  output logic [4:0]               rs_beats,
  output logic [4:0]               rs_slot,
  input  logic                     stg_save_idle,
  input  logic                     stg_restore_idle,
  input  logic                     sv_ecc_fatal,
  input  logic                     rs_ecc_fatal,
  input  logic [4:0]               rs_ecc_slot,

  // AXI MANAGER
  output logic                     aw_valid,
  input  logic                     aw_ready,
  output logic [47:0]              aw_addr,
  output logic [7:0]               aw_len,
  output logic [3:0]               aw_id,
  output logic [4:0]               aw_slot,
  output logic                     ar_valid,
  input  logic                     ar_ready,
  output logic [47:0]              ar_addr,
  output logic [7:0]               ar_len,
  output logic                     ar_header,
  output logic [2:0]               ar_wce,
  input  logic                     b_valid,
  input  logic [3:0]               b_id,
  input  logic [1:0]               b_resp,
  input  logic                     w_bad_fill,
  input  logic [4:0]               w_bad_slot,
  input  logic                     rd_beat_valid,
  input  logic                     rd_beat_last,
  input  logic                     rd_beat_header,
  input  logic [2:0]               rd_beat_wce,
  input  logic [1:0]               rd_beat_resp,
  input  logic [255:0]             hdr_rdata,

  // WAVE CONTEXT ENGINES
  output logic [NUM_WCE-1:0]       wce_start,
  output logic [4:0]               wce_start_slot,
  output logic                     wce_start_restore,
  output logic                     wce_clear,
  output logic [47:6]              wce_base,
  output logic [11:0]              wce_pitch,
  input  logic [NUM_WCE-1:0]       wce_idle,
  input  logic [NUM_WCE-1:0]       wce_drained,
  input  logic [NUM_WCE-1:0][4:0]  wce_slot,

  input  logic [NUM_WCE-1:0]       wce_burst_valid,
  input  logic [NUM_WCE-1:0]       wce_burst_write,
  input  logic [NUM_WCE-1:0][1:0]  wce_burst_kind,
  input  logic [NUM_WCE-1:0][47:6] wce_burst_addr,
  input  logic [NUM_WCE-1:0][5:0]  wce_burst_beats,
  input  logic [NUM_WCE-1:0][10:0] wce_burst_beat,
  input  logic [NUM_WCE-1:0]       wce_burst_lock,
  output logic [NUM_WCE-1:0]       wce_burst_grant,

  input  logic [NUM_WCE-1:0][63:0] wce_header_rf_mask,
  input  logic [NUM_WCE-1:0][63:0] wce_header_sp_mask,
  input  logic [NUM_WCE-1:0][38:0] wce_header_state,
  input  logic [NUM_WCE-1:0][38:0] wce_header_barrier,
  output logic [NUM_WCE-1:0]       wce_hdr_load,
  output logic [255:0]             wce_hdr_rdata,

  input  logic [NUM_WCE-1:0]       wce_tbl_valid,
  input  logic [NUM_WCE-1:0]       wce_tbl_free,
  input  logic [NUM_WCE-1:0]       wce_tbl_we,
  input  logic [NUM_WCE-1:0][2:0]  wce_tbl_sel,
  input  logic [NUM_WCE-1:0][5:0]  wce_tbl_index,
  input  logic [NUM_WCE-1:0][38:0] wce_tbl_wdata,
  input  logic [NUM_WCE-1:0][4:0]  wce_tbl_slot,
  output logic [NUM_WCE-1:0]       wce_tbl_grant,
  output logic [NUM_WCE-1:0]       wce_tbl_done,
  output logic [38:0]              wce_tbl_rdata,
  output logic                     wce_tbl_err,

  output logic [NUM_WCE-1:0]       wce_b_done,
  input  logic [NUM_WCE-1:0][4:0]  wce_b_slot,
  input  logic [NUM_WCE-1:0]       wce_fault
);

  localparam int AW_DEPTH = 3;
  localparam int AR_DEPTH = 3;
  localparam int READ_DEPTH = 16;

  localparam logic [1:0] KIND_HEADER = 2'd0;

  localparam logic [3:0] OP_PREEMPT = 4'd1;
  localparam logic [3:0] OP_RESUME = 4'd2;

  localparam logic [3:0] EVENT_FREE = 4'd1;
  localparam logic [3:0] EVENT_DONE = 4'd2;
  localparam logic [3:0] EVENT_ERROR = 4'd3;

  localparam logic [3:0] CAUSE_SAVE_ECC = 4'd5;
  localparam logic [3:0] CAUSE_RESTORE_ECC = 4'd6;
  localparam logic [3:0] CAUSE_RELOCATION = 4'd7;
  localparam logic [3:0] CAUSE_OPCODE = 4'd8;
  localparam logic [3:0] CAUSE_TABLE_ECC = 4'd9;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_RUN,
    SEQ_FINAL,
    SEQ_LAST
  } seq_state_t;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Round robin pick
  function automatic logic [2:0] next_in_turn(input logic [NUM_WCE-1:0] request, input logic [2:0] last);
    logic found;
    found = 1'b0;
    next_in_turn = '0;
    for (int i = 0; i < NUM_WCE; i++) begin
      if (!found && request[i] && (3'(i) > last)) begin
        next_in_turn = 3'(i);
        found = 1'b1;
      end
    end
    for (int i = 0; i < NUM_WCE; i++) begin
      if (!found && request[i]) begin
        next_in_turn = 3'(i);
        found = 1'b1;
      end
    end
  endfunction

  function automatic logic [NUM_WCE-1:0] one_hot(input logic [2:0] index);
    one_hot = '0;
    for (int i = 0; i < NUM_WCE; i++) begin
      one_hot[i] = (index == 3'(i));
    end
  endfunction

  seq_state_t state;
  logic       error_flag;
  logic [3:0] error_cause;
  logic [4:0] error_slot;

  // COMMAND
  logic [3:0]  command_opcode;
  logic [31:0] command_mask;
  logic        command_take;
  logic        opcode_known;
  logic        config_load;

  assign cmd_ready = (state == SEQ_IDLE) && !rst;
  assign command_take = cmd_valid && cmd_ready;
  assign opcode_known = (cmd_data[63:60] == OP_PREEMPT) || (cmd_data[63:60] == OP_RESUME);

  always_ff @(posedge clk) begin
    if (command_take) begin
      command_opcode <= cmd_data[63:60];
      command_mask <= cmd_data[31:0];
      wce_start_restore <= (cmd_data[63:60] == OP_RESUME);
    end
  end

  // The configuration is taken one cycle after the command, when busy already blocks register writes.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_load <= 1'b0;
    end else begin
      config_load <= command_take && opcode_known;
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      wce_base <= cfg_base;
      wce_pitch <= cfg_pitch;
    end
  end

  // WAVE ASSIGNMENT
  logic [31:0]        waves_left;
  logic [NUM_WCE-1:0] wce_ready;
  logic               assign_wave;
  logic [4:0]         next_slot;
  logic [2:0]         next_wce;

  assign wce_ready = wce_idle & ~wce_start;
  assign assign_wave = (state == SEQ_RUN) && !error_flag && (waves_left != '0) && (wce_ready != '0);

  always_comb begin
    next_slot = '0;
    for (int y = 31; y >= 0; y--) begin
      if (waves_left[y]) begin
        next_slot = 5'(y);
      end
    end
    next_wce = '0;
    for (int i = NUM_WCE - 1; i >= 0; i--) begin
      if (wce_ready[i]) begin
        next_wce = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waves_left <= '0;
      wce_start <= '0;
    end else begin
      if (command_take && opcode_known) begin
        waves_left <= cmd_data[31:0];
      end else if (assign_wave) begin
        waves_left[next_slot] <= 1'b0;
      end
      wce_start <= assign_wave ? one_hot(next_wce) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (assign_wave) begin
      wce_start_slot <= next_slot;
    end
  end

  // BURST ARBITRATION
  // While a lock is held only the locked engine is served, even after an error, because the staging
  // control has already taken the first half of its register-file line for that engine's next burst.
  logic [1:0]         aw_reserved;
  logic [1:0]         ar_reserved;
  logic [4:0]         reads_in_flight;
  logic [6:0]         writes_in_flight;
  logic               header_pending;
  logic               lock_active;
  logic [2:0]         lock_wce;
  logic [2:0]         burst_last_wce;
  logic               write_room;
  logic               read_room;
  logic [NUM_WCE-1:0] burst_eligible;
  logic [2:0]         burst_pick;
  logic [NUM_WCE-1:0] burst_pick_hot;

  assign write_room = (aw_reserved < 2'(AW_DEPTH));
  assign read_room = (ar_reserved < 2'(AR_DEPTH)) && (reads_in_flight < 5'(READ_DEPTH));

  always_comb begin
    for (int i = 0; i < NUM_WCE; i++) begin
      burst_eligible[i] = wce_burst_valid[i] && (state == SEQ_RUN)
                          && (wce_burst_write[i] ? (write_room && !(header_pending && wce_burst_kind[i] == KIND_HEADER))
                                                 : read_room)
                          && (lock_active ? (lock_wce == 3'(i)) : !error_flag);
    end
  end

  assign burst_pick = next_in_turn(burst_eligible, burst_last_wce);
  assign burst_pick_hot = one_hot(burst_pick);

  logic         pick_write;
  logic [1:0]   pick_kind;
  logic [47:6]  pick_addr;
  logic [5:0]   pick_beats;
  logic [10:0]  pick_beat;
  logic         pick_lock;
  logic [4:0]   pick_slot;
  logic [63:0]  pick_rf_mask;
  logic [63:0]  pick_sp_mask;
  logic [38:0]  pick_state;
  logic [38:0]  pick_barrier;

  always_comb begin
    pick_write = 1'b0;
    pick_kind = '0;
    pick_addr = '0;
    pick_beats = '0;
    pick_beat = '0;
    pick_lock = 1'b0;
    pick_slot = '0;
    pick_rf_mask = '0;
    pick_sp_mask = '0;
    pick_state = '0;
    pick_barrier = '0;
    for (int i = 0; i < NUM_WCE; i++) begin
      if (burst_pick_hot[i]) begin
        pick_write = wce_burst_write[i];
        pick_kind = wce_burst_kind[i];
        pick_addr = wce_burst_addr[i];
        pick_beats = wce_burst_beats[i];
        pick_beat = wce_burst_beat[i];
        pick_lock = wce_burst_lock[i];
        pick_slot = wce_slot[i];
        pick_rf_mask = wce_header_rf_mask[i];
        pick_sp_mask = wce_header_sp_mask[i];
        pick_state = wce_header_state[i];
        pick_barrier = wce_header_barrier[i];
      end
    end
  end

  // GRANT REGISTER
  logic        header_read_valid;
  logic        grant_taken;
  logic        grant_free;
  logic        grant_load;
  logic        grant_load_write;
  logic        grant_load_read;
  logic [1:0]  grant_kind;
  logic [47:6] grant_addr;
  logic [5:0]  grant_beats;
  logic [10:0] grant_beat;
  logic [2:0]  grant_wce;
  logic [4:0]  grant_slot;

  assign grant_taken = (sv_valid && sv_ready) || (rs_valid && rs_ready) || header_read_valid;
  assign grant_free = !(sv_valid || rs_valid || header_read_valid) || grant_taken;
  assign grant_load = grant_free && (burst_eligible != '0);
  assign grant_load_write = grant_load && pick_write;
  assign grant_load_read = grant_load && !pick_write;
  assign wce_burst_grant = grant_load ? burst_pick_hot : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sv_valid <= 1'b0;
      rs_valid <= 1'b0;
      header_read_valid <= 1'b0;
    end else if (grant_free) begin
      sv_valid <= grant_load_write;
      rs_valid <= grant_load_read && (pick_kind != KIND_HEADER);
      header_read_valid <= grant_load_read && (pick_kind == KIND_HEADER);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_load) begin
      grant_kind <= pick_kind;
      grant_addr <= pick_addr;
      grant_beats <= pick_beats;
      grant_beat <= pick_beat;
      grant_wce <= burst_pick;
      grant_slot <= pick_slot;
    end
  end

  assign sv_src = grant_kind;
  assign sv_beat = grant_beat;
  assign sv_beats = grant_beats;
  assign rs_space = grant_kind[1];
  assign rs_beat = grant_beat;
  assign rs_beats = grant_beats[4:0];
  assign rs_slot = grant_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_active <= 1'b0;
      lock_wce <= '0;
      burst_last_wce <= '0;
    end else if (state != SEQ_RUN) begin
      lock_active <= 1'b0;
    end else if (grant_load) begin
      lock_active <= pick_lock;
      lock_wce <= burst_pick;
      burst_last_wce <= burst_pick;
    end
  end

  // HEADER DATA
  logic [63:0] header_rf_mask;
  logic [63:0] header_sp_mask;
  logic [38:0] header_state;
  logic [38:0] header_barrier;
  logic        header_grant;

  assign header_grant = grant_load_write && (pick_kind == KIND_HEADER);

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b0;
    end else if (header_grant) begin
      header_pending <= 1'b1;
    end else if (sv_hdr_taken) begin
      header_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_grant) begin
      header_rf_mask <= pick_rf_mask;
      header_sp_mask <= pick_sp_mask;
      header_state <= pick_state;
      header_barrier <= pick_barrier;
    end
  end

  assign hdr_wdata = {25'b0, header_barrier, 25'b0, header_state, header_sp_mask, header_rf_mask};

  // AW QUEUE
  // A shift queue, so that the AW outputs come straight from the head register.
  logic [AW_DEPTH-1:0]       aw_entry_valid;
  logic [AW_DEPTH-1:0][54:0] aw_entry;  // wave slot, address, length, engine
  logic [AW_DEPTH-1:0][54:0] aw_entry_up;
  logic [AW_DEPTH-1:0]       aw_shift_valid;
  logic [AW_DEPTH-1:0]       aw_fill;
  logic                      aw_push;
  logic                      aw_pop;

  assign aw_push = sv_valid && sv_ready;
  assign aw_pop = aw_entry_valid[0] && aw_ready;
  assign aw_entry_up = aw_entry >> 55;
  assign aw_shift_valid = aw_pop ? (aw_entry_valid >> 1) : aw_entry_valid;
  assign aw_fill = {AW_DEPTH{aw_push}} & ~aw_shift_valid & {aw_shift_valid[AW_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_entry_valid <= '0;
      aw_reserved <= '0;
    end else begin
      aw_entry_valid <= aw_shift_valid | aw_fill;
      aw_reserved <= aw_reserved + {1'b0, grant_load_write} - {1'b0, aw_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < AW_DEPTH; k++) begin
      if (aw_fill[k]) begin
        aw_entry[k] <= {grant_slot, grant_addr, 5'(grant_beats - 6'd1), grant_wce};
      end else if (aw_pop) begin
        aw_entry[k] <= aw_entry_up[k];
      end
    end
  end

  assign aw_valid = aw_entry_valid[0];
  assign aw_addr = {aw_entry[0][49:8], 6'b0};
  assign aw_len = {3'b0, aw_entry[0][7:3]};
  assign aw_id = {1'b0, aw_entry[0][2:0]};
  assign aw_slot = aw_entry[0][54:50];

  // AR QUEUE
  logic [AR_DEPTH-1:0]       ar_entry_valid;
  logic [AR_DEPTH-1:0][49:0] ar_entry;  // address, length, header, engine
  logic [AR_DEPTH-1:0][49:0] ar_entry_up;
  logic [AR_DEPTH-1:0]       ar_shift_valid;
  logic [AR_DEPTH-1:0]       ar_fill;
  logic                      ar_push;
  logic                      ar_pop;

  assign ar_push = (rs_valid && rs_ready) || header_read_valid;
  assign ar_pop = ar_entry_valid[0] && ar_ready;
  assign ar_entry_up = ar_entry >> 50;
  assign ar_shift_valid = ar_pop ? (ar_entry_valid >> 1) : ar_entry_valid;
  assign ar_fill = {AR_DEPTH{ar_push}} & ~ar_shift_valid & {ar_shift_valid[AR_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_entry_valid <= '0;
      ar_reserved <= '0;
    end else begin
      ar_entry_valid <= ar_shift_valid | ar_fill;
      ar_reserved <= ar_reserved + {1'b0, grant_load_read} - {1'b0, ar_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < AR_DEPTH; k++) begin
      if (ar_fill[k]) begin
        ar_entry[k] <= {grant_addr, 4'(grant_beats - 6'd1), header_read_valid, grant_wce};
      end else if (ar_pop) begin
        ar_entry[k] <= ar_entry_up[k];
      end
    end
  end

  assign ar_valid = ar_entry_valid[0];
  assign ar_addr = {ar_entry[0][49:8], 6'b0};
  assign ar_len = {4'b0, ar_entry[0][7:4]};
  assign ar_header = ar_entry[0][3];
  assign ar_wce = ar_entry[0][2:0];

  // WRITE RESPONSES
  // b_valid already comes from a station register, so it is decoded here without another stage.
  always_comb begin
    for (int i = 0; i < NUM_WCE; i++) begin
      wce_b_done[i] = b_valid && (b_id == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_in_flight <= '0;
    end else begin
      writes_in_flight <= writes_in_flight + {6'b0, grant_load_write} - {6'b0, b_valid};
    end
  end

  // READ BEATS (E1)
  logic       beat_valid;
  logic       beat_last;
  logic       beat_header;
  logic [2:0] beat_wce;
  logic [1:0] beat_resp;
  logic       read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rd_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= rd_beat_last;
    beat_header <= rd_beat_header;
    beat_wce <= rd_beat_wce;
    beat_resp <= rd_beat_resp;
  end

  assign read_done = beat_valid && beat_last;

  // Header capture at E2
  always_comb begin
    for (int i = 0; i < NUM_WCE; i++) begin
      wce_hdr_load[i] = beat_valid && beat_header && !beat_resp[1] && (beat_wce == 3'(i));
    end
  end

  assign wce_hdr_rdata = hdr_rdata;

  // READ ORDER
  // Every read uses one ID, so data returns in AR order and this queue names the wave of each burst.
  logic [4:0] read_slot [READ_DEPTH];
  logic [3:0] read_slot_write_ptr;
  logic [3:0] read_slot_read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_write_ptr <= '0;
      read_slot_read_ptr <= '0;
      reads_in_flight <= '0;
    end else begin
      if (ar_push) begin
        read_slot_write_ptr <= read_slot_write_ptr + 4'd1;
      end
      if (read_done) begin
        read_slot_read_ptr <= read_slot_read_ptr + 4'd1;
      end
      reads_in_flight <= reads_in_flight + {4'b0, grant_load_read} - {4'b0, read_done};
    end
  end

  always_ff @(posedge clk) begin
    if (ar_push) begin
      read_slot[read_slot_write_ptr] <= grant_slot;
    end
  end

  // TABLE PORT
  // After an access other than a free, the next request waits one cycle past the acknowledge, so
  // that an engine's dependent read (the barrier after the wave state) is not overtaken.
  logic               tbl_busy;
  logic [2:0]         tbl_owner;
  logic               tbl_owner_free;
  logic               event_free;
  logic [NUM_WCE-1:0] tbl_eligible;
  logic               tbl_load;
  logic               free_load;
  logic [2:0]         tbl_pick;
  logic [NUM_WCE-1:0] tbl_pick_hot;
  logic               tbl_pick_free;
  logic               tbl_pick_we;
  logic [2:0]         tbl_pick_sel;
  logic [5:0]         tbl_pick_index;
  logic [38:0]        tbl_pick_wdata;
  logic [4:0]         tbl_pick_slot;

  assign event_free = !evt_valid || evt_ready;

  always_comb begin
    for (int i = 0; i < NUM_WCE; i++) begin
      tbl_eligible[i] = wce_tbl_valid[i] && (state == SEQ_RUN) && !error_flag
                        && (!wce_tbl_free[i] || event_free);
    end
  end

  // Oldest wave first
  always_comb begin
    tbl_pick_hot = tbl_eligible;
    for (int i = 0; i < NUM_WCE; i++) begin
      for (int j = 0; j < NUM_WCE; j++) begin
        if (j != i && tbl_eligible[j] && ((wce_tbl_slot[j] < wce_tbl_slot[i]) || (wce_tbl_slot[j] == wce_tbl_slot[i] && j < i))) begin
          tbl_pick_hot[i] = 1'b0;
        end
      end
    end
    tbl_pick = '0;
    for (int i = 0; i < NUM_WCE; i++) begin
      if (tbl_pick_hot[i]) begin
        tbl_pick = 3'(i);
      end
    end
  end
  assign tbl_load = (!tbl_busy || (tbl_ack && tbl_owner_free)) && (tbl_eligible != '0);
  assign wce_tbl_grant = tbl_load ? tbl_pick_hot : '0;

  always_comb begin
    tbl_pick_free = 1'b0;
    tbl_pick_we = 1'b0;
    tbl_pick_sel = '0;
    tbl_pick_index = '0;
    tbl_pick_wdata = '0;
    tbl_pick_slot = '0;
    for (int i = 0; i < NUM_WCE; i++) begin
      if (tbl_pick_hot[i]) begin
        tbl_pick_free = wce_tbl_free[i];
        tbl_pick_we = wce_tbl_we[i];
        tbl_pick_sel = wce_tbl_sel[i];
        tbl_pick_index = wce_tbl_index[i];
        tbl_pick_wdata = wce_tbl_wdata[i];
        tbl_pick_slot = wce_tbl_slot[i];
      end
    end
  end

  assign free_load = tbl_load && tbl_pick_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req <= 1'b0;
      tbl_busy <= 1'b0;
    end else begin
      tbl_req <= tbl_load;
      if (tbl_load) begin
        tbl_busy <= 1'b1;
      end else if (tbl_ack) begin
        tbl_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_load) begin
      tbl_owner <= tbl_pick;
      tbl_owner_free <= tbl_pick_free;
      tbl_we <= tbl_pick_we;
      tbl_sel <= tbl_pick_sel;
      tbl_index <= tbl_pick_index;
      tbl_wdata <= tbl_pick_wdata;
    end
  end

  // An engine does not wait for its frees, so their acknowledges are not passed on.
  always_comb begin
    for (int i = 0; i < NUM_WCE; i++) begin
      wce_tbl_done[i] = tbl_busy && tbl_ack && !tbl_owner_free && (tbl_owner == 3'(i));
    end
  end

  assign wce_tbl_rdata = tbl_rdata;
  assign wce_tbl_err = tbl_err;

  // ERRORS
  logic       error_write;
  logic       error_read;
  logic       error_table;
  logic       error_any;
  logic [3:0] error_cause_now;
  logic [4:0] error_slot_now;
  logic [4:0] b_slot;
  logic [4:0] owner_slot;
  logic [4:0] fault_slot;

  assign error_write = b_valid && b_resp[1];
  assign error_read = beat_valid && beat_resp[1];
  assign error_table = tbl_busy && tbl_ack && tbl_err;
  assign error_any = error_write || error_read || sv_ecc_fatal || rs_ecc_fatal || error_table || (wce_fault != '0);

  always_comb begin
    b_slot = '0;
    owner_slot = '0;
    fault_slot = '0;
    for (int i = NUM_WCE - 1; i >= 0; i--) begin
      if (b_id == 4'(i)) begin
        b_slot = wce_b_slot[i];
      end
      if (tbl_owner == 3'(i)) begin
        owner_slot = wce_slot[i];
      end
      if (wce_fault[i]) begin
        fault_slot = wce_slot[i];
      end
    end

    if (error_write) begin
      error_cause_now = b_resp[0] ? 4'd2 : 4'd1;
      error_slot_now = b_slot;
    end else if (error_read) begin
      error_cause_now = beat_resp[0] ? 4'd4 : 4'd3;
      error_slot_now = read_slot[read_slot_read_ptr];
    end else if (sv_ecc_fatal) begin
      error_cause_now = CAUSE_SAVE_ECC;
      error_slot_now = '0;
    end else if (rs_ecc_fatal) begin
      error_cause_now = CAUSE_RESTORE_ECC;
      error_slot_now = rs_ecc_slot;
    end else if (error_table) begin
      error_cause_now = CAUSE_TABLE_ECC;
      error_slot_now = owner_slot;
    end else begin
      error_cause_now = CAUSE_RELOCATION;
      error_slot_now = fault_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flag <= 1'b0;
    end else if (command_take) begin
      error_flag <= !opcode_known;
    end else if (state == SEQ_RUN && error_any) begin
      error_flag <= 1'b1;
    end
  end

  // SAVE STAGING WAVE
  // A save staging error is named when the AXI manager reports the bad beat entering the W output buffer,
  // with the wave slot of its burst, which the burst carried from its grant. Beats keep their order on the
  // way, so the first report after the error is the beat that raised it.
  logic       bad_fill;
  logic       save_slot_pending;
  logic       save_error_first;
  logic [4:0] bad_fill_slot;

  assign save_error_first = state == SEQ_RUN && !error_flag && sv_ecc_fatal && !error_write && !error_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_fill <= 1'b0;
    end else begin
      bad_fill <= w_bad_fill;
    end
  end

  always_ff @(posedge clk) begin
    bad_fill_slot <= w_bad_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      save_slot_pending <= 1'b0;
    end else if (save_error_first) begin
      save_slot_pending <= 1'b1;
    end else if (bad_fill) begin
      save_slot_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      error_cause <= CAUSE_OPCODE;
      error_slot <= '0;
    end else if (state == SEQ_RUN && error_any && !error_flag) begin
      error_cause <= error_cause_now;
      error_slot <= error_slot_now;
    end else if (save_slot_pending && bad_fill) begin
      error_slot <= bad_fill_slot;
    end
  end

  // COMMAND END
  // A map write that frees a granule need not be acknowledged before the end, since the register
  // port serves it ahead of any later access.
  logic quiet;
  logic finished;
  logic end_now;
  logic final_load;

  assign quiet = !(sv_valid || rs_valid || header_read_valid) && !lock_active
                 && !aw_entry_valid[0] && !ar_entry_valid[0]
                 && (writes_in_flight == '0) && (reads_in_flight == '0)
                 && !(tbl_busy && !tbl_owner_free) && !header_pending && !beat_valid
                 && stg_save_idle && stg_restore_idle;
  assign finished = (waves_left == '0) && (wce_start == '0) && (&wce_idle) && (&wce_drained);
  assign end_now = (state == SEQ_RUN) && quiet && (error_flag || finished);
  assign final_load = ((state == SEQ_FINAL) || end_now) && event_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      busy <= 1'b0;
      wce_clear <= 1'b0;
    end else begin
      wce_clear <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (command_take) begin
            state <= opcode_known ? SEQ_RUN : SEQ_FINAL;
            busy <= 1'b1;
          end
        end

        SEQ_RUN: begin
          if (end_now) begin
            state <= event_free ? SEQ_LAST : SEQ_FINAL;
            wce_clear <= 1'b1;
          end
        end

        SEQ_FINAL: begin
          if (event_free) begin
            state <= SEQ_LAST;
          end
        end

        SEQ_LAST: begin
          if (evt_valid && evt_ready) begin
            state <= SEQ_IDLE;
            busy <= 1'b0;
          end
        end

        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_valid <= 1'b0;
    end else if (free_load || final_load) begin
      evt_valid <= 1'b1;
    end else if (evt_ready) begin
      evt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (free_load) begin
      evt_data <= {EVENT_FREE, 3'b0, tbl_pick_sel[0], 2'b0, tbl_pick_index, 3'b0, tbl_pick_slot, 40'b0};
    end else if (final_load && error_flag) begin
      evt_data <= {EVENT_ERROR, command_opcode, error_cause, 7'b0, error_slot, 8'b0, command_mask};
    end else if (final_load) begin
      evt_data <= {EVENT_DONE, command_opcode, 24'b0, command_mask};
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !b_valid || (writes_in_flight != '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !read_done || (reads_in_flight != '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (wce_burst_grant & (wce_burst_grant - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(aw_push && !aw_pop) || (aw_entry_valid != '1));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ar_push && !ar_pop) || (ar_entry_valid != '1));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (wce_start & ~wce_idle) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(end_now && save_slot_pending));

endmodule
