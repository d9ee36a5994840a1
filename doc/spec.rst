Rockfish-PCE design specification
=================================

Rockfish-PCE is the preemption context checkpoint engine of one GPU compute unit. When a safety-critical frame preempts the compute unit, the engine streams the registers, scratchpad range, wave state and barrier state of each selected wave to memory over AXI4. It skips unallocated granules and frees each granule once its writes are acknowledged, so that the high-priority waves can start there. On resume it reads a saved context back and writes each granule to the place that its relocation entry names.

The block is one flat level in ASAP7 at 1.067 GHz (937 ps), with 22 SRAM macros. What is seen at its ports and registers is in the interface note, which this specification does not repeat. Figures that rest on the SRAM macros' typical-only timing views are estimates.

Storage model
-------------

.. list-table::
   :header-rows: 1

   * - resource
     - size
     - line
     - granule
     - banks
   * - register file
     - 128 KB, 1024 lines
     - 1024 bits, 16 words
     - 16 lines, 2 KB, 64 granules
     - bank ``k`` holds words ``k`` and ``k+8``
   * - scratchpad
     - 64 KB, 1024 lines
     - 512 bits, 8 words
     - 16 lines, 1 KB, 64 granules
     - bank ``k`` holds word ``k``

Banks 0 to 7 run west to east. A full compute unit is 16 waves, each with 8 KB of registers (4 granules) and 4 KB of scratchpad (4 granules), 192 KB in all. There are 32 wave slots and 32 barriers.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - module
     - place
     - function
   * - ``pce_axi_manager``
     - west
     - AW, W, B, AR and R port registers, AW and W-length queues, the W FIFO's count and fill, the W output buffer, ``axi_wstrb`` and ``axi_wlast``, the read tag queue
   * - ``pce_lane`` (x8)
     - lane ``k``
     - rf and sp port registers of word lane ``k``, save and restore staging macros, SEC-DED encode and decode, the restore crossing station, word ``k`` of the W FIFO
   * - ``pce_check_lane``
     - lane C
     - the two check macros, which hold the eight check bytes of each staged line, and the bad-beat bit of the W FIFO
   * - ``pce_w_fifo_slice``
     - lane ``k``, lane C
     - one slice of the W FIFO, 64 bits wide in a lane and 1 bit in lane C, with its own pointers
   * - ``pce_staging_ctrl``
     - over lane C
     - line pointers, reservations and release of both staging buffers, rf and sp request and control port registers, the restore stall, error injection, broadcast to the lanes
   * - ``pce_sequencer``
     - east
     - command execution, wave assignment to WCEs, burst arbitration, table access, events, the drain
   * - ``pce_wce`` (x ``NUM_WCE``)
     - east
     - one wave at a time, and the frees of its earlier save waves: header, save addresses, burst cutting, relocation, free accounting
   * - ``pce_scanner``
     - east
     - the owner masks of a wave in both granule maps
   * - ``pce_cmd_port``, ``pce_reg_port``
     - east
     - command and event queues; register port, register map, granule maps and the four small macros with their codecs
   * - ``pce_reset_ctrl``
     - east
     - the two reset sampling registers
   * - ``pce_secded_enc``, ``pce_secded_dec``
     - all
     - Hsiao SEC-DED for (72,64), (28,22) and (46,39)
   * - ``pce_rf2p_128x64``, ``pce_ram_64x28``, ``pce_ram_32x46``, ``pce_clock_gate``
     - all
     - wrappers of the macros and of the ICG cell

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - word
     - code
   * - save staging
     - fakeregfile_128x64
     - 9
     - lane ``k``: data word ``k`` of the line; lane C: byte ``k`` is the check byte of word ``k``
     - Hsiao (72,64)
   * - restore staging
     - fakeregfile_128x64
     - 9
     - as save staging
     - (72,64)
   * - relocation
     - fakeram7_64x28
     - 2
     - bits 21:0 data (21 valid, 5:0 new granule), 27:22 check
     - (28,22)
   * - wave and barrier state
     - fakeram_32x46
     - 2
     - bits 38:0 data, 45:39 check
     - (46,39)

Each staging buffer holds 128 lines of 64 bytes, one AXI beat per line. The two-port staging macro writes on ``wclk`` with ``wen_in`` and a full ``wmask_in`` and reads on ``rclk`` with ``ren_in``; both clocks are ``clk``. Read data is valid 218 ps after the edge (240 ps derated) and changes only at the next read. Without a read the output is undefined, so a stalled stage reads its line again. A line is never read at the edge that writes it. The small macros are single-port, with the read data of the addressed entry valid after the edge that has ``ce_in`` high and ``we_in`` low.

The Hsiao code of each width is built by a constant function in ``pce_secded_enc`` from odd-weight columns, with the weight-1 columns for the check bits. The decoder gives the corrected data, a single-error flag and a double-error flag. An all-zero word with all-zero check bits is a valid codeword.

Save path
---------

1. The sequencer grants one burst at a time to ``pce_staging_ctrl``, with its source (header, rf or sp), its first beat and its length. The staging control reserves the burst's lines, in grant order, and the sequencer hands the AW to the AXI manager in the same order. W data therefore leaves the save buffer in AW order.
2. The staging control issues the rf or sp reads of the burst, one rf line every two cycles or one sp line every cycle, and queues the staging line of each read. An rf line fills two staging lines (words 0 to 7, then 8 to 15). An rf burst that ends on the first half of a line reserves one line more, which the same WCE's next burst uses (see Arbitration).
3. Read data is captured by the lanes' port registers. The staging control owns the save macros' single write port and gives each cycle to one source: the first half of an rf line in the cycle after its capture, the second half in the cycle after that, an sp line in the cycle after its capture, or the header. It raises ``rf_rdata_ready`` and ``sp_rdata_ready`` only for cycles whose write slot is free, so nothing waits in the lanes.
4. Each lane encodes its word and writes it, and sends its check byte to lane C, which writes the check word of the line at the same edge.
5. The staging control reads the oldest written line when the W FIFO has a credit (S0). Each lane registers the data and syndrome (S1) and then the corrected word and the error flags (S2). The beat enters the W FIFO slice of its lane at the next edge (S3). The FIFO holds 8 beats, and a credit returns when a beat leaves it, which covers the loop from a low ``axi_wready`` to the last read already issued.
6. A beat leaves the FIFO into a two-entry W output buffer in the AXI manager once its burst length is known and an entry is free. The fill is decided from registered state alone, and ``axi_wready`` only advances the head pointers, the entry count and ``axi_wvalid``. ``axi_wdata``, ``axi_wstrb`` and ``axi_wlast`` come from the head entry through a 2:1 mux. An entry sent in one cycle is filled again in the next while the other entry is on the port, so one beat a cycle still flows.

W FIFO in the lanes
~~~~~~~~~~~~~~~~~~~

The FIFO entries are cut by word. Lane ``k`` holds word ``k`` of all 8 entries and lane C holds the bad-beat bit, so a bit of W data crosses the west end once, from its lane's FIFO head to the W output buffer. Up to release 1.2 the 513-bit FIFO stood in the AXI manager and spread from the west block over lanes 0 and 1, and a W bit crossed x = 80 um up to four times. Its input register (S3) was the station that carried the beat from the lanes to the west block. A slice stands beside its lane's S2 register, so the station is gone and the entries take the S2 word directly.

Each slice keeps its own copies of the control that its registers need, all reset by the slice's own ``rst``:

- the write pointer, which advances with ``w_beat_valid``;
- the read pointer, which advances with ``w_fill``.

Each entry is held by a clock gate on ``w_beat_valid`` and its write pointer. The read pointer is a plain register with an enable, not a gated one, because a gate's enable must settle before the gate's early clock edge and ``w_fill`` comes from the west block. The head of each slice, the entry at its read pointer, goes to the AXI manager through an 8:1 mux in the slice. The AXI manager keeps the FIFO's count, the W-length queue, ``w_fill`` and ``w_credit``. Its fill clock gate now holds only the output buffer's fill pointer, the beat count and the W-length read pointer. Every copy of a pointer sees the same enable at the same edge as the count, so all slices and the count move together. With the station gone, a beat reaches the FIFO a cycle earlier, and W beats can leave the port a cycle earlier than in release 1.2. Their order, contents and handshakes are unchanged, and so is every other port.

The credit loop is one cycle shorter. A save read issued in cycle ``c`` (``sv_ren``, S0) spends one credit. Its data is taken at S1 at the end of ``c+1`` and at S2 at the end of ``c+2``, and the beat is written into its entry at the end of ``c+3``. The beat can leave for the output buffer in ``c+4``, ``w_credit`` returns the credit in ``c+5``, and a read in ``c+6`` can spend it. A stream of one beat a cycle therefore needs 6 credits, and the FIFO keeps its 8. The credits alone keep the FIFO from overflowing, however long ``axi_wready`` stays low.

The new wires are timed in one cycle of 937 ps:

- ``w_beat_valid`` runs from the staging control over lane C to the entry gates and write pointer of every slice, at most about 140 um.
- ``w_fill`` is formed in the AXI manager from registered state (FIFO count, W-length count and output-buffer count) and runs to the read pointer of every slice, up to lane 7, about 280 um from the west block.
- The head of each slice runs from its read pointer through the 8:1 mux to the output buffer entries in the west block, about 280 um for lane 7.

Each of these has one gate level or a mux ahead of the wire, about 150 ps at SS, so the repeated wire has more than half the cycle. ``axi_wready`` reaches no new register.

The header is written into lanes 4 to 7 (words 4 to 7) from the sequencer, and lanes 0 to 3 write zero. A beat with an uncorrectable word is sent with zero strobes and raises cause 5.

Restore path
------------

The restore path is counted from the edge E0 that accepts the last R beat of a register-file line.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - E0
     - R beat in the AXI read port register
     - west block
   * - E1
     - crossing station in each lane
     - south band over lane ``k``
   * - E2
     - SEC-DED encode and restore macro write
     - lane channel
   * - E3
     - restore macro read
     - lane channel
   * - E4
     - data and syndrome registered
     - lane channel
   * - E5
     - corrected word registered, first half moved to the half register
     - north and south bands
   * - E6
     - rf or sp write port register loaded, data launched
     - north or south band

This gives 6 cycles against the limit of 8, leaving two for stations that placement may call for. The staging control reads a line at the edge after its write, when no older line waits. A register-file line is joined at E6 from the half register (word ``k``) and the second half's corrected word (word ``k+8``).

Stages E3 to E6 and the restore read address move together. They hold when the rf write port register holds a line that ``rf_wreq_ready`` does not take, or the sp one does likewise. The raw ready drives only the clock gate enables of these stages in every lane and the read pointer. While they hold, the macro reads the same line again, so its output is kept. A restore line is released when its data is captured at E4, so a new read burst can never overwrite a line that a stalled stage still needs.

Header beats of a restore are not staged. The AXI manager marks them from its read tag queue. Lanes 4 to 7 hold them in their stations at E1 and the sequencer copies words 4 to 7 at E2.

Every restore read is reserved before its AR is issued: the burst's lines and a descriptor that gives the destination space and first destination beat (rf line times two plus half, or sp line). The staging control walks the descriptors to give each line read its destination.

Save addresses and bursts
-------------------------

The record of wave slot ``y`` starts at ``BASE + (y x PITCH) << 6``. As in "An Efficient 2-dimensional Addressing Mode for Image Processor", Section III.2, a pitch that is a multiple of a power of two turns the multiply into a narrow product and a shift: PITCH holds pitch/64 in 12 bits, so the product is 5 x 12 bits, shifted by 6. A record can reach 262,080 bytes, above the 196,672 of a wave that owns the whole compute unit.

A WCE cuts each granule's data into bursts at every 4 KB boundary and at the granule's end, and a read burst also ends 16 beats after its start. A write burst therefore has at most 32 beats, and each read burst needs one relocation entry. A register-file granule is 1 or 2 write bursts and 2 or 3 read bursts, a scratchpad granule 1 or 2 of either. The header is a burst of one beat.

When a WCE starts a granule on save, it pushes an entry with the granule's burst count into its free queue. Each OKAY write response of its ID decrements the oldest entry (responses of one ID arrive in order), and an entry that reaches zero and is not the header's is freed: the map entry's allocated bit is cleared, its owner is kept, and a FREE event is sent. Because the count is loaded before the first burst, a stalled read port cannot bring it to zero early.

Each entry also keeps the wave slot of its granule. A WCE ends a save wave when the wave's last burst is granted and takes its next wave while entries of its earlier waves, up to the queue's four, still wait for their responses, so the set-up of the next wave (product, base, state and barrier reads, header) overlaps the last data of the earlier one. A free carries the slot of its entry, and the oldest entry that waits for a response gives the slot of a failing write response (causes 1 and 2). The header needs room in the queue (four entries) like a granule, and frees wait while the WCE offers a table access of its own.

Arbitration
-----------

The sequencer grants bursts one at a time, round robin over the WCEs that have one ready, in save and restore alike. A burst that ends on the first half of a register-file line is followed by the same WCE's next burst, because its second half is already in flight (save) or must follow it into the half register (restore). Table accesses (maps, relocation, state) go through one port of ``pce_reg_port`` and are granted to one WCE at a time, ahead of the register port.

Commands, waves and the drain
-----------------------------

The sequencer takes a command from the queue, gives the selected wave slots to free WCEs in ascending order, and sends DONE when every WCE is idle with an empty free queue and nothing is outstanding on any port. On save a WCE reads the wave state entry and, when it is valid, the barrier entry, gets the owner masks from the scanner, sends the header burst, and then walks the masks with a find-first. On resume it reads the header, writes the state entries, and then walks the header's masks, reading the relocation entry of each granule before its first burst.

After the first error the sequencer stops freeing and grants only a burst that completes a register-file line split by a granted burst (see Arbitration). Bursts granted before the error are still issued, each once the staging buffer has room for its lines, and complete, their reads included. Up to six AW and seven AR, headers included, can therefore follow the response, staging line or table entry that carried the error. On each channel they are the three granted bursts that the sequencer holds and the two in the AXI manager's queue, with one write burst or two read bursts that complete a split line. Two read bursts can be needed because a register-file granule cut at a 4 KB boundary in the middle of a line is cut in the middle of a line again 16 beats later. When the staging buffers are empty, every granted write burst has its response and every granted read burst its last beat, the ERROR event is sent.

An ERROR event of cause 5 or 6 names the wave of the failing line. The block keeps a tag for each burst, not for each staging line, and relies on the order that the staging buffers already keep. On save, a write burst carries its 5-bit wave slot from the grant through the AW queue into the W-length queue of the AXI manager, which holds it beside the length of each of its 8 bursts. A beat with an uncorrectable word is reported with that slot as it enters the W output buffer, and the sequencer takes the slot of the first such report after the error, however far the burst's WCE has moved on. The queue needs no limit of its own, since the AXI manager takes no AW while it is full. On restore, each of the 16 descriptors of the staging control holds the 5-bit slot of its burst, a limit that the restore ready already enforces. A line carries the slot from E3 to E5 and out beside ``rs_ecc_fatal``, because its descriptor can be reserved again once E3 has passed it. The tags take 173 flops: 46 in the AXI manager, 22 in the sequencer and 105 in the staging control. The free queues' slots add 20 flops to each WCE.

Unit interfaces
---------------

All signals are synchronous to ``clk``, and every unit has one register stage of its own on the internal reset ``rst`` (active high). A valid/ready pair follows the rule of the interface note. Pulses last one cycle.

Sequencer to staging control:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``sv_valid``, ``sv_ready``
     - save burst grant, taken when both are high
   * - ``sv_src[1:0]``
     - 0 header, 1 rf, 2 sp
   * - ``sv_beat[10:0]``
     - first source beat: rf line x 2 + half, or sp line
   * - ``sv_beats[5:0]``
     - 1 to 32
   * - ``hdr_wdata[255:0]``
     - header words 4 to 7, held from the grant until ``sv_hdr_taken``
   * - ``sv_hdr_taken``
     - pulse from the staging control when the header line is written
   * - ``rs_valid``, ``rs_ready``
     - restore burst reservation
   * - ``rs_space``
     - 0 rf, 1 sp
   * - ``rs_beat[10:0]``
     - first destination beat: rf line x 2 + half, or sp line
   * - ``rs_beats[4:0]``
     - 1 to 16
   * - ``rs_slot[4:0]``
     - wave slot of the restore burst
   * - ``stg_save_idle``, ``stg_restore_idle``
     - no line reserved or held, no read outstanding, no port register holding data
   * - ``sv_ecc_fatal``, ``rs_ecc_fatal``
     - pulse on a staging read with an uncorrectable word
   * - ``rs_ecc_slot[4:0]``
     - wave slot of the line of ``rs_ecc_fatal``

Staging control and lanes to the AXI manager:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``w_beat_valid``, ``w_beat_bad``
     - from the staging control at S2; ``w_beat_valid`` to the AXI manager, the lanes and lane C, ``w_beat_bad`` to lane C only
   * - ``w_head_data[511:0]``
     - word ``k`` from the W FIFO head of lane ``k``
   * - ``w_head_bad``
     - the bad-beat bit of the W FIFO head, from lane C
   * - ``w_fill``
     - from the AXI manager to the lanes and lane C: the head beat moves into the W output buffer, and every read pointer advances
   * - ``w_credit``
     - pulse from the AXI manager when a beat leaves the W FIFO

AXI manager to the lanes, staging control and sequencer (all from the R port register, E0):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``rd_beat_valid``, ``rd_beat_last``, ``rd_beat_header``
     - an R beat was taken; last of its burst; it is a header beat
   * - ``rd_beat_wce[2:0]``, ``rd_beat_resp[1:0]``
     - the WCE of a header beat, and the beat's response
   * - ``rd_beat_data[511:0]``
     - word ``k`` to lane ``k``
   * - ``hdr_rdata[255:0]``
     - lanes 4 to 7's station registers, to the sequencer

Sequencer and AXI manager:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``aw_valid``, ``aw_ready``, ``aw_addr[47:0]``, ``aw_len[7:0]``, ``aw_id[3:0]``
     - a write burst, in grant order; the AXI manager queues AW and the burst length for W
   * - ``ar_valid``, ``ar_ready``, ``ar_addr[47:0]``, ``ar_len[7:0]``, ``ar_header``, ``ar_wce[2:0]``
     - a read burst; header and WCE go into the read tag queue
   * - ``b_valid``, ``b_id[3:0]``, ``b_resp[1:0]``
     - a write response was taken
   * - ``w_bad_fill``, ``w_bad_wce``
     - a beat with an uncorrectable word entered the W output buffer, and the engine of its burst

Staging control and lanes (broadcast; ``k`` is the lane index):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``sv_wen``, ``sv_waddr[6:0]``, ``sv_wsel[1:0]``
     - save write: 0 rf first half (word ``k`` of the rf port register), 1 rf second half (word ``k+8``, held), 2 sp port register, 3 header
   * - ``sv_ren``, ``sv_raddr[6:0]``
     - save read (S0)
   * - ``rf_rdata_take``, ``sp_rdata_take``
     - enable of the lanes' rf and sp read data port registers (the registered ready)
   * - ``rs_wen``, ``rs_waddr[6:0]``
     - restore write from the station (E2)
   * - ``rs_ren``, ``rs_raddr[6:0]``
     - restore read (E3)
   * - ``rs_advance``
     - stages E3 to E6 move
   * - ``rs_e5_kind[1:0]``, ``rs_e6_kind[1:0]``
     - 0 none, 1 rf first half, 2 rf second half, 3 sp
   * - ``flip_lane[2:0]``, ``flip_first_bit[5:0]``, ``flip_second_enable``, ``flip_second_bit[5:0]``, ``sv_flip``, ``rs_flip``
     - error injection for the next write of each buffer; each lane decodes the bit numbers into its own mask, which keeps the broadcast to 16 wires
   * - ``chk_wr_sv[7:0]``, ``chk_wr_rs[7:0]``
     - lane to lane C: the check byte being written
   * - ``chk_rd_sv[63:0]``, ``chk_rd_rs[63:0]``
     - lane C to the lanes: the check word read; lane ``k`` takes byte ``k``
   * - ``sv_single``, ``sv_double``, ``rs_single``, ``rs_double``
     - lane flags at S2 and E5, collected by the staging control

Sequencer and register port:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``cfg_base[47:6]``, ``cfg_pitch[11:0]``
     - record base and pitch
   * - ``busy``
     - a command runs; table and configuration writes from the register port are ignored
   * - ``tbl_req``, ``tbl_we``, ``tbl_sel[2:0]``, ``tbl_index[5:0]``, ``tbl_wdata[38:0]``
     - engine access: 0 rf map, 1 sp map, 2 relocation rf, 3 relocation sp, 4 wave state, 5 barrier
   * - ``tbl_ack``, ``tbl_rdata[38:0]``, ``tbl_err``
     - two cycles after ``tbl_req``, always, with corrected data and the uncorrectable flag
   * - ``rf_map_alloc[63:0]``, ``rf_map_owner[319:0]``, ``sp_map_alloc[63:0]``, ``sp_map_owner[319:0]``
     - the maps, to the scanner
   * - ``ecc_corr_inc[1:0]``, ``ecc_uncorr_inc[1:0]``
     - from the staging control, one bit for each buffer
   * - ``inj_*``
     - the ERR_INJECT fields to the staging control, ``inj_written`` (the register was written at the last edge), and ``inj_taken`` back

Sequencer and command port: ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]`` from the command queue, and ``evt_valid``, ``evt_ready``, ``evt_data[63:0]`` into the event queue (4 entries).

Reset
-----

``pce_reset_ctrl`` samples ``rst_n`` in two registers at the east end, and every unit, each lane included, registers the result once more as its own ``rst``. The block therefore enters reset three edges after ``rst_n`` is first seen low. The minimum assertion of four cycles gives every register at least one cycle of ``rst``. All control registers reset synchronously. Data registers, the staging macros and the small macros do not, because every use of them is qualified by a valid bit that does reset. Clock gates of reset registers are enabled while ``rst`` is high. Ready and valid outputs are reset low and rise in the cycle after ``rst`` ends.

Scan and clock gating
---------------------

Every flop is a scan flop, in 16 chains stitched by location, and ``scan_en`` is buffered as a tree. Wide registers are held by ``pce_clock_gate``, an ICG cell whose SE pin is tied to ``scan_en``. In each lane one gate holds each of the rf read port register, the sp read port register, the rf second-half register, the restore station, the restore stages E4 to E6, and each of the 8 W FIFO entries. Lane C has the eight gates of the bad-beat bit's slice. Synthesis may gate other enabled registers.

Floorplan
---------

The block fills a strip between the register file on the north edge and the scratchpad on the south edge. Data flows north-south through the lanes and east-west along the bands, so the floorplan follows the lanes.

- The 18 staging macros stand in a band across the middle of the strip, two per lane. In a lane the restore macro is mirrored (MY) on the west and the save macro stays R0 on the east, so both pin edges face a channel of about 10 um between them. The lane pitch is 2 x 8.36 + 10, about 27 um, because the back-to-back macro edges have no pins. Those edges stand one placement site apart, because a slit under the routing spacing between two macro obstructions is a routing fault.
- Lane order from west to east is 0, 1, 2, 3, C, 4, 5, 6, 7. Each lane sits between its register-file bank and its scratchpad bank, and lane C is in the middle because every lane exchanges check bytes with it.
- A north band of about 22 um holds the rf port registers, and carries the W FIFO heads west to the W output buffer. A south band of the same height holds the sp port registers and the crossing stations and carries the R data east. The through parts of these buses also run on M6 over the macro band.
- The west block, 60.4 um wide, holds the AXI manager and its 1,258 pins on M4 and M6. The east block, 62.6 um, holds the sequencer, the WCEs, the scanner, the register and command ports and the four small macros. The staging control sits over lane C, from where its controls are broadcast.
- A channel of 6 um centred on the staging band's west edge is kept free of cells, so that local wiring does not take the tracks on which every bus between the west block and the lanes crosses. Without it that crossing used 78% of its tracks at global route, against the 75% that review finding R10 allows.
- Between that channel and the east edge of lane 1 the buses cross only on the strips north and south of the macros. A W FIFO slice, registered at both ends, has no place of its own by wire length, so placement moves a slice that the first placement leaves on that stretch to its nearer side: into the west block, or into the lane pitch east of lane 1. The AXI manager's registers and clock gates are moved into the west block, all but its R beat registers, which capture ``axi_rdata`` and would need hold cells beside the ports. Both are held through the timing-driven placement. Since release 2.3 the slices of lanes 0 to 4 stand in the west block and those of lanes 5 to 7 east of lane 1.
- Register-file data pins sit over the bank that holds their word, scratchpad data pins likewise, and the rf and sp control pins at the middle of their edge, over lane C (see Bank floorplan and Pins). Commands, the register port, scan, ``rst_n`` and ``clk`` are on the east edge.

The first outline was 333 x 82 um: 40 + 9 x 27 + 50 um long and 22 + 33.6 + 22 um high with margins. The scan netlist filled 58% of that core, so the frozen outline is 368 x 93.2 um (see RTL freeze), with a west block of 55 um, an east block of 68 um and bands of about 29 um. The W output buffer added after the freeze raised the west block's density from 38% to 45% and the routing across the west cut from 72% to 80%, while the east block stood at 22%, so the lanes moved east by one strap pitch of the power grid (5.4 um): the west block is now 60.4 um and the east block 62.6 um. A shift of 8 um had left one M5 and M7 strap pair in each lane's channel instead of two, and the drop pre-check then read 3.70%.

Bank floorplan
--------------

The register file and the scratchpad abut the block without a channel, so their banks are built against the block's pins, and their floorplan is part of this specification. Positions are in um from the die's lower left corner.

- Lane ``k`` starts at x = 61.506 + 27 p, where p is its place in the lane order 0, 1, 2, 3, C, 4, 5, 6, 7 (0 to 8). That is one west block (60.4 um) inside the core edge at 1.08 um, snapped to the 0.054 um site grid, and then one lane pitch (27 um) per lane. The lane's centre is 13.5 um further east.
- Register-file bank ``k`` holds words ``k`` and ``k+8`` of a line and stands over lane ``k``. Its 128 bit columns run west to east through word ``k`` and then word ``k+8``, bit 0 first, at a pitch of 0.144 um, centred on the lane. They take 18.4 um of the 27 um.
- Scratchpad bank ``k`` holds word ``k`` and stands over lane ``k``, with its 64 columns in the same order and at the same pitch.
- Each column has the read bit and the write bit of one data bit, side by side at the bank's edge.
- Both partners take their requests and controls over the middle of lane C, where the staging control sits.

Pins
----

Every signal pin has a fixed centre, layer and size, computed from the floorplan settings, the power grid's straps and the top's port list. No pin depends on the netlist, so a netlist change never moves one, and the LEF of every build has the same pins. Each pin is centred on a track of its layer and is as long as the layer's minimum area asks: 0.038 um on M3, 0.084 um on M4 and 0.070 um on M6, at the layer's minimum width.

- Register-file and scratchpad data pins are on M3, on every other track (0.072 um), so a bank column of 0.144 um holds the read bit and, east of it, the write bit. We interleave them bit by bit because a column senses its read bit and drives its write bit at the same place, so the bank needs no wiring along its edge to reach the pins. M3 carries no supply strap, and the lane pitch is 750 M3 tracks, so every bank sees exactly the same pattern.
- The rf and sp control pins continue on M3 at 0.072 um, centred on lane C, in this order: read request valid, ready and address bits 0 to 9, read data valid and ready, write request valid, ready and address bits 0 to 9.
- The AXI pins run from north to south on the west edge in channel order (AW, W, B, AR, R). Within a channel the fields are in the order of the AXI specification, with valid and ready last, and the bits of each field ascend. The slots are every other M4 track (0.096 um) and every other M6 track (0.128 um) within the rows, less the M6 tracks within 0.232 um of an M6 strap's centre, where the strap's wide-metal spacing would be broken. These 1,546 slots are merged by height and the 1,258 pins spread evenly over them. W data then faces the north band, which brings it from the lanes, and R data the south band, which takes it east.
- On the east edge the small macros stand flush with the core from y = 24.9 to 68.3 um and block M4 there. ``cmd_req`` and ``cmd_rsp`` are north of them, and ``rst_n``, the register port and the scan chains south of them, on every third M4 track (0.144 um). Each run is centred in its stretch of the edge and keeps 1 um from the macros. Scan pins go chain by chain, ``scan_in[i]`` before ``scan_out[i]``.
- ``clk`` enters at the middle of the east edge, on the M6 track nearest the middle that clears the straps (y = 46.608). The south edge abuts the scratchpad with no channel, so the top can reach the clock only at an end, and the east end is where the commands and the register port enter. The pin is 0.288 um wide, nine times the minimum and the third width of the layer's width table, and 0.6 um long, so that the top can land a wide clock route on it, and every other shape keeps the 0.072 um wide-metal spacing from it. M6 passes over the small macros, which block only M1 to M4, so the root buffer stands just west of them on the strip's centre line.
- ``scan_en`` also reaches every flop, and the flow times its tree at the clock rate, so it enters beside ``clk`` on the first M6 track below it that keeps the wide-metal spacing (y = 46.352).

RTL freeze
----------

The RTL is frozen at commit ecae174, after the first full pass from synthesis to sign-off. From then on an RTL change needs a reason from a report, a review or a failing test, and gets the same review as the plan. The outline was computed from that RTL's scan-inserted netlist: with ``NUM_WCE`` 2 its cells and the 22 macros take 15,308 um2, so a core of 365.8 x 91.0 um holds them at 46.0%. The die is 368 x 93.2 um, 34,297.6 um2, about four times as long as high, and it never grows.

These RTL changes were made after the freeze, each with its reason, and the outline stayed as it was:

- The W port register took its clock-gate enable from ``axi_wready``, which arrives 515 ps into the cycle, while the gate sees the clock edge about 175 ps before the registers. Its setup closed only by splitting the gate in the flow with delay cells ahead of its clock pins. The two-entry W output buffer of the save path replaced it, so ``axi_wready`` now reaches 19 flops and no clock-gate enable. It costs 577 flops and a 2:1 mux per bit, and the save time did not change (3,133 cycles).
- The AW and AR port registers and the R port register had the same fault with ``axi_awready``, ``axi_arready`` and ``axi_rvalid``, and the AR gate missed setup by 28 ps at global route once the W gate split was gone. AW and AR now show the oldest entry of their two-entry queues through a 2:1 mux, and the R port gate opens while any read is outstanding. No AXI input reaches a clock-gate enable any more.
- The AXI valids now follow ``rst_n`` itself, one edge after it is sampled low, where before they followed the internal reset three edges later (interface note, Reset).
- The W FIFO moved from the AXI manager into the lanes and lane C, and its input station (S3) was removed (see W FIFO in the lanes). Review finding B3 traced the west cut's miss to the FIFO, which placement spread over lanes 0 and 1, so that a W bit crossed x = 80 um up to four times. With the station kept, the slices' 72 extra clock gates and their pointers took the scan netlist to 47.1% of the core at placement, 0.1 point over what the floorplan check allows. Without it the netlist fills 46.5%, against 46.8% before the move, and the save time is 3,131 cycles.

Clock tree
----------

The root is the ``clk`` pin at the centre of the east edge, on M6 and 0.288 um wide. Port registers lie along all four edges, and every register on a port path must arrive within 47 ps (5% of the period) of the mean.

- A trunk runs west from the pin along the middle line of the macro band. The root buffer near the pin drives a centre buffer, which drives three branch buffers (east, mid-west and west). The strip is cut into eight regions of equal length, and the branches drive the taps of regions 4 to 7, 2 and 3, and 0 and 1, each tap the fourth buffer from the pin. Each region has a main tap on the trunk line and up to two port taps (north and south of it) for the registers that capture from inputs. A port tap is asked for at least 4 um along the line from the region's other taps; a tap asked for on a macro moves to the nearest free column, so two taps can still stand a row apart. The root and centre buffers stand on a line 4.32 um north of the trunk line and the branch buffers on one 2.16 um north, so that the root net, the centre net and the branch nets each run on a line of their own; the centre buffer is mirrored so that its input faces the root.
- A clock gate whose registers spread over several regions is copied for each region that holds 16 or more of them. The tree builder then builds only the trees below the taps, with each tap output as a clock of its own, so that it balances the gated branches of a tap against the ungated ones.
- The clock gates are then made SLVT cells of the same size, like the trunk, the taps and the builder's buffers. The taps are matched at SS by a chain of buffers and delay cells ahead of each tap and by the tap's size. Each main tap is brought to the mean register arrival of the latest main tap, and each port tap to 35 ps ahead of it, which gives the input paths their hold margin at FF.
- The trunk nets are routed on M6 and M7 at 0.160 um, the first width above the default 0.032 um that the technology allows on these layers, and later repairs leave the trunk as it was matched. The global route takes the trunk nets alone first and the other nets around them, so that no trunk net gives way round a stretch of full M6 rows. Where the router lays a trunk net at the default width beside pins, the route stage routes it again with other seeds. On release 2.4 the mean insertion over all registers is 279.9 ps at SS and 193.9 ps at FF, against the 300 ps planned at SS.
- Clock wires are estimated on M5, whose resistance is far below the platform's default, and the tree uses BUFx12-class buffers. Its leaves aim at 50 ps of slew on the register clock pins.
- The macros' clock pins are taken off the clock before the tree is built. Each macro then gets its own clock buffer, fed from the tree net that arrives nearest to 40 ps before the registers that drive the macro, at or below a tap and never on the trunk, and placed before the taps are matched. Their write and read paths have over 250 ps of setup slack and every macro input needs 50 ps of hold, so the lead is free.
- No clock-gate enable comes from an input port of the AXI4 interface, so no gate is split or delayed. The write-ready gates of lane stages E3 to E6 take ``rf_wreq_ready`` and ``sp_wreq_ready`` with 375 ps outside, and the flow reports their slack.
- After the tree the scan chains are stitched again leaf by leaf, so that a scan link has no skew except where a chain passes to the next leaf, and the port buffer of each hold-critical input becomes an HB delay cell. The HB delay cells are allowed for hold repair.

Power grid
----------

M1 and M2 carry the cell rails. Straps on M5 (0.216 um) and M6 (0.288 um) run every 5.4 um, M7 straps (0.544 um) every 5.4 um carry them up, and straps on M8 (every 10.8 um) and M9 (every 21.6 um) are the block's supply pins. The macros' M4 supply bars meet straps of their own on M5 every 1.08 um. Where a row ends at a macro's halo more than 1 um beyond the last M5 strap pair, as in each lane's channel, a copy of that pair over the row ends feeds the stub; the route stage lays these after routing. With M7 every 21.6 um and narrower M5 straps the drop was 6.4%, worst at the small macros of the east end, so M7 is the dense layer. Signals route on M2 to M7. Static drop is held to 3% per rail at the typical corner, with 2.5 mW for each 128x64 macro and 1.0 mW for each smaller one (49 mW of macros in all, an estimate on typical-only views). Sign-off's power check counts the macros' own Liberty power instead, 167 mW of 189 mW on the layout of commit 151f284, so the two figures differ by that assumption.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget (ps)
   * - period less setup uncertainty
     - 937 - 28 = 909
   * - rf or sp input to its port register
     - 909 - 375 = 534
   * - AXI input to its port register
     - 909 - 515 = 394
   * - command, register port and reset inputs
     - 909 - 470 = 439
   * - staging macro read to the E4 or S1 register
     - 240 derated access, about 600 left for the check word and syndrome
   * - lane to lane C and back
     - up to 110 um, inside one cycle
   * - west block to lane 7 (R data)
     - about 280 um, one station
   * - W FIFO head of lane 7 to the W output buffer, ``w_fill`` back
     - about 280 um, inside one cycle

In scan shift the clock is 10 ns and every port has 2 ns outside, so shift paths are bound by hold alone.

Testbench partners
------------------

The figures of the workload run are taken with these partner models: rf and sp read data two cycles after the request transfer, every ready high, AW and AR taken in the cycle they are offered, the first R beat 16 cycles after its AR and the rest every cycle, and each B response 8 cycles after its burst's last W beat.

Cell estimate
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - 8 lanes and the check lane
     - 26,000
   * - AXI manager with port registers and an 8 x 513-bit W FIFO
     - 8,000
   * - 4 WCEs
     - 6,000
   * - sequencer, scanner, staging control
     - 4,000
   * - register and command ports, granule maps, small-macro codecs
     - 4,000
   * - total
     - about 48,000

Each WCE was planned at about 1,500 cells. ``NUM_WCE`` is set within 2 to 6 to come nearest 48,000. The first syntheses of the full RTL (slow corner, register-keep policy, before scan and repair) gave these counts, with the save time of the workload run for each:

.. list-table::
   :header-rows: 1

   * - ``NUM_WCE``
     - cells
     - registers
     - save cycles
   * - 2
     - 51,978
     - 17,601
     - 3,133
   * - 3
     - 54,196
     - 18,022
     - 3,132
   * - 4
     - 57,076
     - 18,419
     - 3,132
   * - 6
     - 61,926
     - 19,285
     - not run

``NUM_WCE`` is 2, the value nearest 48,000. The save times in the table are from the workload's layout of that RTL, whose records started on 4 KB boundaries. A WCE takes its next save wave once the last burst of its wave is granted, so the set-up of each wave overlaps the end of the one before, and two engines keep W busy wherever the 4 KB boundaries fall in the records. Over the 4,096 layouts of ``make check-save-sweep`` (every BASE offset within 4 KB in steps of 64 bytes, PITCH 193 to 256) the full compute unit saves in 3,126 to 3,131 cycles, with the workload's waves and with waves 0 to 15 on contiguous granules. These counts are from the RTL of commit a6e2435. The RTL changes after the freeze (see RTL freeze) brought the synthesized count with ``NUM_WCE`` 2 to 52,290 cells and 18,081 registers (sign-off of commit 151f284). That count was about 4,000 over the plan: a WCE is about 1,100 cells more than planned, the AXI manager's W FIFO and port registers about 3,000 more, and the lanes about 2,600 fewer. With the W FIFO in the lanes and its station removed, synthesis counts 51,967 cells and 17,721 registers, against 52,668 and 18,199 for the RTL of commit c3f9683. The wave-slot tags of the free queues and write bursts bring it to 52,459 cells and 17,768 registers. Hold repair at the macro inputs and on shift paths adds buffers after placement, which are reported apart from this count.
