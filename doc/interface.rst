Rockfish-PCE interface
======================

Rockfish-PCE sits between the register file (north edge), the scratchpad (south edge), the L2 fabric (west end) and the compute unit's scheduler (east end). This note gives everything that can be seen at its ports and registers. The internal structure is in the design specification.

All ports are synchronous to the rising edge of ``clk``. Every output comes from a register, and no input reaches an output through logic.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - clock, 1.067 GHz (937 ps) in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - reset, active low, synchronous, shared with the interface partners
   * - ``rf_rreq_valid``, ``rf_rreq_ready``, ``rf_rreq_addr[9:0]``
     - out, in, out
     - register-file read request, one 1024-bit line
   * - ``rf_rdata_valid``, ``rf_rdata_ready``, ``rf_rdata_data[1023:0]``
     - in, out, in
     - register-file read data, in request order
   * - ``rf_wreq_valid``, ``rf_wreq_ready``, ``rf_wreq_addr[9:0]``, ``rf_wreq_data[1023:0]``
     - out, in, out, out
     - register-file line write
   * - ``sp_rreq_*``, ``sp_rdata_*``, ``sp_wreq_*``
     -
     - scratchpad, as for the register file with 512-bit data
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     -
     - AXI4 manager, 48-bit address, 512-bit data, 4-bit ID (see AXI4 port)
   * - ``cmd_req_valid``, ``cmd_req_ready``, ``cmd_req_data[63:0]``
     - in, out, in
     - preempt and resume commands
   * - ``cmd_rsp_valid``, ``cmd_rsp_ready``, ``cmd_rsp_data[63:0]``
     - out, in, out
     - free, done and error events
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - register port request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - register port acknowledge and read data
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - scan shift enable and the 16 chains; ``scan_en`` is held low in functional mode

Valid and ready
---------------

Every valid/ready pair transfers one item at a rising edge where both are high. A sender keeps valid high and its payload unchanged until the transfer. A receiver may raise or drop ready in any cycle, and no ready output of the block depends on a valid input in the same cycle. The block keeps to these rules on its outputs and expects its partners to keep to them on its inputs.

Register file and scratchpad
----------------------------

The register file has 1024 lines of 1024 bits, and the scratchpad 1024 lines of 512 bits. A line is made of 64-bit words: word ``j`` is bits ``64j+63`` to ``64j`` of a data bus. Register-file bank ``k`` holds words ``k`` and ``k+8``, and scratchpad bank ``k`` holds word ``k``. A granule is 16 lines (2 KB in the register file, 1 KB in the scratchpad), so each has 64 granules, and granule ``g`` holds lines ``16g`` to ``16g+15``.

- A read request carries a line address. The partner returns the line's data on ``*_rdata`` in request order, one or more cycles later. The block has at most 16 reads outstanding on each port.
- The block lowers ``rf_rdata_ready`` for at least one cycle after every register-file read data transfer, because each 1024-bit line takes two cycles to stage. ``sp_rdata_ready`` may stay high.
- A write request carries a line address and a whole line. Writes to one port are issued in the order of the data in the save record.
- The partner may hold ``*_wreq_ready`` low for any number of cycles. No data is lost or repeated.

AXI4 port
---------

The block is an AXI4 manager. It issues only INCR bursts of 64-byte beats (``axi_awsize`` and ``axi_arsize`` are 6), with ``axi_awlock`` 0, ``axi_awcache`` 0011 and ``axi_awprot`` 000, and the same on the read channels. These outputs are constant.

.. list-table::
   :header-rows: 1

   * - rule
     - writes
     - reads
   * - ID
     - the index of the wave context engine (0 to ``NUM_WCE``-1)
     - always 0, so data returns in request order
   * - longest burst
     - 32 beats (one register-file granule)
     - 16 beats
   * - a burst never crosses
     - a 4 KB boundary, or the end of a granule's data in the record
     - the same
   * - write strobes
     - all ones, except on a beat whose staged data had an uncorrectable error, where they are all zero
     -

``axi_bready`` and ``axi_rready`` are high whenever the block is out of reset, because every read has its staging lines reserved before its request is issued. The block may issue AW before the matching W data, and W data of one burst is never interleaved with another's. A response of SLVERR (2) or DECERR (3) is an error. OKAY and EXOKAY are successes.

Commands
--------

A command is accepted on ``cmd_req``. The block holds one command waiting behind the one that runs, and commands run one at a time in the order of acceptance. Every accepted command ends with exactly one DONE or ERROR event.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode: 1 preempt (save), 2 resume (restore); any other value ends with an ERROR event of cause 8
   * - 59:32
     - zero
   * - 31:0
     - wave mask, bit ``y`` selects wave slot ``y``

Events
------

.. list-table::
   :header-rows: 1

   * - kind (63:60)
     - fields
   * - 1 FREE
     - 56 space (0 register file, 1 scratchpad), 53:48 granule, 44:40 wave slot
   * - 2 DONE
     - 59:56 opcode of the command, 31:0 its wave mask
   * - 3 ERROR
     - 59:56 opcode, 55:52 cause, 44:40 wave slot of the first error (0 for cause 8), 31:0 wave mask

All other bits are zero.

.. list-table:: Error causes
   :header-rows: 1

   * - cause
     - meaning
   * - 1, 2
     - SLVERR or DECERR on a write response
   * - 3, 4
     - SLVERR or DECERR on read data
   * - 5
     - uncorrectable error in save staging
   * - 6
     - uncorrectable error in restore staging
   * - 7
     - a register-file or scratchpad granule of a record has no valid relocation entry
   * - 8
     - unknown opcode
   * - 9
     - uncorrectable error in a relocation, wave state or barrier entry

The first error detected gives the cause and the wave slot. An error found in staging names the wave whose line failed. For cause 5 that is the wave whose record the failing W beat belongs to, and for cause 6 the wave whose record the failing line was read from. When lines of two waves fail in one save or one resume, the event names the wave of the line whose error was detected first, as for every other cause. Errors detected in the same cycle are taken in this order: write response, read data, save staging, restore staging, tables, relocation. The ERROR event of cause 8 follows at once. For every other cause the block first drains, as described under Errors and drain.

Release 1.1 named wave slot 0 for causes 5 and 6. Release 1.2 names the failing wave.

Save record
-----------

The record of wave slot ``y`` starts at ``BASE + 64 x PITCH x y``. It is a sequence of 64-byte beats:

.. list-table::
   :header-rows: 1

   * - beats
     - content
   * - 0
     - header: words 0 to 3 zero, word 4 the wave's register-file granule mask (bit ``g`` set for each granule that it owns), word 5 its scratchpad granule mask, word 6 the wave state entry (bits 38:0), word 7 the barrier state entry named by the wave state (bits 38:0, zero when the wave state's barrier-valid bit is clear)
   * - 1 onwards
     - each owned register-file granule in ascending order, 32 beats each; line ``i`` of the granule gives beat ``2i`` (words 0 to 7) and beat ``2i+1`` (words 8 to 15)
   * - then
     - each owned scratchpad granule in ascending order, 16 beats each, line ``i`` at beat ``i``

A record therefore holds ``64 x (1 + 32 n_rf + 16 n_sp)`` bytes. A wave with four granules in each space takes 12,352 bytes, and one that owns the whole compute unit takes 196,672. PITCH must be at least the longest record divided by 64. The block does not check this, and records of waves outside the mask are not touched.

The wave state entry is opaque to the block except for bit 5 (barrier valid) and bits 4:0 (barrier index).

Preempt
-------

The selected wave slots are given to the wave context engines in ascending order. For each wave, an engine writes the header and then the data of every granule that the wave owns. The order of bursts between engines, headers included, is free. A granule is owned by wave ``y`` when its map entry is allocated and names ``y`` as the owner. When every write burst of a granule has had an OKAY response, the block clears the entry's allocated bit and sends a FREE event. The FREE events of one wave come in the order of its granules. Events of different waves may interleave. The DONE event follows the last FREE event. A selected wave that owns no granule is saved as its header alone. The wave state and barrier tables are not changed.

Resume
------

For each selected wave slot ``y``, a wave context engine reads the header of record ``y``. It writes word 6 to wave state entry ``y`` and, if word 6 has its barrier-valid bit set, word 7 to the barrier entry that word 6 names. It then reads the data of each granule ``g`` set in the register-file mask, in ascending order, and writes its 16 lines to granule ``RELOC_RF[g]`` of the register file, in line order. The scratchpad granules follow, through ``RELOC_SP``. The granule maps are not changed by a resume. The DONE event follows the last register-file or scratchpad write transfer.

The relocation entry of each granule is read when the granule's first read burst is about to be issued. An entry whose valid bit is clear ends the command with cause 7.

Errors and drain
----------------

After an error is detected, the block grants only a burst that completes a register-file line split by a granted burst. Bursts granted before the error are still issued, each once the staging buffer has room for its lines, so up to six AW and seven AR, headers included, can follow the response, staging line or table entry that carried the error. Every granted burst completes: its register-file and scratchpad reads are issued, its W beats are sent, and its response is taken. Outstanding read data is written to the register file and scratchpad as usual. No FREE event is sent after the error is detected, so every granule not freed by then stays allocated. When nothing is outstanding on any port, the ERROR event is sent and the block is idle. The destination contents of a failed resume are undefined.

Single-bit errors in staging and in the tables are corrected and counted. A double-bit error in save staging is sent with zero write strobes.

Register port
-------------

An access starts with a one-cycle pulse of ``reg_req``, with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid in that cycle. The block answers with a one-cycle pulse of ``reg_ack`` two or more cycles later, with ``reg_rdata`` valid in that cycle for a read. A request made before the previous one is acknowledged is ignored. A request made in the cycle of the previous acknowledge is accepted. Addresses are in bytes, and bits 1:0 are ignored. Reads of unmapped addresses return zero, and writes to them are acknowledged without effect.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x50434501
   * - 0x004
     - STATUS
     - RO
     - bit 0 busy, bit 1 a command waits. Busy is set at the second rising edge after a command's transfer on ``cmd_req`` when none runs, and is cleared when the command's DONE or ERROR event enters the event queue, so events may still wait for ``cmd_rsp_ready`` after it clears. Between a command and the queued one, STATUS reads 2 for one cycle.
   * - 0x008
     - BASE_LO
     - RW
     - bits 31:6 of the record base (bits 5:0 read as zero)
   * - 0x00C
     - BASE_HI
     - RW
     - bits 15:0 are bits 47:32 of the record base
   * - 0x010
     - PITCH
     - RW
     - bits 11:0, record pitch in units of 64 bytes
   * - 0x014
     - ECC_CORRECTED
     - RO, write clears
     - bits 15:0, single-bit errors corrected in staging and tables, saturating
   * - 0x018
     - ECC_UNCORRECTED
     - RO, write clears
     - bits 15:0, double-bit errors detected, saturating
   * - 0x01C
     - ERR_INJECT
     - RW
     - bit 31 armed, bit 30 buffer (0 save, 1 restore), bits 26:24 lane, bit 22 second bit enabled, bits 21:16 second bit, bits 5:0 first bit
   * - 0x100 + 4g
     - RF_MAP[g]
     - RW
     - bit 5 allocated, bits 4:0 owner wave slot
   * - 0x200 + 4g
     - SP_MAP[g]
     - RW
     - as RF_MAP
   * - 0x300 + 4g
     - RELOC_RF[g]
     - RW
     - bits 21:0 stored; bit 21 valid, bits 5:0 new granule
   * - 0x400 + 4g
     - RELOC_SP[g]
     - RW
     - as RELOC_RF
   * - 0x500 + 8y
     - WAVE_LO[y]
     - RW
     - bits 31:0 of wave state entry ``y``
   * - 0x504 + 8y
     - WAVE_HI[y]
     - RW
     - bits 6:0 are bits 38:32 of wave state entry ``y``
   * - 0x600 + 8b, 0x604 + 8b
     - BARRIER_LO[b], BARRIER_HI[b]
     - RW
     - barrier entry ``b``, as the wave state

Fields not listed read as zero. A write to WAVE_LO, WAVE_HI, BARRIER_LO or BARRIER_HI changes only its part of the 39-bit entry.

ERR_INJECT flips the chosen bit, and the second one when enabled, of the 64-bit data word of the chosen lane in the next line written into the chosen staging buffer, after its check bits are computed. Two flips in one word make an uncorrectable error. A second bit equal to the first flips it once, which is a single-bit error. A restored line that took one flip is written to the register file or scratchpad corrected. One that took two is written there with both bits flipped, and the resume ends with cause 6.

Every write to ERR_INJECT replaces the whole register, and the new value stands from the cycle of its ``reg_ack``. A write with bit 31 set arms one flip. The first line written into the chosen buffer after the write takes it, and bit 31 then clears. A write with bit 31 clear disarms. It follows that:

- a write while a flip is armed and not yet taken replaces that flip, so the last write wins;
- a write acknowledged in any cycle after the one in which a line took the previous flip arms a new flip, which a later line takes;
- exactly one line is flipped for each arming write that no other write replaces before a line takes its flip, and no line takes two.

On restore, the line of an AXI read beat takes the value that stands in the cycle in which the beat is transferred. A beat transferred in the cycle of an arming write's ``reg_ack`` takes the new flip, and a beat transferred one cycle earlier takes the flip armed before, if there is one. Header beats are not staged and take no flip. Bit 31 reads 0 in every read acknowledged four or more cycles after the beat that took the flip, and reads 1 in reads acknowledged before that, unless another write has changed it.

On save, the order in which lines are written into the buffer is the block's own, so a flip armed while a preempt runs can land on any beat of the record that is staged after the write. Bit 31 reads 0 in every read acknowledged after the W beat that carries the flipped word has been transferred.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a register write to BASE, PITCH, a map, a relocation entry or a state entry while STATUS.busy is set
     - acknowledged without effect, so the running command sees the values it started with. A BASE or PITCH write acknowledged up to three cycles after the transfer on ``cmd_req`` of a command that finds none running, or a table write acknowledged up to four cycles after it, still acts, and the command uses it. A BASE or PITCH write taken in the one cycle between a command and the queued one, in which STATUS reads 2, acts, and the queued command uses it.
   * - a register read of a table entry while a command runs
     - returns the entry as it stands, with the engine's accesses served first, so the acknowledge may be late
   * - a register read of a map entry in the cycle its granule is freed
     - returns the old or the new value; the order is free
   * - a command while another runs
     - waits in the queue (one place), and ``cmd_req_ready`` is low while the place is taken. It starts once the first command's DONE or ERROR event has entered the event queue, which can be before that event is transferred on ``cmd_rsp``, so its requests and FREE events can come while earlier events still wait.
   * - a resume of a context whose preempt is still running
     - runs after the preempt ends, as any queued command
   * - two waves of one resume whose headers name the same barrier entry
     - the entry ends with word 7 of one of them, and which one is free
   * - two wave context engines on one port
     - bursts are granted one at a time, round robin, except that a burst that ends in the middle of a register-file line is followed by the same engine's next burst; the order between engines is otherwise free
   * - an ERR_INJECT write while a flip is armed and no line has taken it
     - replaces the flip, and the first line after the write takes the new value
   * - an ERR_INJECT write with bit 31 set, acknowledged in the cycle after a line took the previous flip or later
     - arms a new flip for the first line after the write, so both flips land, each on its own line
   * - save and restore staging on one lane
     - independent; they never meet
   * - a wave slot selected twice (it cannot be, one bit per slot)
     - not applicable

Reset
-----

``rst_n`` is sampled by two registers and then one register in each unit, so the block enters reset on the third rising edge after ``rst_n`` is first seen low, and leaves it on the third rising edge after ``rst_n`` is first seen high. ``rst_n`` must stay low for at least four cycles. While the internal reset is asserted every valid and ready output is low, so no port accepts a transfer. Transactions outstanding when ``rst_n`` falls are abandoned on both sides, because ``rst_n`` also resets the interface partners.

The AXI4 valids are the exception to the three-edge entry. ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are cleared by ``rst_n`` itself: they are low after the first rising edge that samples ``rst_n`` low, and stay low until the internal reset has ended. This is the earliest a registered output can follow a synchronous reset, and it meets the AXI4 rule that a manager drives its valids low during reset for every edge but the first, at which the subordinate is already in reset. The other outputs are not defined during the first three cycles after ``rst_n`` falls, and the partners, being in reset, ignore them.

.. list-table:: Outputs after ``rst_n`` is first sampled low at edge 0
   :header-rows: 1

   * - outputs
     - after edge 0
     - after edges 1 and 2
     - after edge 3 and while the internal reset lasts
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``
     - low
     - low
     - low
   * - every other valid and ready output
     - not defined
     - not defined
     - low

Reset clears the command and event queues, the registers at 0x000 to 0x01C and the granule maps. It does not clear the relocation, wave state and barrier tables, and software writes them before use. In the first cycle after the internal reset ends every ready output of the block may be high and every port accepts a transfer.

Throughput and latency
----------------------

With every ready high and the partner latencies of the testbench (see the design specification), a full compute unit of 16 waves, each with four granules in each space, saves in at most 3,150 cycles from the preempt command's transfer to its DONE event. The restore latency, from the edge that accepts the last AXI read beat of a register-file line to the edge that launches that line on ``rf_wreq``, is at most 8 cycles when nothing else waits.
