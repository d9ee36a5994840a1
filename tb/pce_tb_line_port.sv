`timescale 1ns / 1ps

module pce_tb_line_port
  import rockfish_pce_tb_pkg::*;
#(
  parameter int WORDS = 16,
  parameter bit SPACE = 1'b0,
  parameter logic [63:0] SALT = 64'h1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rreq_valid,
  output logic                  rreq_ready,
  input  logic [9:0]            rreq_addr,
  output logic                  rdata_valid,
  input  logic                  rdata_ready,
  output logic [64*WORDS-1:0]   rdata_data,
  input  logic                  wreq_valid,
  output logic                  wreq_ready,
  input  logic [9:0]            wreq_addr,
  input  logic [64*WORDS-1:0]   wreq_data,
  input  port_knobs_t           knobs,
  input  logic                  fill_valid,
  input  logic [7:0]            fill_epoch,
  input  logic                  judge,
  output int                    errors,
  output int                    outstanding
);

  localparam int FIFO_DEPTH = 64;

  logic [64*WORDS-1:0] mem [0:1023];

  logic [63:0] random_state = 64'd0;
  int unsigned cycle = 0;

  // READ QUEUE
  logic [9:0]  fifo_addr [0:FIFO_DEPTH-1];
  int unsigned fifo_due [0:FIFO_DEPTH-1];
  int          fifo_head = 0;
  int          fifo_count = 0;
  int unsigned last_due = 0;

  // HOLD WINDOWS
  logic [31:0] rreq_hold_id = '0;
  logic [31:0] wreq_hold_id = '0;
  bit          rreq_hold_armed = 1'b0;
  bit          wreq_hold_armed = 1'b0;
  int unsigned rreq_count = 0;
  int unsigned wreq_count = 0;
  int unsigned rreq_hold = 0;
  int unsigned wreq_hold = 0;

  // OUTPUT STABILITY
  logic                rreq_waiting = 1'b0;
  logic [9:0]          rreq_addr_held = '0;
  logic                wreq_waiting = 1'b0;
  logic [9:0]          wreq_addr_held = '0;
  logic [64*WORDS-1:0] wreq_data_held = '0;
  logic                rdata_taken = 1'b0;

  initial begin
    errors = 0;
    outstanding = 0;
    rreq_ready = 1'b0;
    wreq_ready = 1'b0;
    rdata_valid = 1'b0;
    rdata_data = '0;
    for (int line = 0; line < 1024; line++) mem[line] = line_content(make_tag(8'd0, SPACE, 10'(line)));
  end

  function automatic logic [64*WORDS-1:0] line_content(input logic [19:0] tag);
    logic [1023:0] full;
    full = (WORDS == 16) ? rf_line(tag) : {512'd0, sp_line(tag)};
    return full[64*WORDS-1:0];
  endfunction

  function automatic bit chance(input logic [31:0] percent);
    random_state = random_step(random_state);
    return (random_value(random_state) % 100) < percent;
  endfunction

  function automatic int unsigned pick(input logic [31:0] low, input logic [31:0] high);
    random_state = random_step(random_state);
    if (high <= low) return low;
    return low + random_value(random_state) % (high - low + 1);
  endfunction

  task automatic report(input string text);
    errors++;
    $display("ERROR %0s port at cycle %0d: %0s", SPACE ? "sp" : "rf", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CONTENTS
  always @(posedge clk) begin
    if (fill_valid) begin
      for (int line = 0; line < 1024; line++) mem[line] <= line_content(make_tag(fill_epoch, SPACE, 10'(line)));
    end else if (rst_n && wreq_valid && wreq_ready) begin
      mem[wreq_addr] <= wreq_data;
    end
  end

  // PORT BEHAVIOUR
  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_count = 0;
      last_due = 0;
      outstanding = 0;
      rreq_ready <= 1'b0;
      wreq_ready <= 1'b0;
      rdata_valid <= 1'b0;
      rreq_waiting <= 1'b0;
      wreq_waiting <= 1'b0;
      rdata_taken <= 1'b0;
      rreq_hold = 0;
      wreq_hold = 0;
      if (random_state == 0) random_state = {32'd0, knobs.seed} ^ SALT;
    end else begin
      // Count transfers from the moment a hold is armed, so a hold fires once in the command that follows it.
      if (knobs.rreq_hold_id != rreq_hold_id) begin
        rreq_hold_id = knobs.rreq_hold_id;
        rreq_hold_armed = 1'b1;
        rreq_count = 0;
      end
      if (knobs.wreq_hold_id != wreq_hold_id) begin
        wreq_hold_id = knobs.wreq_hold_id;
        wreq_hold_armed = 1'b1;
        wreq_count = 0;
      end

      // read requests
      if (rreq_valid && rreq_ready) begin
        if (fifo_count == FIFO_DEPTH) begin
          report("read queue overflow");
        end else begin
          int unsigned due;
          due = cycle + pick(knobs.latency_min, knobs.latency_max);
          if (due < last_due) due = last_due;
          last_due = due;
          fifo_addr[(fifo_head + fifo_count) % FIFO_DEPTH] = rreq_addr;
          fifo_due[(fifo_head + fifo_count) % FIFO_DEPTH] = due;
          fifo_count++;
          outstanding++;
          if (judge && outstanding > 16) report($sformatf("%0d reads outstanding, at most 16 allowed", outstanding));
        end
        rreq_count++;
        if (rreq_hold_armed && rreq_count == knobs.rreq_hold_after) begin
          rreq_hold = knobs.rreq_hold_cycles;
          rreq_hold_armed = 1'b0;
        end
      end

      // read data in request order
      if (rdata_valid && rdata_ready) begin
        fifo_head = (fifo_head + 1) % FIFO_DEPTH;
        fifo_count--;
        outstanding--;
      end
      if (fifo_count != 0 && fifo_due[fifo_head] <= cycle + 1) begin
        rdata_valid <= 1'b1;
        rdata_data <= mem[fifo_addr[fifo_head]];
      end else begin
        rdata_valid <= 1'b0;
      end

      // write requests
      if (wreq_valid && wreq_ready) begin
        wreq_count++;
        if (wreq_hold_armed && wreq_count == knobs.wreq_hold_after) begin
          wreq_hold = knobs.wreq_hold_cycles;
          wreq_hold_armed = 1'b0;
        end
      end

      // next cycle's readies
      if (rreq_hold != 0) begin
        rreq_hold--;
        rreq_ready <= 1'b0;
      end else begin
        rreq_ready <= chance(knobs.rreq_ready_pct);
      end
      if (wreq_hold != 0) begin
        wreq_hold--;
        wreq_ready <= 1'b0;
      end else if (knobs.wreq_drop_period != 0 && ((cycle + 1) % knobs.wreq_drop_period) == 0) begin
        wreq_ready <= 1'b0;
      end else begin
        wreq_ready <= chance(knobs.wreq_ready_pct);
      end

      // held requests
      if (judge) begin
        if (rreq_waiting && (!rreq_valid || rreq_addr !== rreq_addr_held)) report("read request dropped or changed before ready");
        if (wreq_waiting && (!wreq_valid || wreq_addr !== wreq_addr_held || wreq_data !== wreq_data_held)) begin
          report("write request dropped or changed before ready");
        end
        if (rreq_valid && $isunknown(rreq_addr)) report("read request address unknown");
        if (wreq_valid && ($isunknown(wreq_addr) || $isunknown(wreq_data))) report("write request unknown");

        // rf_rdata_ready gap
        if (WORDS == 16 && rdata_taken && rdata_ready) report("rdata_ready high in the cycle after a read data transfer");
      end
      rreq_waiting <= rreq_valid && !rreq_ready;
      rreq_addr_held <= rreq_addr;
      wreq_waiting <= wreq_valid && !wreq_ready;
      wreq_addr_held <= wreq_addr;
      wreq_data_held <= wreq_data;
      rdata_taken <= rdata_valid && rdata_ready;
    end
  end

endmodule
