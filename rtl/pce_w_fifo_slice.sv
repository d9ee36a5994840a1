// One slice of the W input register and the W FIFO, kept in the lane that produces its bits.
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

  // INPUT REGISTER (S3)
  logic             in_valid;
  logic             in_clk;
  logic [WIDTH-1:0] in_data;

  pce_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (w_beat_valid),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= w_beat_valid;
    end
  end

  always_ff @(posedge in_clk) in_data <= w_beat_data;

  // ENTRIES
  // A beat at S3 always finds its entry free because the staging control holds one credit per entry.
  logic [PTR_BITS-1:0] write_ptr;
  logic [WIDTH-1:0]    entry [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (in_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    pce_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && (write_ptr == i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) data <= in_data;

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
