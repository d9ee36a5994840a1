`timescale 1ns / 1ps

package pce_tb_macro_pkg;

  // MACRO CODES
  localparam int MACRO_NONE = 0;
  localparam int MACRO_RELOC_RF = 1;
  localparam int MACRO_RELOC_SP = 2;
  localparam int MACRO_WAVE_STATE = 3;
  localparam int MACRO_BARRIER_STATE = 4;
  localparam int MACRO_CHECK_SAVE = 5;
  localparam int MACRO_CHECK_RESTORE = 6;
  localparam int MACRO_LANE_SAVE = 8;      // plus the lane
  localparam int MACRO_LANE_RESTORE = 16;  // plus the lane
  localparam int MACRO_COUNT = 22;

  // FLIP REQUEST
  // The bench arms one request at a time. The macro model that it names takes it at a clock edge and clears
  // flip_armed: at once for a stored entry, or at its next write for a word being written.
  bit          flip_armed = 1'b0;
  bit          flip_on_write = 1'b0;
  int          flip_macro = MACRO_NONE;
  logic [6:0]  flip_address = '0;
  logic [63:0] flip_mask = '0;
  int unsigned flips_taken = 0;

  // FLIPS ON A GIVEN WORD
  // These wait for their macro to be written with a given word, which ties each to one record beat wherever the
  // engines place it. Several may be armed at once, and each is taken once.
  localparam int MATCH_SLOTS = 4;
  bit          match_armed [MATCH_SLOTS];
  int          match_macro [MATCH_SLOTS];
  logic [63:0] match_word [MATCH_SLOTS];
  logic [63:0] match_mask [MATCH_SLOTS];

  // MODEL CHECKS
  int unsigned macros_found = 0;
  logic [31:0] macro_seen = '0;
  int unsigned clock_faults = 0;

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A macro knows itself by its instance path, which the synthesized and routed netlists keep as one escaped
  // name (\u_reg.u_reloc_rf.u_macro and so on), so the same parts match in RTL and in gates.
  function automatic int macro_code(input string path);
    int code;
    code = MACRO_NONE;
    if (contains(path, "u_reg.u_reloc_rf.")) code = MACRO_RELOC_RF;
    if (contains(path, "u_reg.u_reloc_sp.")) code = MACRO_RELOC_SP;
    if (contains(path, "u_reg.u_wave_state.")) code = MACRO_WAVE_STATE;
    if (contains(path, "u_reg.u_barrier_state.")) code = MACRO_BARRIER_STATE;
    if (contains(path, "u_check.u_save_ram.")) code = MACRO_CHECK_SAVE;
    if (contains(path, "u_check.u_restore_ram.")) code = MACRO_CHECK_RESTORE;
    for (int lane = 0; lane < 8; lane++) begin
      if (contains(path, $sformatf("g_lane[%0d].u_lane.u_save_ram.", lane))) code = MACRO_LANE_SAVE + lane;
      if (contains(path, $sformatf("g_lane[%0d].u_lane.u_restore_ram.", lane))) code = MACRO_LANE_RESTORE + lane;
    end
    if (code != MACRO_NONE && !macro_seen[code]) begin
      macro_seen[code] = 1'b1;
      macros_found++;
    end
    return code;
  endfunction

  function automatic logic [63:0] write_flip(input int code);
    if (flip_armed && flip_on_write && code != MACRO_NONE && flip_macro == code) begin
      flip_armed = 1'b0;
      flips_taken++;
      return flip_mask;
    end
    return '0;
  endfunction

  function automatic logic [63:0] match_flip(input int code, input logic [63:0] word);
    for (int slot = 0; slot < MATCH_SLOTS; slot++) begin
      if (match_armed[slot] && code != MACRO_NONE && match_macro[slot] == code && match_word[slot] === word) begin
        match_armed[slot] = 1'b0;
        flips_taken++;
        return match_mask[slot];
      end
    end
    return '0;
  endfunction

  function automatic bit stored_flip(input int code);
    if (flip_armed && !flip_on_write && code != MACRO_NONE && flip_macro == code) begin
      flip_armed = 1'b0;
      flips_taken++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
