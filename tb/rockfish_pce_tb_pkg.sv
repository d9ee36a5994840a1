`timescale 1ns / 1ps

package rockfish_pce_tb_pkg;

  // BLOCK CONSTANTS
  localparam int NUM_WCE = 2;
  localparam logic [31:0] ID_VALUE = 32'h5043_4501;
  localparam int STAGING_LINES = 128;

  // VECTOR FILE
  localparam logic [31:0] FILE_MAGIC = 32'h5043_4554;
  localparam int PROGRAM_WORDS = 1 << 15;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DELAY = 8'h01;
  localparam logic [7:0] OP_KNOB = 8'h02;
  localparam logic [7:0] OP_RESET = 8'h03;
  localparam logic [7:0] OP_REG_WRITE = 8'h04;
  localparam logic [7:0] OP_REG_READ = 8'h05;
  localparam logic [7:0] OP_CMD = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_EXP_BEATS = 8'h08;
  localparam logic [7:0] OP_EXP_FREES = 8'h09;
  localparam logic [7:0] OP_EXP_LINES = 8'h0A;
  localparam logic [7:0] OP_FILL = 8'h0B;
  localparam logic [7:0] OP_CHECK_LINES = 8'h0C;
  localparam logic [7:0] OP_HOLD = 8'h0D;
  localparam logic [7:0] OP_AXI_ERR = 8'h0E;
  localparam logic [7:0] OP_CHECK_MAPS = 8'h0F;
  localparam logic [7:0] OP_REG_DOUBLE = 8'h10;
  localparam logic [7:0] OP_FIGURES = 8'h11;
  localparam logic [7:0] OP_RATE = 8'h12;
  localparam logic [7:0] OP_PHASE = 8'h13;
  localparam logic [7:0] OP_CONTENT = 8'h14;
  localparam logic [7:0] OP_REG_POLL = 8'h15;
  localparam logic [7:0] OP_MACRO_FLIP = 8'h16;
  localparam logic [7:0] OP_MACRO_MATCH = 8'h17;

  // PARTNER SETTINGS
  localparam int KNOB_RF_RREQ_READY_PCT = 0;
  localparam int KNOB_RF_WREQ_READY_PCT = 1;
  localparam int KNOB_RF_LATENCY_MIN = 2;
  localparam int KNOB_RF_LATENCY_MAX = 3;
  localparam int KNOB_RF_WREQ_DROP_PERIOD = 4;
  localparam int KNOB_SP_RREQ_READY_PCT = 5;
  localparam int KNOB_SP_WREQ_READY_PCT = 6;
  localparam int KNOB_SP_LATENCY_MIN = 7;
  localparam int KNOB_SP_LATENCY_MAX = 8;
  localparam int KNOB_SP_WREQ_DROP_PERIOD = 9;
  localparam int KNOB_AW_READY_PCT = 10;
  localparam int KNOB_W_READY_PCT = 11;
  localparam int KNOB_AR_READY_PCT = 12;
  localparam int KNOB_R_LATENCY_MIN = 13;
  localparam int KNOB_R_LATENCY_MAX = 14;
  localparam int KNOB_R_GAP_PCT = 15;
  localparam int KNOB_B_LATENCY_MIN = 16;
  localparam int KNOB_B_LATENCY_MAX = 17;
  localparam int KNOB_REORDER = 18;
  localparam int KNOB_EXOKAY_PCT = 19;
  localparam int KNOB_CMD_RSP_READY_PCT = 20;
  localparam int KNOB_CMD_GAP_PCT = 21;
  localparam int KNOB_QUEUE_CHECK = 22;

  typedef struct packed {
    logic [31:0] seed;
    logic [31:0] rreq_ready_pct;
    logic [31:0] wreq_ready_pct;
    logic [31:0] latency_min;
    logic [31:0] latency_max;
    logic [31:0] wreq_drop_period;
    logic [31:0] rreq_hold_id;
    logic [31:0] rreq_hold_after;
    logic [31:0] rreq_hold_cycles;
    logic [31:0] wreq_hold_id;
    logic [31:0] wreq_hold_after;
    logic [31:0] wreq_hold_cycles;
  } port_knobs_t;

  typedef struct packed {
    logic [31:0] seed;
    logic [31:0] aw_ready_pct;
    logic [31:0] w_ready_pct;
    logic [31:0] ar_ready_pct;
    logic [31:0] r_latency_min;
    logic [31:0] r_latency_max;
    logic [31:0] r_gap_pct;
    logic [31:0] b_latency_min;
    logic [31:0] b_latency_max;
    logic [31:0] reorder;
    logic [31:0] exokay_pct;
  } axi_knobs_t;

  // LINE CONTENTS
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [19:0] make_tag(input logic [7:0] epoch, input logic space, input logic [9:0] line);
    return {epoch, space, 1'b0, line};
  endfunction

  function automatic logic [63:0] content_word(input logic [19:0] tag, input int word);
    return mix64({40'd0, tag, word[3:0]});
  endfunction

  function automatic logic [1023:0] rf_line(input logic [19:0] tag);
    logic [1023:0] data;
    for (int word = 0; word < 16; word++) data[64*word +: 64] = content_word(tag, word);
    return data;
  endfunction

  function automatic logic [511:0] sp_line(input logic [19:0] tag);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) data[64*word +: 64] = content_word(tag, word);
    return data;
  endfunction

  function automatic logic [511:0] rf_half(input logic [19:0] tag, input logic half);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) data[64*word +: 64] = content_word(tag, 8 * half + word);
    return data;
  endfunction

  // Return a pattern of the address for memory that the block never wrote, so that a stray read shows.
  function automatic logic [511:0] unwritten_beat(input logic [41:0] beat);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) data[64*word +: 64] = mix64({beat, 3'(word), 19'h5A5A5} ^ 64'hFFFF_0000_0000_0000);
    return data;
  endfunction

  // RANDOM NUMBERS
  function automatic logic [63:0] random_step(input logic [63:0] state);
    logic [63:0] next;
    next = (state == 0) ? 64'h2545_F491_4F6C_DD1D : state;
    next ^= next >> 12;
    next ^= next << 25;
    next ^= next >> 27;
    return next;
  endfunction

  function automatic int unsigned random_value(input logic [63:0] state);
    logic [63:0] product;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

endpackage
