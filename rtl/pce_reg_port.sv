// Register port, register map, granule maps and the relocation and state tables.
module pce_reg_port (
  input  logic         clk,
  input  logic         rst_in,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SEQUENCER
  input  logic         busy,
  input  logic         cmd_waiting,
  output logic [47:6]  cfg_base,
  output logic [11:0]  cfg_pitch,
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic [2:0]   tbl_sel,
  input  logic [5:0]   tbl_index,
  input  logic [38:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic [38:0]  tbl_rdata,
  output logic         tbl_err,

  // GRANULE MAPS TO THE SCANNER
  output logic [63:0]  rf_map_alloc,
  output logic [319:0] rf_map_owner,
  output logic [63:0]  sp_map_alloc,
  output logic [319:0] sp_map_owner,

  // STAGING CONTROL
  input  logic [1:0]   ecc_corr_inc,
  input  logic [1:0]   ecc_uncorr_inc,
  output logic         inj_armed,
  output logic         inj_buffer,
  output logic [2:0]   inj_lane,
  output logic         inj_second_enable,
  output logic [5:0]   inj_second_bit,
  output logic [5:0]   inj_first_bit,
  output logic         inj_written,
  input  logic         inj_taken
);

  localparam logic [31:0] ID_VALUE = 32'h5043_4501;

  // register indexes in 0x000 to 0x01C
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_BASE_LO = 3'd2;
  localparam logic [2:0] REG_BASE_HI = 3'd3;
  localparam logic [2:0] REG_PITCH = 3'd4;
  localparam logic [2:0] REG_ECC_CORRECTED = 3'd5;
  localparam logic [2:0] REG_ECC_UNCORRECTED = 3'd6;
  localparam logic [2:0] REG_ERR_INJECT = 3'd7;

  // table selects, equal to the address region less one
  localparam logic [2:0] SEL_RF_MAP = 3'd0;
  localparam logic [2:0] SEL_SP_MAP = 3'd1;
  localparam logic [2:0] SEL_RELOC_RF = 3'd2;
  localparam logic [2:0] SEL_RELOC_SP = 3'd3;
  localparam logic [2:0] SEL_WAVE = 3'd4;
  localparam logic [2:0] SEL_BARRIER = 3'd5;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // PORT INPUT REGISTERS
  logic        req_in;
  logic        we_in;
  logic [11:2] addr_in;
  logic [31:0] wdata_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_in <= reg_we;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // ACCESS DECODE
  // A request that arrives before the previous acknowledge finds the access outstanding and is dropped.
  logic       outstanding;
  logic       accept;
  logic [3:0] region;
  logic       direct_hit;
  logic       table_hit;
  logic [2:0] direct_index;
  logic       direct_write;

  assign accept = req_in && !outstanding;
  assign region = addr_in[11:8];
  assign direct_hit = (region == 4'd0) && (addr_in[7:5] == 3'd0);
  assign table_hit = (region >= 4'd1) && (region <= 4'd6);
  assign direct_index = addr_in[4:2];
  assign direct_write = accept && direct_hit && we_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
    end else begin
      outstanding <= accept || (outstanding && !reg_ack);
    end
  end

  // CONFIGURATION AND INJECTION REGISTERS
  logic [47:32] base_high;
  logic [31:6]  base_low;
  logic         clear_corrected;
  logic         clear_uncorrected;

  assign cfg_base = {base_high, base_low};
  assign clear_corrected = direct_write && (direct_index == REG_ECC_CORRECTED);
  assign clear_uncorrected = direct_write && (direct_index == REG_ECC_UNCORRECTED);

  always_ff @(posedge clk) begin
    if (rst) begin
      base_low <= '0;
      base_high <= '0;
      cfg_pitch <= '0;
    end else if (direct_write && !busy) begin
      case (direct_index)
        REG_BASE_LO: base_low <= wdata_in[31:6];
        REG_BASE_HI: base_high <= wdata_in[15:0];
        REG_PITCH:   cfg_pitch <= wdata_in[11:0];
        default:     ;
      endcase
    end
  end

  logic inj_written_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      inj_armed <= 1'b0;
      inj_buffer <= 1'b0;
      inj_lane <= '0;
      inj_second_enable <= 1'b0;
      inj_second_bit <= '0;
      inj_first_bit <= '0;
    end else if (direct_write && (direct_index == REG_ERR_INJECT)) begin
      inj_armed <= wdata_in[31];
      inj_buffer <= wdata_in[30];
      inj_lane <= wdata_in[26:24];
      inj_second_enable <= wdata_in[22];
      inj_second_bit <= wdata_in[21:16];
      inj_first_bit <= wdata_in[5:0];
    end else if (inj_taken && !inj_written && !inj_written_before) begin
      inj_armed <= 1'b0;
    end
  end

  // A take arrives here two cycles after the staging control saw the armed bit. A write in either of those
  // cycles is newer than the flip that was taken, so its armed bit stays.
  always_ff @(posedge clk) begin
    if (rst) begin
      inj_written <= 1'b0;
      inj_written_before <= 1'b0;
    end else begin
      inj_written <= direct_write && (direct_index == REG_ERR_INJECT);
      inj_written_before <= inj_written;
    end
  end

  // PORT TABLE ACCESS
  // A write to a wave or barrier half takes two passes, a read of the whole entry and then the write of the merged entry.
  // A write is dropped when busy is seen at any time from its acceptance to its write, to keep a running command's tables as it found them.
  logic        port_pending;
  logic        port_second_pass;
  logic        port_cancel;
  logic        port_we;
  logic [2:0]  port_sel;
  logic [5:0]  port_index;
  logic        port_half;
  logic [31:0] port_wdata;
  logic [38:0] port_merged;
  logic        port_issue;
  logic        port_cancel_now;
  logic        port_write_now;
  logic        port_merge_read;

  logic        t1_valid;
  logic        t1_engine;
  logic        t1_read;
  logic        t1_merge_read;
  logic [2:0]  t1_sel;
  logic [5:0]  t1_index;
  logic [38:0] t1_result;
  logic        t1_single;
  logic        t1_double;

  assign port_issue = port_pending && !tbl_req;
  assign port_cancel_now = port_cancel || busy;
  assign port_merge_read = port_we && port_sel[2] && !port_second_pass && !port_cancel_now;
  assign port_write_now = port_we && !port_cancel_now && (!port_sel[2] || port_second_pass);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_pending <= 1'b0;
      port_second_pass <= 1'b0;
    end else if (accept && table_hit) begin
      port_pending <= 1'b1;
      port_second_pass <= 1'b0;
    end else if (port_issue) begin
      port_pending <= 1'b0;
    end else if (t1_valid && !t1_engine && t1_merge_read) begin
      port_pending <= 1'b1;
      port_second_pass <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && table_hit) begin
      port_cancel <= we_in && busy;
      port_we <= we_in;
      port_sel <= 3'(region - 4'd1);
      port_index <= (region >= 4'd5) ? {1'b0, addr_in[7:3]} : addr_in[7:2];
      port_half <= addr_in[2];
      port_wdata <= wdata_in;
    end else if (busy) begin
      port_cancel <= 1'b1;
    end
  end

  // TABLE PORT, T0
  // The engine's request drives the tables in its own cycle, which is how tbl_ack comes exactly two cycles later.
  logic        t0_valid;
  logic        t0_read;
  logic        t0_write;
  logic [2:0]  t0_sel;
  logic [5:0]  t0_index;
  logic [38:0] t0_wdata;
  logic [5:0]  reloc_check;
  logic [6:0]  state_check;

  always_comb begin
    if (tbl_req) begin
      t0_valid = 1'b1;
      t0_read = !tbl_we;
      t0_write = tbl_we;
      t0_sel = tbl_sel;
      t0_index = tbl_index;
      t0_wdata = tbl_wdata;
    end else begin
      t0_valid = port_issue;
      t0_read = port_issue && (!port_we || port_merge_read);
      t0_write = port_issue && port_write_now;
      t0_sel = port_sel;
      t0_index = port_index;
      if (port_second_pass) begin
        t0_wdata = port_merged;
      end else begin
        t0_wdata = {7'd0, port_wdata};
      end
    end
  end

  pce_secded_enc #(
    .DATA_WIDTH  (22),
    .CHECK_WIDTH (6)
  ) u_reloc_enc (
    .data  (t0_wdata[21:0]),
    .check (reloc_check)
  );

  pce_secded_enc #(
    .DATA_WIDTH  (39),
    .CHECK_WIDTH (7)
  ) u_state_enc (
    .data  (t0_wdata),
    .check (state_check)
  );

  // GRANULE MAPS
  always_ff @(posedge clk) begin
    if (rst) begin
      rf_map_alloc <= '0;
      rf_map_owner <= '0;
      sp_map_alloc <= '0;
      sp_map_owner <= '0;
    end else begin
      for (int g = 0; g < 64; g++) begin
        if (t0_write && (t0_sel == SEL_RF_MAP) && (t0_index == g)) begin
          rf_map_alloc[g] <= t0_wdata[5];
          rf_map_owner[5*g +: 5] <= t0_wdata[4:0];
        end
        if (t0_write && (t0_sel == SEL_SP_MAP) && (t0_index == g)) begin
          sp_map_alloc[g] <= t0_wdata[5];
          sp_map_owner[5*g +: 5] <= t0_wdata[4:0];
        end
      end
    end
  end

  // RELOCATION AND STATE MACROS
  logic [27:0] reloc_rf_rdata;
  logic [27:0] reloc_sp_rdata;
  logic [45:0] wave_rdata;
  logic [45:0] barrier_rdata;

  pce_ram_64x28 u_reloc_rf (
    .clk   (clk),
    .ce    ((t0_read || t0_write) && (t0_sel == SEL_RELOC_RF)),
    .we    (t0_write),
    .addr  (t0_index),
    .wdata ({reloc_check, t0_wdata[21:0]}),
    .rdata (reloc_rf_rdata)
  );

  pce_ram_64x28 u_reloc_sp (
    .clk   (clk),
    .ce    ((t0_read || t0_write) && (t0_sel == SEL_RELOC_SP)),
    .we    (t0_write),
    .addr  (t0_index),
    .wdata ({reloc_check, t0_wdata[21:0]}),
    .rdata (reloc_sp_rdata)
  );

  pce_ram_32x46 u_wave_state (
    .clk   (clk),
    .ce    ((t0_read || t0_write) && (t0_sel == SEL_WAVE)),
    .we    (t0_write),
    .addr  (t0_index[4:0]),
    .wdata ({state_check, t0_wdata}),
    .rdata (wave_rdata)
  );

  pce_ram_32x46 u_barrier_state (
    .clk   (clk),
    .ce    ((t0_read || t0_write) && (t0_sel == SEL_BARRIER)),
    .we    (t0_write),
    .addr  (t0_index[4:0]),
    .wdata ({state_check, t0_wdata}),
    .rdata (barrier_rdata)
  );

  // TABLE PORT, T1
  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= t0_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_engine <= tbl_req;
    t1_read <= t0_read;
    t1_merge_read <= !tbl_req && port_merge_read;
    t1_sel <= t0_sel;
    t1_index <= t0_index;
  end

  // One decoder for each width, behind a mux, since only one table is read at a time.
  logic [27:0] reloc_word;
  logic [45:0] state_word;
  logic [21:0] reloc_data;
  logic [38:0] state_data;
  logic        reloc_single;
  logic        reloc_double;
  logic        state_single;
  logic        state_double;

  assign reloc_word = t1_sel[0] ? reloc_sp_rdata : reloc_rf_rdata;
  assign state_word = t1_sel[0] ? barrier_rdata : wave_rdata;

  pce_secded_dec #(
    .DATA_WIDTH  (22),
    .CHECK_WIDTH (6)
  ) u_reloc_dec (
    .data_in      (reloc_word[21:0]),
    .check_in     (reloc_word[27:22]),
    .data_out     (reloc_data),
    .single_error (reloc_single),
    .double_error (reloc_double)
  );

  pce_secded_dec #(
    .DATA_WIDTH  (39),
    .CHECK_WIDTH (7)
  ) u_state_dec (
    .data_in      (state_word[38:0]),
    .check_in     (state_word[45:39]),
    .data_out     (state_data),
    .single_error (state_single),
    .double_error (state_double)
  );

  always_comb begin
    t1_result = '0;
    t1_single = 1'b0;
    t1_double = 1'b0;
    case (t1_sel)
      SEL_RF_MAP: begin
        for (int g = 0; g < 64; g++) begin
          if (t1_index == g) begin
            t1_result[5:0] = {rf_map_alloc[g], rf_map_owner[5*g +: 5]};
          end
        end
      end
      SEL_SP_MAP: begin
        for (int g = 0; g < 64; g++) begin
          if (t1_index == g) begin
            t1_result[5:0] = {sp_map_alloc[g], sp_map_owner[5*g +: 5]};
          end
        end
      end
      SEL_RELOC_RF, SEL_RELOC_SP: begin
        t1_result[21:0] = reloc_data;
        t1_single = t1_read && reloc_single;
        t1_double = t1_read && reloc_double;
      end
      SEL_WAVE, SEL_BARRIER: begin
        t1_result = state_data;
        t1_single = t1_read && state_single;
        t1_double = t1_read && state_double;
      end
      default: ;
    endcase
  end

  // TABLE PORT RESULTS
  // The read of a half-entry write is not counted. It only fetches the other half, and an entry never written
  // since power-up would otherwise count its random contents.
  logic table_corrected;
  logic table_uncorrected;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_ack <= 1'b0;
      tbl_err <= 1'b0;
      table_corrected <= 1'b0;
      table_uncorrected <= 1'b0;
    end else begin
      tbl_ack <= t1_valid && t1_engine;
      tbl_err <= t1_valid && t1_engine && t1_double;
      table_corrected <= t1_valid && !t1_merge_read && t1_single;
      table_uncorrected <= t1_valid && !t1_merge_read && t1_double;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_valid && t1_engine && t1_read) begin
      tbl_rdata <= t1_result;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_valid && !t1_engine && t1_merge_read) begin
      if (port_half) begin
        port_merged <= {port_wdata[6:0], t1_result[31:0]};
      end else begin
        port_merged <= {t1_result[38:32], port_wdata};
      end
    end
  end

  // ACKNOWLEDGE AND READ DATA
  logic        table_done;
  logic [31:0] table_rdata;
  logic [31:0] direct_rdata;

  assign table_done = t1_valid && !t1_engine && !t1_merge_read;

  always_comb begin
    case (t1_sel)
      SEL_RF_MAP, SEL_SP_MAP:     table_rdata = {26'd0, t1_result[5:0]};
      SEL_RELOC_RF, SEL_RELOC_SP: table_rdata = {10'd0, t1_result[21:0]};
      default:                    table_rdata = port_half ? {25'd0, t1_result[38:32]} : t1_result[31:0];
    endcase
  end

  logic [15:0] ecc_corrected;
  logic [15:0] ecc_uncorrected;

  always_comb begin
    direct_rdata = '0;
    if (direct_hit) begin
      case (direct_index)
        REG_ID:              direct_rdata = ID_VALUE;
        REG_STATUS:          direct_rdata = {30'd0, cmd_waiting, busy};
        REG_BASE_LO:         direct_rdata = {base_low, 6'd0};
        REG_BASE_HI:         direct_rdata = {16'd0, base_high};
        REG_PITCH:           direct_rdata = {20'd0, cfg_pitch};
        REG_ECC_CORRECTED:   direct_rdata = {16'd0, ecc_corrected};
        REG_ECC_UNCORRECTED: direct_rdata = {16'd0, ecc_uncorrected};
        REG_ERR_INJECT:      direct_rdata = {inj_armed, inj_buffer, 3'd0, inj_lane, 1'd0, inj_second_enable, inj_second_bit, 10'd0, inj_first_bit};
        default:             ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= (accept && !table_hit) || table_done;
    end
  end

  always_ff @(posedge clk) begin
    if (table_done) begin
      reg_rdata <= port_we ? 32'd0 : table_rdata;
    end else if (accept && !table_hit) begin
      reg_rdata <= we_in ? 32'd0 : direct_rdata;
    end
  end

  // ECC COUNTERS
  // The staging control's pulses are registered here first, because they come from over lane C.
  // Events in the cycle of a clearing write are kept.
  logic [1:0] stage_corrected;
  logic [1:0] stage_uncorrected;
  logic [1:0] corrected_events;
  logic [1:0] uncorrected_events;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrected_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_corrected <= '0;
      stage_uncorrected <= '0;
    end else begin
      stage_corrected <= ecc_corr_inc;
      stage_uncorrected <= ecc_uncorr_inc;
    end
  end

  assign corrected_events = {1'b0, stage_corrected[0]} + {1'b0, stage_corrected[1]} + {1'b0, table_corrected};
  assign uncorrected_events = {1'b0, stage_uncorrected[0]} + {1'b0, stage_uncorrected[1]} + {1'b0, table_uncorrected};
  assign corrected_sum = {1'b0, ecc_corrected} + {15'd0, corrected_events};
  assign uncorrected_sum = {1'b0, ecc_uncorrected} + {15'd0, uncorrected_events};

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected <= '0;
      ecc_uncorrected <= '0;
    end else begin
      if (clear_corrected) begin
        ecc_corrected <= {14'd0, corrected_events};
      end else begin
        ecc_corrected <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      end
      if (clear_uncorrected) begin
        ecc_uncorrected <= {14'd0, uncorrected_events};
      end else begin
        ecc_uncorrected <= uncorrected_sum[16] ? 16'hffff : uncorrected_sum[15:0];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(tbl_req && tbl_sel > SEL_BARRIER));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(accept && table_hit && port_pending));

endmodule
