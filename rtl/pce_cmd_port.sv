// Command queue and event queue of the east-end command port.
module pce_cmd_port (
  input  logic        clk,
  input  logic        rst_in,

  // COMMAND PORT
  input  logic        cmd_req_valid,
  output logic        cmd_req_ready,
  input  logic [63:0] cmd_req_data,
  output logic        cmd_rsp_valid,
  input  logic        cmd_rsp_ready,
  output logic [63:0] cmd_rsp_data,

  // SEQUENCER
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,
  output logic        cmd_waiting,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [63:0] evt_data
);

  localparam int EVENT_DEPTH = 4;
  localparam int EVENT_PTR_BITS = $clog2(EVENT_DEPTH);
  localparam logic [EVENT_PTR_BITS:0] EVENT_FULL = (EVENT_PTR_BITS+1)'(EVENT_DEPTH);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // COMMAND PORT REGISTER
  logic        req_valid;
  logic [63:0] req_data;
  logic        req_taken;

  assign req_taken = cmd_req_valid && cmd_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= req_taken;
    end
  end

  always_ff @(posedge clk) begin
    req_data <= cmd_req_data;
  end

  // WAITING PLACE
  // A command in the port register always finds the place free, because cmd_req_ready is low while the place is taken.
  logic waiting_next;

  assign waiting_next = req_valid || (cmd_valid && !cmd_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_req_ready <= 1'b0;
    end else begin
      cmd_valid <= waiting_next;
      cmd_req_ready <= !waiting_next && !req_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      cmd_data <= req_data;
    end
  end

  assign cmd_waiting = req_valid || cmd_valid;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(req_valid && cmd_valid));

  // EVENT QUEUE
  // An event leaving in this cycle is not counted for evt_ready. cmd_rsp_ready then reaches only the count and the port register.
  logic [63:0]               event_entry [EVENT_DEPTH];
  logic [EVENT_PTR_BITS-1:0] event_write_ptr;
  logic [EVENT_PTR_BITS-1:0] event_read_ptr;
  logic [EVENT_PTR_BITS:0]   event_count;
  logic [EVENT_PTR_BITS:0]   event_count_held;
  logic                      event_push;
  logic                      event_pop;

  assign event_push = evt_valid && evt_ready;
  assign event_pop = (event_count != 0) && (!cmd_rsp_valid || cmd_rsp_ready);
  assign event_count_held = event_count + {{EVENT_PTR_BITS{1'b0}}, event_push};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_write_ptr <= '0;
      event_read_ptr <= '0;
      event_count <= '0;
      evt_ready <= 1'b0;
    end else begin
      if (event_push) begin
        event_write_ptr <= event_write_ptr + 1'b1;
      end
      if (event_pop) begin
        event_read_ptr <= event_read_ptr + 1'b1;
        event_count <= event_count_held - 1'b1;
      end else begin
        event_count <= event_count_held;
      end
      evt_ready <= (event_count_held != EVENT_FULL);
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_entry[event_write_ptr] <= evt_data;
    end
  end

  // EVENT PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_rsp_valid <= 1'b0;
    end else if (!cmd_rsp_valid || cmd_rsp_ready) begin
      cmd_rsp_valid <= (event_count != 0);
    end
  end

  always_ff @(posedge clk) begin
    if (event_pop) begin
      cmd_rsp_data <= event_entry[event_read_ptr];
    end
  end

endmodule
