// AXI4 manager port with its write and read queues, the W FIFO's count and the W output buffer.
module pce_axi_manager #(
  parameter int NUM_WCE = 2
) (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         rst_n,           // the port itself, for the AXI valids
  input  logic         scan_en,

  // WRITE BURSTS FROM THE SEQUENCER
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [47:0]  aw_addr,
  input  logic [7:0]   aw_len,
  input  logic [3:0]   aw_id,
  input  logic [4:0]   aw_slot,

  // READ BURSTS FROM THE SEQUENCER
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [47:0]  ar_addr,
  input  logic [7:0]   ar_len,
  input  logic         ar_header,
  input  logic [2:0]   ar_wce,

  // WRITE RESPONSES TO THE SEQUENCER
  output logic         b_valid,
  output logic [3:0]   b_id,
  output logic [1:0]   b_resp,

  // SAVE BEATS FROM THE STAGING CONTROL AND THE W FIFO SLICES
  input  logic         w_beat_valid,
  input  logic [511:0] w_head_data,
  input  logic         w_head_bad,
  output logic         w_fill,
  output logic         w_credit,

  // BAD SAVE BEATS TO THE SEQUENCER
  output logic         w_bad_fill,
  output logic [4:0]   w_bad_slot,

  // RESTORE BEATS TO THE LANES, STAGING CONTROL AND SEQUENCER
  output logic         rd_beat_valid,
  output logic         rd_beat_last,
  output logic         rd_beat_header,
  output logic [2:0]   rd_beat_wce,
  output logic [1:0]   rd_beat_resp,
  output logic [511:0] rd_beat_data,

  // AXI4 WRITE ADDRESS
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 WRITE DATA
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 WRITE RESPONSE
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 READ ADDRESS
  output logic [3:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 READ DATA
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int AW_DEPTH = 2;
  localparam int AR_DEPTH = 2;
  localparam int LENGTH_DEPTH = 8;
  localparam int WFIFO_DEPTH = 8;
  localparam int TAG_DEPTH = 16;

  localparam int AW_PTR_BITS = $clog2(AW_DEPTH);
  localparam int AR_PTR_BITS = $clog2(AR_DEPTH);
  localparam int LENGTH_PTR_BITS = $clog2(LENGTH_DEPTH);
  localparam int WFIFO_PTR_BITS = $clog2(WFIFO_DEPTH);
  localparam int TAG_PTR_BITS = $clog2(TAG_DEPTH);

  localparam logic [AW_PTR_BITS:0]     AW_FULL = (AW_PTR_BITS+1)'(AW_DEPTH);
  localparam logic [AR_PTR_BITS:0]     AR_FULL = (AR_PTR_BITS+1)'(AR_DEPTH);
  localparam logic [LENGTH_PTR_BITS:0] LENGTH_FULL = (LENGTH_PTR_BITS+1)'(LENGTH_DEPTH);
  localparam logic [WFIFO_PTR_BITS:0]  WFIFO_FULL = (WFIFO_PTR_BITS+1)'(WFIFO_DEPTH);
  localparam logic [TAG_PTR_BITS:0]    TAG_FULL = (TAG_PTR_BITS+1)'(TAG_DEPTH);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // CONSTANT FIELDS
  assign axi_awsize = 3'b110;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  assign axi_arid = 4'd0;
  assign axi_arsize = 3'b110;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // AW QUEUE
  // aw_ready is a register because the sequencer sits at the far end of the strip. Every count below is
  // formed for both outcomes of its pop, and the pop selects one last, which leaves a port ready one mux before its flop.
  logic [59:0]            aw_entry [AW_DEPTH];  // id, len, addr
  logic [AW_PTR_BITS-1:0] aw_write_ptr;
  logic [AW_PTR_BITS-1:0] aw_read_ptr;
  logic [AW_PTR_BITS:0]   aw_count;
  logic [AW_PTR_BITS:0]   aw_count_held;
  logic [AW_PTR_BITS:0]   aw_count_popped;
  logic                   aw_push;
  logic                   aw_pop;

  logic [LENGTH_PTR_BITS:0] length_count;
  logic [LENGTH_PTR_BITS:0] length_count_held;
  logic                     length_room;

  assign aw_push = aw_valid && aw_ready;
  assign aw_pop = axi_awvalid && axi_awready;
  assign aw_count_held = aw_count + {{AW_PTR_BITS{1'b0}}, aw_push};
  assign aw_count_popped = aw_count_held - 1'b1;

  // A length popped in this cycle is not counted, which costs at most one cycle of aw_ready and keeps axi_wready off it.
  assign length_count_held = length_count + {{LENGTH_PTR_BITS{1'b0}}, aw_push};
  assign length_room = (length_count_held != LENGTH_FULL);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_write_ptr <= '0;
      aw_count <= '0;
      aw_ready <= 1'b0;
    end else begin
      if (aw_push) begin
        aw_write_ptr <= aw_write_ptr + 1'b1;
      end
      if (aw_pop) begin
        aw_count <= aw_count_popped;
        aw_ready <= (aw_count_popped != AW_FULL) && length_room;
      end else begin
        aw_count <= aw_count_held;
        aw_ready <= (aw_count_held != AW_FULL) && length_room;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_push) begin
      aw_entry[aw_write_ptr] <= {aw_id, aw_len, aw_addr};
    end
  end

  // AW PORT
  // The port shows the oldest entry of the queue through a 2:1 mux, so axi_awready reaches only the read
  // pointer, the count, aw_ready and axi_awvalid, and no clock-gate enable.
  assign {axi_awid, axi_awlen, axi_awaddr} = aw_entry[aw_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_read_ptr <= '0;
    end else if (aw_pop) begin
      aw_read_ptr <= aw_read_ptr + 1'b1;
    end
  end

  // cleared by rst_n as axi_wvalid is
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      axi_awvalid <= 1'b0;
    end else begin
      axi_awvalid <= ((aw_pop ? aw_count_popped : aw_count_held) != 0);
    end
  end

  // W LENGTH QUEUE
  // Lengths are pushed when the sequencer hands over the AW, not at the fabric's AW handshake, to avoid W waiting on AW.
  logic [7:0]                 length_entry [LENGTH_DEPTH];
  logic [4:0]                 length_slot [LENGTH_DEPTH];  // wave slot, for a bad beat's wave
  logic [LENGTH_PTR_BITS-1:0] length_write_ptr;
  logic [LENGTH_PTR_BITS-1:0] length_read_ptr;
  logic                       length_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      length_write_ptr <= '0;
      length_count <= '0;
    end else begin
      if (aw_push) begin
        length_write_ptr <= length_write_ptr + 1'b1;
      end
      if (length_pop) begin
        length_count <= length_count_held - 1'b1;
      end else begin
        length_count <= length_count_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_push) begin
      length_entry[length_write_ptr] <= aw_len;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_push) begin
      length_slot[length_write_ptr] <= aw_slot;
    end
  end

  // W FIFO COUNT
  // The entries and pointers stand in the slices of the lanes and lane C. The count moves at the same edges as
  // their pointers.
  logic [WFIFO_PTR_BITS:0] wfifo_count;
  logic [WFIFO_PTR_BITS:0] wfifo_count_held;
  logic                    wfifo_pop;

  assign wfifo_count_held = wfifo_count + {{WFIFO_PTR_BITS{1'b0}}, w_beat_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      wfifo_count <= '0;
    end else begin
      if (wfifo_pop) begin
        wfifo_count <= wfifo_count_held - 1'b1;
      end else begin
        wfifo_count <= wfifo_count_held;
      end
    end
  end

  // W OUTPUT BUFFER
  // Two entries are filled from the FIFO heads on registered state alone, so axi_wready reaches only the head
  // pointers, the entry count and axi_wvalid. An entry sent in one cycle is filled again in the next while
  // the other entry is on the port, which keeps one beat a cycle. The beat count and length pointer sit on
  // the fill clock, and the slices advance their read pointers on w_fill. The head pointer has one copy per
  // 32 bits, to keep the fan-out of the data muxes low. A beat waits in the FIFO until its burst length is known.
  logic [7:0]   w_beat_count;
  logic         w_beat_last;
  logic         w_fill_ptr;
  logic         w_fill_clk;
  logic [1:0]   w_out_count;
  logic [1:0]   w_out_count_next;
  logic         w_head_ptr [16];
  logic         w_send;
  logic [511:0] w_out_data [2];
  logic [63:0]  w_out_strb [2];
  logic         w_out_last [2];

  assign w_fill = (wfifo_count != 0) && (length_count != 0) && (w_out_count != 2'd2);
  assign wfifo_pop = w_fill;
  assign w_beat_last = (w_beat_count == length_entry[length_read_ptr]);
  assign length_pop = w_fill && w_beat_last;

  pce_clock_gate u_gate_w_fill (
    .clk     (clk),
    .enable  (w_fill || rst),
    .scan_en (scan_en),
    .gclk    (w_fill_clk)
  );

  always_ff @(posedge w_fill_clk) begin
    if (rst) begin
      w_fill_ptr <= 1'b0;
      w_beat_count <= '0;
      length_read_ptr <= '0;
    end else begin
      w_fill_ptr <= !w_fill_ptr;
      if (w_beat_last) begin
        w_beat_count <= '0;
        length_read_ptr <= length_read_ptr + 1'b1;
      end else begin
        w_beat_count <= w_beat_count + 8'd1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_w_out
    logic         entry_clk;
    logic [511:0] data;
    logic [63:0]  strb;

    pce_clock_gate u_gate (
      .clk     (clk),
      .enable  (w_fill && (w_fill_ptr == e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= w_head_data;
      strb <= {64{!w_head_bad}};
    end

    assign w_out_data[e] = data;
    assign w_out_strb[e] = strb;

    // reset, because axi_wlast is a control output
    always_ff @(posedge clk) begin
      if (rst) begin
        w_out_last[e] <= 1'b0;
      end else if (w_fill && (w_fill_ptr == e)) begin
        w_out_last[e] <= w_beat_last;
      end
    end
  end

  // BAD BEAT REPORT
  // A beat with an uncorrectable word is reported with its burst's wave slot as it enters the output buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_bad_fill <= 1'b0;
    end else begin
      w_bad_fill <= w_fill && w_head_bad;
    end
  end

  always_ff @(posedge clk) begin
    w_bad_slot <= length_slot[length_read_ptr];
  end

  // W PORT
  // axi_wvalid is also cleared by rst_n itself, one edge after it is sampled low, because the AXI4 rule asks
  // a manager to drive its valids low during reset and the internal reset arrives two edges later.
  assign w_send = axi_wvalid && axi_wready;
  assign w_out_count_next = w_out_count + {1'b0, w_fill} - {1'b0, w_send};

  for (genvar k = 0; k < 16; k++) begin : g_w_word
    always_ff @(posedge clk) begin
      if (rst) begin
        w_head_ptr[k] <= 1'b0;
      end else if (w_send) begin
        w_head_ptr[k] <= !w_head_ptr[k];
      end
    end

    assign axi_wdata[32*k +: 32] = w_out_data[w_head_ptr[k]][32*k +: 32];
    assign axi_wstrb[4*k +: 4] = w_out_strb[w_head_ptr[k]][4*k +: 4];
  end

  assign axi_wlast = w_out_last[w_head_ptr[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      w_out_count <= '0;
      w_credit <= 1'b0;
    end else begin
      w_out_count <= w_out_count_next;
      w_credit <= w_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      axi_wvalid <= 1'b0;
    end else begin
      axi_wvalid <= (w_out_count_next != 0);
    end
  end

  // B PORT REGISTER AND STATION
  // Responses pass one more register after the port because the sequencer is at the east end.
  logic       b_port_valid;
  logic [3:0] b_port_id;
  logic [1:0] b_port_resp;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      b_port_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_port_valid <= axi_bvalid && axi_bready;
      b_valid <= b_port_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_port_id <= axi_bid;
    b_port_resp <= axi_bresp;
    b_id <= b_port_id;
    b_resp <= b_port_resp;
  end

  // AR QUEUE AND READ TAGS
  logic [55:0]            ar_entry [AR_DEPTH];  // len, addr
  logic [AR_PTR_BITS-1:0] ar_write_ptr;
  logic [AR_PTR_BITS-1:0] ar_read_ptr;
  logic [AR_PTR_BITS:0]   ar_count;
  logic [AR_PTR_BITS:0]   ar_count_held;
  logic [AR_PTR_BITS:0]   ar_count_popped;
  logic                   ar_push;
  logic                   ar_pop;

  logic [3:0]              tag_entry [TAG_DEPTH];  // header, wce
  logic [TAG_PTR_BITS-1:0] tag_write_ptr;
  logic [TAG_PTR_BITS-1:0] tag_read_ptr;
  logic [TAG_PTR_BITS:0]   tag_count;
  logic [TAG_PTR_BITS:0]   tag_count_held;
  logic                    tag_room;
  logic                    tag_pop;

  assign ar_push = ar_valid && ar_ready;
  assign ar_pop = axi_arvalid && axi_arready;
  assign ar_count_held = ar_count + {{AR_PTR_BITS{1'b0}}, ar_push};
  assign ar_count_popped = ar_count_held - 1'b1;

  // As with the lengths, a tag released in this cycle is not counted, which keeps the R port off ar_ready.
  assign tag_pop = axi_rvalid && axi_rready && axi_rlast;
  assign tag_count_held = tag_count + {{TAG_PTR_BITS{1'b0}}, ar_push};
  assign tag_room = (tag_count_held != TAG_FULL);

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_write_ptr <= '0;
      ar_count <= '0;
      tag_write_ptr <= '0;
      tag_read_ptr <= '0;
      tag_count <= '0;
      ar_ready <= 1'b0;
    end else begin
      if (ar_push) begin
        ar_write_ptr <= ar_write_ptr + 1'b1;
        tag_write_ptr <= tag_write_ptr + 1'b1;
      end
      if (ar_pop) begin
        ar_count <= ar_count_popped;
        ar_ready <= (ar_count_popped != AR_FULL) && tag_room;
      end else begin
        ar_count <= ar_count_held;
        ar_ready <= (ar_count_held != AR_FULL) && tag_room;
      end
      if (tag_pop) begin
        tag_read_ptr <= tag_read_ptr + 1'b1;
        tag_count <= tag_count_held - 1'b1;
      end else begin
        tag_count <= tag_count_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_push) begin
      ar_entry[ar_write_ptr] <= {ar_len, ar_addr};
      tag_entry[tag_write_ptr] <= {ar_header, ar_wce};
    end
  end

  // AR PORT
  // As on AW, the port shows the oldest entry through a 2:1 mux, and axi_arready reaches no clock-gate enable.
  assign {axi_arlen, axi_araddr} = ar_entry[ar_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_read_ptr <= '0;
    end else if (ar_pop) begin
      ar_read_ptr <= ar_read_ptr + 1'b1;
    end
  end

  // cleared by rst_n as axi_wvalid is
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      axi_arvalid <= 1'b0;
    end else begin
      axi_arvalid <= ((ar_pop ? ar_count_popped : ar_count_held) != 0);
    end
  end

  // R PORT REGISTER (E0)
  // The gate opens while any read is outstanding rather than on axi_rvalid, which arrives 515 ps into the cycle
  // and would otherwise reach a clock-gate enable. rd_beat_valid marks the beats.
  logic r_port_clk;

  pce_clock_gate u_gate_r (
    .clk     (clk),
    .enable  (tag_count != 0),
    .scan_en (scan_en),
    .gclk    (r_port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      rd_beat_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      rd_beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge r_port_clk) begin
    rd_beat_data <= axi_rdata;
    rd_beat_last <= axi_rlast;
    rd_beat_resp <= axi_rresp;
    {rd_beat_header, rd_beat_wce} <= tag_entry[tag_read_ptr];
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(w_beat_valid && wfifo_count == WFIFO_FULL && !wfifo_pop));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(axi_rvalid && axi_rready && tag_count == 0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(axi_rvalid && axi_rready && axi_rid != 4'd0));

endmodule
