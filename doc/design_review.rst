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
