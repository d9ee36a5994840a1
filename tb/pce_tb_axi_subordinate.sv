`timescale 1ns / 1ps

module pce_tb_axi_subordinate
  import rockfish_pce_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  input  axi_knobs_t   knobs,
  input  logic         inject_valid,
  input  logic         inject_read,
  input  logic [41:0]  inject_beat,
  input  logic [1:0]   inject_resp,
  input  logic         judge,
  output int           errors,
  output int           open_writes,
  output int           open_reads
);

  typedef struct {
    logic [3:0]  id;
    logic [41:0] beat;
    int          len;
    int          done;
  } write_burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strb;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [3:0]  id;
    logic [1:0]  resp;
    int unsigned due;
  } response_t;

  typedef struct {
    logic [3:0]  id;
    logic [41:0] beat;
    int          len;
    int          sent;
    int unsigned due;
  } read_burst_t;

  logic [511:0] mem [logic [41:0]];
  logic [1:0]   write_errors [logic [41:0]];
  logic [1:0]   read_errors [logic [41:0]];

  write_burst_t aw_queue [$];
  write_beat_t  w_queue [$];
  response_t    b_queue [$];
  read_burst_t  ar_queue [$];

  logic [63:0] random_state = 64'd0;
  int unsigned cycle = 0;
  int          r_index = 0;

  // OUTPUT STABILITY
  logic         aw_waiting = 1'b0;
  logic [72:0]  aw_held = '0;
  logic         w_waiting = 1'b0;
  logic [576:0] w_held = '0;
  logic         ar_waiting = 1'b0;
  logic [72:0]  ar_held = '0;

  initial begin
    errors = 0;
    open_writes = 0;
    open_reads = 0;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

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
    $display("ERROR AXI subordinate at cycle %0d: %0s", cycle, text);
  endtask

  function automatic logic [1:0] success();
    return chance(knobs.exokay_pct) ? 2'b01 : 2'b00;
  endfunction

  task automatic check_address(input string channel, input logic [3:0] id, input logic [47:0] addr, input logic [7:0] len,
                               input logic [2:0] size, input logic [1:0] burst, input logic lock, input logic [3:0] cache,
                               input logic [2:0] prot, input int longest);
    if (size !== 3'd6) report($sformatf("%0s size %0d, only 6 (64 bytes) is allowed", channel, size));
    if (burst !== 2'b01) report($sformatf("%0s burst type %0d, only INCR is allowed", channel, burst));
    if (lock !== 1'b0 || cache !== 4'b0011 || prot !== 3'b000) report($sformatf("%0s lock, cache or prot not constant", channel));
    if (addr[5:0] !== 6'd0) report($sformatf("%0s address %h not aligned to 64 bytes", channel, addr));
    if (int'(len) + 1 > longest) report($sformatf("%0s burst of %0d beats, at most %0d allowed", channel, int'(len) + 1, longest));
    if (int'(addr[11:6]) + int'(len) > 63) report($sformatf("%0s burst at %h of %0d beats crosses 4 KB", channel, addr, int'(len) + 1));
    if ($isunknown({id, addr, len})) report($sformatf("%0s payload unknown", channel));
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ERROR INJECTION
  always @(posedge clk) begin
    if (inject_valid) begin
      if (inject_read) read_errors[inject_beat] = inject_resp;
      else write_errors[inject_beat] = inject_resp;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      ar_queue.delete();
      open_writes = 0;
      open_reads = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      ar_waiting <= 1'b0;
      if (random_state == 0) random_state = {32'd0, knobs.seed} ^ 64'hA5A5_0000_0000_0001;
    end else begin

      // held requests
      if (judge) begin
        if (aw_waiting && (!awvalid || {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot} !== aw_held)) begin
          report("AW dropped or changed before AWREADY");
        end
        if (w_waiting && (!wvalid || {wdata, wstrb, wlast} !== w_held)) report("W dropped or changed before WREADY");
        if (ar_waiting && (!arvalid || {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot} !== ar_held)) begin
          report("AR dropped or changed before ARREADY");
        end
        if ($isunknown({awvalid, wvalid, arvalid, bready, rready})) report("a valid or ready output is unknown");
        if (wvalid && $isunknown({wdata, wstrb, wlast})) report("W payload unknown");
      end
      aw_waiting <= awvalid && !awready;
      aw_held <= {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot};
      w_waiting <= wvalid && !wready;
      w_held <= {wdata, wstrb, wlast};
      ar_waiting <= arvalid && !arready;
      ar_held <= {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot};

      // write address
      if (awvalid && awready) begin
        write_burst_t burst;
        check_address("AW", awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, 32);
        if (int'(awid) >= NUM_WCE) report($sformatf("AWID %0d is not a wave context engine", awid));
        burst.id = awid;
        burst.beat = awaddr[47:6];
        burst.len = int'(awlen);
        burst.done = 0;
        aw_queue.push_back(burst);
        open_writes++;
      end

      // write data, before or after AW
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        w_queue.push_back(beat);
      end
      while (aw_queue.size() != 0 && w_queue.size() != 0) begin
        write_burst_t burst;
        write_beat_t beat;
        logic [41:0] address;
        logic [511:0] merged;
        burst = aw_queue[0];
        beat = w_queue.pop_front();
        address = burst.beat + 42'(burst.done);
        if (beat.last !== (burst.done == burst.len)) begin
          report($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", beat.last, burst.done + 1, burst.len + 1, {burst.beat, 6'd0}));
        end
        merged = mem.exists(address) ? mem[address] : unwritten_beat(address);
        for (int byte_index = 0; byte_index < 64; byte_index++) begin
          if (beat.strb[byte_index]) merged[8*byte_index +: 8] = beat.data[8*byte_index +: 8];
        end
        if (beat.strb != 0) mem[address] = merged;
        burst.done++;
        if (burst.done > burst.len) begin
          response_t response;
          void'(aw_queue.pop_front());
          response.id = burst.id;
          response.resp = success();
          for (int index = 0; index <= burst.len; index++) begin
            if (write_errors.exists(burst.beat + 42'(index))) begin
              response.resp = write_errors[burst.beat + 42'(index)];
              write_errors.delete(burst.beat + 42'(index));
            end
          end
          response.due = cycle + pick(knobs.b_latency_min, knobs.b_latency_max);
          b_queue.push_back(response);
        end else begin
          aw_queue[0] = burst;
        end
      end

      // write responses
      if (bvalid && bready) begin
        open_writes--;
      end
      if (!bvalid || bready) begin
        int chosen;
        int eligible [$];
        logic [15:0] seen;
        chosen = -1;
        seen = '0;
        eligible.delete();
        for (int index = 0; index < b_queue.size(); index++) begin
          if (!seen[b_queue[index].id]) begin
            seen[b_queue[index].id] = 1'b1;
            if (b_queue[index].due <= cycle + 1) eligible.push_back(index);
          end
          if (knobs.reorder == 0) break;
        end
        if (eligible.size() != 0) begin
          chosen = (knobs.reorder != 0) ? eligible[pick(0, eligible.size() - 1)] : eligible[0];
          bvalid <= 1'b1;
          bid <= b_queue[chosen].id;
          bresp <= b_queue[chosen].resp;
          b_queue.delete(chosen);
        end else begin
          bvalid <= 1'b0;
        end
      end

      // read address
      if (arvalid && arready) begin
        read_burst_t burst;
        check_address("AR", arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, 16);
        if (arid != 0) report($sformatf("ARID %0d, every read must carry ID 0", arid));
        burst.id = arid;
        burst.beat = araddr[47:6];
        burst.len = int'(arlen);
        burst.sent = 0;
        burst.due = cycle + pick(knobs.r_latency_min, knobs.r_latency_max);
        ar_queue.push_back(burst);
        open_reads++;
      end

      // Keep each ID in order and, when reordering, interleave beats of different IDs.
      if (rvalid && rready) begin
        read_burst_t burst;
        burst = ar_queue[r_index];
        burst.sent++;
        if (burst.sent > burst.len) begin
          ar_queue.delete(r_index);
          open_reads--;
        end else begin
          ar_queue[r_index] = burst;
        end
      end
      if (!rvalid || rready) begin
        int eligible [$];
        logic [15:0] seen;
        seen = '0;
        eligible.delete();
        for (int index = 0; index < ar_queue.size(); index++) begin
          if (!seen[ar_queue[index].id]) begin
            seen[ar_queue[index].id] = 1'b1;
            if (ar_queue[index].due <= cycle + 1) eligible.push_back(index);
          end
          if (knobs.reorder == 0) break;
        end
        if (eligible.size() != 0 && !chance(knobs.r_gap_pct)) begin
          read_burst_t burst;
          logic [41:0] address;
          r_index = (knobs.reorder != 0) ? eligible[pick(0, eligible.size() - 1)] : eligible[0];
          burst = ar_queue[r_index];
          address = burst.beat + 42'(burst.sent);
          rvalid <= 1'b1;
          rid <= burst.id;
          rdata <= mem.exists(address) ? mem[address] : unwritten_beat(address);
          rlast <= (burst.sent == burst.len);
          if (read_errors.exists(address)) begin
            rresp <= read_errors[address];
            read_errors.delete(address);
          end else begin
            rresp <= success();
          end
        end else begin
          rvalid <= 1'b0;
        end
      end

      // next cycle's readies
      awready <= chance(knobs.aw_ready_pct);
      wready <= chance(knobs.w_ready_pct);
      arready <= chance(knobs.ar_ready_pct);
    end
  end

endmodule
