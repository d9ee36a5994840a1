// One slice of the W FIFO, kept in the lane that produces its bits.
module pce_w_fifo_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_in,
  input  logic             scan_en,

  input  logic             w_beat_valid,
  input  logic [WIDTH-1:0] w_beat_data,   // S2
  input  logic             w_fill,
  output logic [WIDTH-1:0] w_head
);

  localparam int DEPTH = 8;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic rst;

  always_ff @(posedge clk) rst <= rst_in;

  // ENTRIES
  // A beat at S2 always finds its entry free because the staging control holds one credit per entry. The
  // lane's S2 register feeds the entries directly, since the slice stands beside it.
  logic [PTR_BITS-1:0] write_ptr;
  logic [WIDTH-1:0]    entry [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (w_beat_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    pce_clock_gate u_gate (
      .clk     (clk),
      .enable  (w_beat_valid && (write_ptr == i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) data <= w_beat_data;

    assign entry[i] = data;
  end

  // HEAD
  // The read pointer is a plain enabled register rather than gated, because w_fill comes from the west block,
  // up to 280 um away, and a gate enable would have to arrive ahead of the early clock at the gate.
  logic [PTR_BITS-1:0] read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else if (w_fill) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  assign w_head = entry[read_ptr];

endmodule
