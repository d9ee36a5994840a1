Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second review of the plan added cases S1 to S4, a reading of the first signed-off layout as a hand-off added H1 to H10, a reading of release 1.0 as chip integration would read it added A1 to A10, and a reading of releases 1.0.1 and 1.1 added B1 to B5. Each row gives the failing case, its severity, the fix and the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-cycle drop of a write-port ready during a full-rate restore loses a line, because a registered credit sees it a cycle late and the next macro read replaces the held data.
     - high
     - The raw ready drives the clock gates of restore stages E3 to E6 and the read pointer in every lane, so a stalled macro reads its line again. No skid buffer on the write ports.
     - bench run ``test=backpressure``
   * - R2
     - Bursts cross 4 KB boundaries: a 12,352-byte pitch puts about 45 crossing bursts in each full-CU save.
     - high
     - Each WCE cuts bursts at every 4 KB boundary and at each granule's end.
     - bench AXI model asserts every burst; ``test=workload`` uses the 12,352-byte pitch
   * - R3
     - Restore data of different IDs returns out of order or interleaved, so lines land under the wrong destination.
     - high
     - Every read carries ARID 0, so data returns in request order.
     - bench AXI model reorders across IDs; ``test=workload``, ``test=partial``
   * - R4
     - A reset or an error in mid-traffic leaves AXI transactions open, with W beats owed and responses landing later.
     - high
     - ``rst_n`` also resets the interface partners. An error stops new grants, finishes every granted burst and takes every response before the ERROR event.
     - ``test=reset``, ``test=axi_error``
   * - R5
     - A range's outstanding-write count reaches zero while a read port stalls in mid-range, so the range is freed early.
     - medium
     - The free queue entry is loaded with the granule's burst count before its first burst.
     - ``test=stall_read`` (300 cycles of ``sp_rreq_ready`` low)
   * - R6
     - A pitch register in units of 16 bytes cannot describe a record over 65,520 bytes.
     - medium
     - PITCH holds pitch/64 in 12 bits, a 5 x 12 product shifted by 6, up to 262,080 bytes.
     - ``test=big_record``
   * - R7
     - An east block of 30 um cannot hold the control logic and four macros below 93% density.
     - high
     - Lanes at about 27 um pitch, east block about 50 um, staging control over lane C.
     - floorplan check: every region at or below 53.5% at placement (``runs/num_wce_and_outline.rst``)
   * - R8
     - Hold at FF into the macros and on shift paths needs thousands of buffers that the estimate lacked.
     - medium
     - Macros clocked about 40 ps ahead of their flops, HB delay cells allowed, hold buffers reported apart.
     - hold cells counted apart: 8,101 with the 40 ps lead against 8,166 without, and no macro input left missing hold (``runs/clock_tree.rst``). The finding's count did not hold: the cells go to input ports and scan chains
   * - R9
     - Port registers behind clock gates arrive 35 to 80 ps later than ungated ones, outside the 47 ps window.
     - medium
     - The tree builder is given the whole clock, so gated and ungated branches are balanced together and every port register sits 7 or 8 cells below the pin. A project script checks the spread at SS and FF after the tree.
     - port skew check after the tree: 36.8 ps at SS and 28.1 ps at FF against 46.9 ps (``runs/clock_tree.rst``), sign-off ``clocks``. The tree builder, given the whole clock, balanced the gated branches to 25 ps
   * - R10
     - The west cut carries about 1,220 wires, 83% of the bands' capacity.
     - medium
     - Through parts of R and W also on M6 over the macro band, ``axi_wstrb`` and ``axi_wlast`` made in the west block.
     - west cut at global route: 71.1% of capacity, M6 alone 84% (``runs/routing.rst``); 71.1% again on the layout of 692809c with the west channel, after the W output buffer had raised it to 78.4% (``runs/closure.rst``)
   * - R11
     - With 32-beat read bursts the restore buffer sustains full rate only to about 90 cycles of fabric latency.
     - low
     - Read bursts of at most 16 beats.
     - ``test=latency`` (100-cycle read latency)
   * - S1
     - A restore line released at its first macro read can be overwritten by a new burst while a long write-port stall keeps it unread at E4.
     - high
     - A restore line is released only when E4 captures it.
     - ``test=backpressure`` (full buffer, stall longer than the read latency)
   * - S2
     - A read burst that spans two granules gets one relocation, so its tail lands in the wrong granule.
     - high
     - Read bursts are also cut at every granule end, so each has one relocation entry.
     - ``test=partial`` (scattered relocation, records off 4 KB boundaries)
   * - S3
     - Another WCE's burst between the two halves of a register-file line split at 4 KB puts W beats in the wrong records and joins the wrong halves on restore.
     - high
     - A burst ending on the first half of a line is followed by the same WCE's next burst, on save and on restore.
     - ``test=split_line``
   * - S4
     - The drain can owe W beats whose register-file reads were never issued, so it never ends.
     - medium
     - A burst is granted whole: the drain finishes its reads as well as its W beats. No filler beats are needed.
     - ``test=axi_error`` (error while another WCE's burst is only partly read)
   * - H1
     - rf and sp data pins got only a lane region, so the pin placer chose their order and layer once, read and write bits mixed, and a netlist change could reorder them. The abutting register file and scratchpad could not be built against the LEF.
     - high
     - Every pin at a computed position from the banks' floorplan in the specification (``scripts/pin_table.py``), AXI pins by channel and bit, east pins by interface.
     - ``scripts/check_pins.py`` on the placed and final DEF, fault ``register_file_pins_swapped``; ``scripts/check_lef.py`` on the LEF, fault ``lef_pin_moved`` (``runs/pins.rst``)
   * - H2
     - ``clk`` entered at the centre of the south edge, which the scratchpad abuts, on a 24 nm M5 pin.
     - high
     - ``clk`` on the east edge on M6, 0.288 um wide, and the tree rebuilt from there.
     - skew check before and after (``runs/pins.rst``, ``runs/closure.rst``)
   * - H3
     - The W port gate's enable came from ``axi_wready`` while its clock pin saw the edge 175 ps early; setup passed only through a gate split with delay cells.
     - medium
     - Two-entry W output buffer filled from registered state; AW and AR from their queues through a 2:1 mux and the R port gate on outstanding reads, so no AXI input reaches a gate enable; split and delay cells removed.
     - sign-off slack, the flow's gate-enable report and the port-window check (``runs/closure.rst``)
   * - H4
     - About 10,400 hold cells, 14% of the placed cells, mostly on scan links and input ports.
     - medium
     - Chains stitched again on the built tree, leaf by leaf; hold-critical input ports get a delay cell as their port buffer.
     - hold cells by class (``make report-hold-cells``, ``runs/closure.rst``)
   * - H5
     - ``scan_en`` was a constant in both modes, so its tree was never timed and the views had no ``scan_en`` or ``scan_in`` arcs.
     - medium
     - The shift SDC leaves ``scan_en`` free with its 2 ns budget; shift-mode Liberty views at each corner.
     - sign-off slack in shift mode; ``make views``
   * - H6
     - Table and staging check-bit errors were listed as untestable, though the bench owns the macro models; two mutants survived without a better test.
     - medium
     - Bench flips of one and two bits in data and check bits of every table and in staging check bytes, with the outcomes from the model; a write-clock check in the staging model.
     - ``test=ecc``; sign-off ``mutants`` (30 of 30, and 19 of 20 with the survivor explained in ``doc/verification.rst``)
   * - H7
     - The AXI valids kept their values for three edges after ``rst_n`` fell.
     - low
     - The three valids are cleared by ``rst_n`` itself, one edge after it is sampled low (interface note, Reset).
     - ``test=reset``, with resets on held AW, W and AR and at each cycle of a save and a resume
   * - H8
     - The hand-off SDC sourced the sign-off command's SDC procedures (at_mean_arrival) and relied on tool state, so a top-level session shifted every budget by the clock insertion.
     - medium
     - Self-contained SDC of each mode and corner written from the final layout, with the insertion in the integration notes.
     - ``make views``; fresh-session comparison in ``runs/handoff.rst``
   * - H9
     - Figures disagreed between the specification, the README and the run table.
     - low
     - One pass over the figures, each naming its run and commit.
     - README and ``runs/``
   * - H10
     - Bench vectors and fault inputs were outside ``tests/cases``, and the bench had never run in the team's simulator.
     - low
     - Moved to ``tests/cases``; ``make bench-sim`` runs every bench entry in the team's simulator.
     - CI; ``tools/README.rst``
   * - A1
     - The ``lock`` check was not applicable in every recorded run since 13ac7e6, the release run included, because the fresh clone had no locked folder beside it.
     - high
     - Recorded and released runs are made in a clone with the locked folder beside it, so that ``lock`` passes.
     - sign-off report of the release 1.0.1 runs (``runs/signoff.rst``)
   * - A2
     - The functional SDC dropped the ``scan_en`` case analysis when an environment switch was set, and every flow stage set it, so the signed-off file meant two things.
     - medium
     - The mode SDCs are exactly what sign-off reads. The flow's merged-mode repair reads ``constraints/rockfish_pce_flow.sdc``, which sources the functional SDC and frees ``scan_en``.
     - sign-off ``sdc``; the flow and sign-off read distinct files
   * - A3
     - The integration notes counted every budget from the mean arrival, while sign-off and the hand-off SDC resolve maximum delays against the reference register's late arrival and minimum delays against its early one.
     - medium
     - The notes give the resolved delays against ``clk`` per mode and corner, with the reference register and its arrivals.
     - ``make check-budgets``, which also fails on a delay edited by 1 ps
   * - A4
     - The west-cut check read one gcell column inside the channel that had been added on that edge to pass it.
     - medium
     - Every column from the west edge through lane 1, each horizontal layer's worst held to 75%.
     - ``make check-west-cut``; the miss and its cause in ``runs/routing.rst``
   * - A5
     - The view SPEF and reports came from the flow's extraction and the drop report from an own script, so their figures differed from sign-off's.
     - medium
     - Views and reports built on sign-off's parasitics, with sign-off's figures, drop and power beside them; the top's share of the drop budget in mV per rail.
     - ``make views`` (``reports/signoff.txt``); ``runs/handoff.rst``
   * - A6
     - Figures disagreed between files, verification figures were for older RTL, port-buffer delay cells were counted in no hold class and the release's worst paths were not recorded.
     - medium
     - One figure set from the release run; hold cells in five classes; worst setup, hold and shift paths with their limiter.
     - README, ``runs/signoff.rst``, ``runs/closure.rst``, ``doc/verification.rst``
   * - A7
     - The 10% macro derate applied to the macros' delays only, not to their setup and hold requirements.
     - low
     - ``-cell_check`` derates of 1.10 late and early, so both requirements grow from 50 to 55 ps.
     - sign-off ``slack``
   * - A8
     - The route stage reported no violations when the DRC report was missing and never failed.
     - low
     - A missing or unreadable report, or a violation left after the ECO stage, stops the flow.
     - fault ``route_report_missing`` (``make check-route``)
   * - A9
     - The clock tree is the builder's stock tree from the east pin, 382 ps of mean insertion at SS, and inputs pay the derate gap on it; ``scan_en`` is buffered against the functional clock.
     - medium
     - Release 1.1: a trunk from the east pin with eight matched main taps and port taps 35 ps early at SS, the tree builder only below the taps, ``scan_en`` setup left to shift mode in the flow, and a hold-recovery stage on the routed and extracted database.
     - sign-off of release 1.1 against 1.0.1, hold cells by class and the tap record (``runs/clock_tree.rst``, ``runs/closure.rst``); the targets missed are listed in ``signoff/pending``
   * - A10
     - Error events of causes 5 and 6 name wave slot 0, so software cannot tell which wave's context is corrupt.
     - medium
     - Release 1.2, a functional ECO on the routed database of release 1.1: the W length queue keeps each burst's engine, each restore descriptor its wave slot, and the slot travels with the line to the check (118 flops). The RTL, model and bench changes are patches in ``eco/``.
     - the patched bench fails on the 1.1 RTL and passes on the 1.2 RTL (fault ``eco_bench_on_release_rtl``, ``make eco-bench-release-rtl``); ``runs/functional_eco.rst``
   * - B1
     - The 1.1 trunk was laid mostly at default width although its non-default rule was assigned, so the west branch read 77 ps against 48 estimated and mean insertion 318.8 ps against 300.
     - medium
     - For the next revision, which rebuilds the tree. The ECO keeps the trunk, taps and their nets as they are.
     - open; ``release_1_1_insertion`` in ``signoff/pending``
   * - B2
     - The flow and sign-off take different reference registers for the port budgets, so any change to the routed database can break hold at sign-off unseen by the flow.
     - medium
     - The ECO judges every margin on sign-off's figure: its stage keeps 20 ps of hold on the ECO's registers after sign-off read one path 14.5 ps below the flow, and reports the mean clock arrival and the reference register before and after. Since the added registers move that reference, the stage also recovers release 1.1's setup and hold at sign-off: rf_wreq_ready's input hold buffer goes from RVT to LVT in place, and the eight input endpoints nearest the worst input hold get a delay cell each.
     - sign-off ``slack`` of the ECO layout, hold at or above 0 in every mode and corner; the goals on release 1.1's setup at SS and hold at FF (``runs/functional_eco.rst``)
   * - B3
     - The 8-entry, 513-bit W skid FIFO of the AXI manager spreads over the west block and lanes 0 and 1, so W data crosses x = 80 um two to four times, which is the west cut's cause.
     - medium
     - For the next revision, which moves each lane's slice of the skid entries into its lane. The ECO leaves it as it is.
     - open; ``west_cut`` in ``signoff/pending``
   * - B4
     - Clock power rose from 5.51 to 7.36 mW at TT with the trunk, and no record weighs it or gives it at SS.
     - low
     - For the next revision.
     - open
   * - B5
     - The project's own pending rows carried colons in their keys.
     - low
     - Keys without colons.
     - ``signoff/pending``

Review of the W FIFO split for release 2.0
------------------------------------------

The changed microarchitecture of commit de454d2 was read: in the design specification, Save path steps 5 and 6, W FIFO in the lanes, the Units rows of the AXI manager, the lanes and lane C, the Unit interfaces table of the staging control and lanes to the AXI manager, and the Timing budgets rows of the W path. It was read against the interface note (AXI4 port, Reset, Throughput and latency), the specification's Floorplan, Bank floorplan and Reset, and the RTL that it changes as folded in commit c3f9683 (the AXI manager, the lanes, lane C, the staging control and the top). Sign-off's design and bench checks ran on commit de454d2 with 2 threads and passed (14 of 14 and 15 of 15, save 3,133 cycles, restore latency 6). The locked bench also ran in the simulator with a monitor bound into it, which is not committed: ``test=workload``, ``test=backpressure`` with seeds 1 and 2 and ``test=reset``, and two runs with a forced fault. A timing query, also not committed, read the routed layout of release 1.2 (the ECO layout whose sign-off figures were recorded in commit 8274471) with the flow's parasitics at SS and FF, for the wires, gates and placements that the split touches. No RTL of the split exists, so nothing of it was synthesized, placed, proved or timed. Every figure given below for the split is an estimate from segments of the release 1.2 layout, and sign-off's own parasitics and the TT corner were not read.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - finding and failing case
     - severity
     - fix asked for
     - covered by
   * - D1
     - The head path of a far lane has no margin. The section puts about 150 ps of logic ahead of the wire, but the same logic on the release 1.2 layout (a per-word read pointer copy, its decode and fan-out to 64 selects, and the 8:1 mux) takes 559 ps from the pointer's clock pin to the mux output: 88 ps to Q, 302 ps of decode and fan-out and 169 ps of mux. That path (``u_axi.wfifo_read_ptr[6][1]`` to ``u_axi.g_w_out[1].data[414]``, 41 um apart) has +138.9 ps at SS. The same layout takes ``axi_rdata[484]`` 240 um east to its register in 164 ps, so lane 7's head, 200 to 250 um further from the output buffer, comes to about -30 to +20 ps. Lane C's bad bit also fans out to 129 loads after its wire (the 128 strobe flops and ``w_bad_fill``).
     - medium
     - Start the wire at a register. A head register in each slice that takes the next entry at ``w_fill``, or the incoming beat when the slice is empty, keeps the port timing and can replace one of the eight entries. A plain station after the mux adds a cycle to the credit loop, which the eighth credit covers, but moves W by a cycle at the port. Otherwise cut the decode (one-hot read pointer, a copy per 16 or 32 bits) and give the path's budget from placed figures.
     - sign-off setup at SS on the head paths of lanes 4 to 7 and lane C, and their figures at global route in the run record
   * - D2
     - Pointer copies that disagree corrupt W data silently and for good. In today's RTL, which already keeps one read pointer copy per word, a forced one-step offset of the word 7 copy at cycle 1,500 of ``test=workload`` made every later beat carry word 7 of another beat with all strobes set. The bench stopped at 30 errors. Nothing in the design can see such an offset, because the FIFO lies after the SEC-DED check. The split spreads the read and write pointers over nine units, each with its own reset register, gates and enable wires of up to 280 um, and nothing compares them. It also turns sign-off mutant 97 (lane 0's reset register stuck low) into a real fault, because lane 0's pointers then keep their values through a reset. With the word 0 read pointer copy kept through every reset, and so unknown from power-up in four states, ``test=reset`` failed in the simulator (W payload unknown). The verification notes' argument for that survivor (Surviving mutants) and the equivalence that ``make prove-mutant-97`` expects no longer hold.
     - medium
     - State the hazard in the specification, and that every slice's reset comes from the sampled reset through one register, as the lanes' and the AXI manager's do today. Add simulation assertions that the slices' pointers agree with each other and that their difference equals the AXI manager's count, seen to fail once on a forced offset. Rewrite the mutant 97 notes, and retire its proof or make it expect a difference.
     - sign-off ``mutants`` with mutant 97 killed; the assertions' fault entry; ``test=reset``
   * - D3
     - The RTL cut does not place a slice in its lane. On the release 1.2 layout not one of the 64 S1 (``s1_data``) or S2 (``w_beat_data``) flops of any lane stands in its lane. Lane 7's S2 flops are at x = 170 to 184 um, while the lane spans 277.5 to 304.5 um, and lanes 0 to 2 have theirs in the west block. Of the FIFO's 4,104 entry flops, 1,666 stand east of the west block. The placer pulls the save read stages toward the W data's destination and can pull a slice's entries out of its lane too, so the section's wire lengths and the single crossing of each W bit do not follow from the RTL.
     - medium
     - State how each slice, with its lane's S1 and S2, is held in its lane (a placement region or bound, checked by script), and derive the wires from that placement. The routing record (Attempts) shows regions over the west block failing detailed placement and held registers costing up to 190 ps, so the bound should be tried at placement before the RTL is written.
     - a placement check that counts slice flops outside their lane, seen to fail once; ``make check-west-cut`` at global route
   * - D4
     - The section gives no expected west-cut reading, and the project's figures say that the split alone cannot close it. On the build of 645098a 3,056 wires crossed x = 80 um, and the FIFO's extra crossings were 501 of them (input register to entries 234, entries to read muxes 147, read muxes to output buffer 120). About 2,550 remain without them. With no signal net routed, the worst column of each layer leaves about 1,120 tracks under 75% (routing record, What fills the worst columns), fewer than the 1,220 that R and W need alone. The other crossers stay: 371 of the 512 R port registers stand east of the west block on the release 1.2 layout (up to x = 292 um), and the record counts 212 crossings for the ``flip_mask`` broadcast and 246 for save macro read data on its way to its lane's logic.
     - medium
     - Give per-layer arithmetic for the split in the specification and name what else must move for the check to pass. Otherwise keep the west cut listed as missed, with its new figure.
     - ``make check-west-cut`` at global route and on the final layout; the exit status of ``make signoff``
   * - D5
     - The ``w_fill`` budget leaves out the clock gate. Today the read pointers sit behind a gate enabled by ``w_fill`` or ``rst``, and the section does not say whether a slice keeps one. On the release 1.2 layout ``w_fill`` comes three gate levels and a fan-out of 8 after its registers, 266 ps from their clock pin. The gate's clock pin sees the edge 135 ps before the read pointers that it clocks, and its enable needs 58 ps of setup. With about 190 ps for 280 um of wire, a lane 7 gate would keep about +150 to +250 ps, so the path closes, but not by the section's arithmetic. The output buffer gates on the same net have +170.7 ps today.
     - low
     - State whether each slice's read pointer is gated, and give the budget with the gate's lead and setup. Drive the long branch of ``w_fill`` apart from the output buffer gates.
     - sign-off setup at SS on each slice's read pointer gate; the flow's gate-enable report extended to these gates
   * - D6
     - The cycle-for-cycle claim holds by reading, but no planned check shows it. Every register of the split takes the same input and enable as now. The count and its input valid stay in the AXI manager, each pointer copy steps on ``w_in_valid`` or ``w_fill``, and every unit's reset comes from ``rst_sync`` through one register, so all change at one edge. ``axi_wready`` reaches no new register. In the two edges between ``rst_n`` falling and the internal reset, ``axi_wvalid`` is already low and ``w_fill`` moves the slices and the count together. ``make equiv`` proves a netlist against its own RTL only, and the bench checks beats and figures, not cycles.
     - low
     - Prove the split's netlist equal from reset to the release 1.2 RTL, as ``make prove-mutant-97`` runs its jobs. If the checker gives no answer, compare every port cycle by cycle over all bench runs of both RTLs.
     - that proof from reset or the port comparison, and the locked bench's figures
   * - D7
     - Lane C gains registers but has no reset register, no ``scan_en`` and no clock gate today, and the section lists neither its new ports (``rst_in``, ``scan_en``) nor the slices' gates. The specification still places the FIFO in the AXI manager elsewhere: the Floorplan's north band carries the save data west to the W FIFO, Scan and clock gating lists the lane gates without the input register, entry and read pointer gates, and the Cell estimate puts an 8 x 513-bit W FIFO in the AXI manager.
     - low
     - Add lane C's ports and the slices' gates to the specification, and bring the Floorplan, Scan and clock gating and Cell estimate text to the FIFO's new place.
     - ``make check-scan`` through every chain and ``make check-reset`` on the split's RTL and netlist; sign-off ``structure``
   * - D8
     - Hold on the new short paths takes cells but shows no fault. Every lane's S2 to S3 path becomes local, with S3 behind a gate. The release 1.2 layout already placed lane 7's S2 beside its S3 register (``w_beat_data[9]`` to ``u_axi.w_in_data[457]``). At FF the gated S3 clock arrives 49.6 ps after S2, an HB2 cell was added, and hold reads +8.2 ps.
     - low
     - None beyond the flow's hold repair. Count the cells that these paths take.
     - sign-off hold at FF; ``make report-hold-cells`` before and after
   * - D9
     - The credit loop is right as written. ``sv_ren`` is a register set from ``w_credits_next``, which counts ``w_credit`` of the same cycle, so a credit returned in c+6 is spent by a read in c+7. In ``test=workload`` each of the 3,088 beats reached ``w_fill`` 5 cycles and ``w_credit`` 6 cycles after its ``sv_ren``. The credit register stood at 2 while streaming (3,067 cycles), which leaves one credit spare once the read being issued is counted, and no cycle had a written line without a credit. In ``test=backpressure`` (seeds 1 and 2) the FIFO reached 8 beats and never more.
     - none
     - None.
     - the locked bench's figures; the AXI manager's FIFO assertion, kept in the split

Answers in release 2.0
----------------------

Release 2.0 folds the ECO into the RTL, moves the W FIFO into the lanes, changes the flow's port constraints and extraction and draws the clock trunk at its rule's width. Its record run is ``make signoff SIGNOFF_FLAGS=--record`` on commit 40d68ba in a fresh clone with an empty build folder (record commit 92bc36f); the first 2.0 layout (d4bfd6e) is withdrawn (``runs/signoff.rst``). Each finding of the last three reviews stands as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - id
     - answer
     - run
   * - B1
     - Answered. The technology's width table allows 0.032 um or 0.160 um and up on M6 and M7, so the rule of twice the width had been laid at 0.032 um. The trunk nets now take 0.160 um on M6 and M7 before global routing, and ``make check-trunk`` reads every run of the six trunk nets back at 0.160 um from the final DEF (fault ``trunk_wire_tapered``). Sign-off's extraction rules hold one width a layer and price the wide wire at 0.032 um, so the routed stages now time on that extraction, and the wide wire's detours around full M6 tracks cost delay there; a mid-west branch took them off the west half's longest run, and the clock gates are in SLVT. Mean insertion at SS is 295.8 ps at sign-off.
     - ``make check-trunk``; sign-off ``clocks``; ``runs/clock_tree.rst``
   * - B2, C2
     - Answered. After the tree the flow counts maximum port delays from the register that sign-off takes at SS and minimum delays from the one it takes at FF, each found per corner as sign-off finds it, and the routed stages read their constraints after each extraction, which is now sign-off's own (OpenROAD with the platform's rules). No stage chooses a cell by name. The flow's worst setup and hold per mode and corner stand beside sign-off's in ``runs/closure.rst``: every figure is within 1.4 ps. Hold is at +4.8 ps or better at sign-off in every mode and corner.
     - ``make compare-signoff``; sign-off ``slack``
   * - B3, C1
     - The FIFO is in the lanes, and the west cut still misses (M2 82.9%, M4 89.0%, M6 90.3% at global route on release 2.0 and 2.0.1; 83.3%, 88.9% and 90.1% on the first 2.0 layout). The split and two further attempts did not cut the wires across x = 80 um (2,202 before, 2,119 after the second), and the per-layer arithmetic in ``runs/routing.rst`` shows about 1,000 tracks under the ceiling against some 1,020 wires that the AXI data and addresses need there alone. Listed as ``west_cut``.
     - ``make check-west-cut``, ``make report-west-crossings``
   * - B4, C4
     - Clock power and its leakage at SS and TT are in the record (``make report-clock-power``: 9.23 mW at SS with 0.32 mW of leakage, 10.45 mW at TT with 0.05 mW, at the timer's default activity; sign-off's 7.98 mW at TT on the workload, against 7.50 mW at release 1.2). The taps are still sized by the tap matching, not to their load: a sizing to load on an earlier RTL saved 0.16 mW at TT and read 310.5 ps of insertion at sign-off, so it was not carried over. Listed as ``clock_power``.
     - ``make report-clock-power``; sign-off ``power``
   * - B5
     - Answered at release 1.2.
     - ``signoff/pending``
   * - C3
     - Answered. The interface note specifies a write that meets an armed or just-taken flip, the model and RTL follow it, and ``make check-err-inject`` fails on the RTL before the change.
     - ``make check-err-inject``
   * - D1
     - The head paths closed with room: setup at SS is +78.4 ps at sign-off on release 2.0 (+45.7 ps on the first layout, on ``rf_wreq_ready`` into a restore macro's read address).
     - sign-off ``slack``
   * - D2
     - Answered in simulation. RTL assertions compare every slice's pointers with lane 0's and lane 0's fill with the AXI manager's count, and the fault ``w_fifo_read_pointer_offset`` fails the bench on the assertion's own message. Mutant 97 was not killed, because each slice has its own reset register. Sign-off's record run set it aside by its rule, without proof.
     - sign-off ``faults``, ``mutants``
   * - D3
     - Tried and not kept: holding each lane's slice and save read stages in their lane raised every worst column of the west cut to 92% to 95% and took setup at SS to -112.5 ps at global route (``runs/routing.rst``, attempt 3).
     - ``make check-west-cut``
   * - D4
     - The specification's claim of a single crossing per W bit holds, but the cut still misses (B3 above).
     - ``make check-west-cut``
   * - D5
     - The slices' read pointers are plain enabled registers, not gated, and the specification says why.
     - sign-off ``slack``
   * - D6
     - The claim changed: without the station, W beats can leave a cycle earlier. A side-by-side run of both RTLs over the 12 locked runs found every other output equal in 367,316 cycles and every W beat equal in order (``doc/verification.rst``).
     - the comparison in the verification notes
   * - D7
     - The specification gives lane C's slice and the slices' gates.
     - ``make check-scan``, sign-off ``structure``
   * - D8
     - Hold cells by class on the final layout are in the record (1,267 inserted: 983 on input ports, 170 on scan links, 8 on macro inputs, 106 other; and 1,382 port buffers made delay cells).
     - ``make report-hold-cells``
   * - D9
     - The loop is now 6 cycles against 8 credits (specification, W FIFO in the lanes).
     - the locked bench's figures

Release 2.0.1 (the layout of commit 82a2201, record commit 7a91888) adds strap pairs over the lane channels' rail stubs at the route stage and keeps release 2.0's placement, tree and global routes, so the answers above stand with its own figures: mean insertion at SS 296.1 ps, setup at SS +78.0 ps, hold +4.6 ps or better in every mode and corner, the trunk at 0.160 um (``make check-trunk``), the west cut as on 2.0, and clock power 7.98 mW at TT on the workload (``make report-clock-power``: 9.23 mW at SS, 10.46 mW at TT at the default activity). In ``make compare-signoff`` eleven of twelve figures are within 1.6 ps; hold in shift at FF reads 1.8 ps in the flow against 4.6 ps at sign-off, on an output whose minimum delay the flow's timer counts from the reference register's late arrival (``runs/closure.rst``).

Release 2.1 (record commit e0dd310) is new RTL laid out again with release 2.0.1's flow. The answers above stand with its figures, but for the clock insertion: setup at SS +56.0 ps, hold +4.7 ps or better in every mode and corner, the trunk at 0.160 um (``make check-trunk``), the west cut at M2 87.3%, M4 89.4%, M6 91.1%, and clock power 8.04 mW at TT on the workload. The mean insertion at SS is 316.1 ps, above the 300 ps target, because the tree builder made the tree below main tap 0 a level deeper and the matching brought every tap to it (``runs/clock_tree.rst``, listed in ``signoff/pending``). In ``make compare-signoff`` ten of twelve figures are within 0.5 ps; setup at SS reads 4.4 ps worse in the flow, on another endpoint, and hold in shift at FF 2.6 ps worse, on an output as on release 2.0.1 (``runs/signoff.rst``).

Release 2.2 (the layout of commit ecaefb1, record commit 75cc721) keeps release 2.1's RTL and placement with a new clock tree stage (``runs/clock_tree.rst``, Release 2.2). The answers above stand with its figures: mean insertion at SS 292.3 ps, within the 300 ps target, setup at SS +46.6 ps, hold +4.8 ps or better in every mode and corner, the port registers within 44.4 ps of the mean at SS, the trunk at 0.160 um (``make check-trunk``), the west cut at M2 87.8%, M4 90.2%, M6 90.7%, and clock power 7.69 mW at TT on the workload. In ``make compare-signoff`` all twelve figures are within 0.5 ps.

Release 2.3 (the layout of commit ed533c1, record commit 0d804fa) keeps release 2.2's RTL and tree stage with a new placement stage, which moves the W FIFO slices off the stretch over lanes 0 and 1 and the AXI manager's registers but its R beat registers into the west block (``runs/routing.rst``, Release 2.3), and a route stage that routes a trunk net left at the default width again (``runs/clock_tree.rst``, Release 2.3). The answers above stand with its figures: mean insertion at SS 295.0 ps, within the 300 ps target, setup at SS +72.9 ps, hold +5.3 ps or better in every mode and corner, the port registers within 35.1 ps of the mean at SS, the trunk at 0.160 um (``make check-trunk``), the west cut at M2 77.8%, M4 87.4%, M6 85.4%, below release 2.0.1's on every layer and still above finding R10's 75%, and clock power 8.01 mW at TT on the workload, 0.03 mW above release 2.0.1's. In ``make compare-signoff`` all twelve figures are within 1.5 ps.

Release 2.4 (the layout of commit ee40707, record commit e2853d9) keeps release 2.3's RTL and placement, aims the tree builder's leaves at 50 ps of slew and routes the six trunk nets alone before the other nets at global route (``runs/clock_tree.rst``, Release 2.4). The answers above stand with its figures: mean insertion at SS 279.9 ps, within the 300 ps target, setup at SS +74.7 ps, hold +5.0 ps or better in every mode and corner, the port registers within 37.3 ps of the mean at SS, the trunk at 0.160 um (``make check-trunk``), the west cut at M2 78.4%, M4 88.0%, M6 85.6%, below release 2.0.1's on every layer and still above finding R10's 75%, clock power 7.42 mW at TT on the workload, within release 1.2's 7.50 mW, and 2,309 input-port hold cells with the port buffers made delay cells, below release 1.1's 2,324. In ``make compare-signoff`` all twelve figures are within 2 ps.
