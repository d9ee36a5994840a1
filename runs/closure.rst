Closure on the locked outline
=============================

Release 1.0.1
-------------

Release 1.0.1 is the layout of commit 645098a, built by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with the locked folder beside it and an empty build folder (record commit 8c1d0a1). Against release 1.0 the flow reads its own constraint file, and the macros' setup and hold requirements carry the 10% derate (``constraints/``). A candidate build of the same commit in the working tree gave every figure below to the last digit, so the flow repeats exactly at 8 threads.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``make report-hold-cells`` now counts five classes. The port buffers that the clock-tree stage makes HB delay cells for hold are a class of their own, since they are there for hold but are not inserted cells.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0.1
   * - input port (inserted)
     - 1,874
   * - port buffers made delay cells
     - 1,484
   * - scan link
     - 416
   * - macro input
     - 23
   * - other
     - 2,008
   * - all classes
     - 5,805
   * - placed cells, without fill and taps
     - 72,539

Release 1.0 counted 5,165 inserted cells in three classes and left its port-buffer delay cells out. The 4,321 inserted cells of 1.0.1 compare with those 5,165.

Cause of input hold
~~~~~~~~~~~~~~~~~~~

An input's minimum delay counts from the reference register's early clock arrival, and the capture register checks hold at its own late arrival. ``reports/input_hold_FF.txt`` of the views splits that distance, for the worst hold path of each of the 2,167 inputs at FF on sign-off's parasitics, into skew (the capture register's mean arrival against the reference's) and the derate gap (half the early-to-late spread at each register):

.. list-table::
   :header-rows: 1

   * - inputs
     - count
     - skew, mean and range (ps)
     - derate gap, mean and range (ps)
   * - every input
     - 2,167
     - +0.4 (-7.1 to +14.3)
     - 31.0 (29.6 to 32.0)
   * - under 15 ps of hold slack
     - 20
     - -1.0 (-5.0 to +6.3)
     - 30.7 (30.2 to 31.1)
   * - ``rf_*``
     - 1,027
     - -2.0 (-7.1 to +0.6)
     - 31.1
   * - ``axi_*``
     - 526
     - +4.2 (-6.7 to +14.3)
     - 30.8

The reference register (``u_seq.header_rf_mask[22]``) has its edge at 219.1 ps early and 249.2 ps late at FF. The derate gap is about 31 ps on every input, against a skew within 15 ps either way, so the input-port hold cells pay for the 5% derates on 234 ps of insertion at FF, not for the capture registers' place in the tree. The earlier reading from the layout of 151f284 (below), where a west-lane register sat 46 ps after the reference, does not hold on this layout. A shorter tree, or capture registers placed early on purpose, is the cure (review finding A9, release 1.1).

Worst paths
~~~~~~~~~~~

The worst paths of the release at sign-off are in ``signoff.rst``.

Hold recovery on the routed database (release 1.1)
--------------------------------------------------

Hold repair runs at the clock-tree and global-route stages on estimated wires, with a margin of 5 ps at SS and FF, and the ECO stage adds what the extracted wires still miss. The review of release 1.0 as a hand-off (finding A9) asked for hold cells to be removed where the extracted wires show they are not needed. A stage between the ECO and the final database now answers that for each cell (``flow/hold_recovery.tcl``, ``make hold``, writing ``build/flow/5_hold.odb`` and the report ``5_hold.txt``). It works on any routed database and needs no setting of its own:

- It extracts the routed wires and times hold at FF and SS in two modes: functional, with ``scan_en`` held low, and with ``scan_en`` free, so that the shift paths count.
- For every hold cell (``hold*`` and ``eco_hold*``, classed as in ``scripts/count_hold_cells.tcl``) it takes the worst hold slack through the cell's output, less the cell's own delay on that path. A cell is removed where that leaves the hold margin (5 ps since the release layout, 3 ps in the trial below) plus 2 ps. Each round removes one cell of a chain and one cell ahead of an endpoint, so that no two removals spend the same slack. After a round the design is timed again, and a cell whose former loads lie on a path that now misses is put back where it stood. Setup at SS in functional mode may not fall below 0.
- A cell that cannot be spared whole is stepped down one delay-cell size per round (HB4 to HB3 and so on), and the steps on paths that then miss are taken back.
- The touched nets are routed again incrementally, as in the ECO stage, the rows are filled and the wires extracted. An endpoint that then has less than the margin gets the delay cell nearest it one size larger, or a cell of its own, and is routed again, for at most three passes. The stage stops on any router violation and on any miss left after the last pass.

The 2 ps are there because the nets beside a changed cell are routed again. The first trial accepted a change down to 3 ps, and after routing 14 endpoints missed, the worst by 3.1 ps at FF:

.. code-block:: text

   before routing   input1648/Y (BUFx4) 14.3 fF   hold24684/Y (HB1xp67) 31.5 ps   slack 3.5 ps
   after routing    input1648/Y (BUFx4) 10.5 fF   hold24684/Y (HB1xp67) 25.7 ps   slack -3.1 ps
   endpoint u_cmd.event_entry[3][54]/SI, from scan_in[4]

The input net of that downsized cell was routed shorter, its slew fell and the cell became 5.8 ps faster. The stage stopped with ``14 endpoints miss hold or setup on the routed wires``, which is also the run in which its own check was seen to fail. A whole-design ``repair_timing -hold -hold_margin 3`` on that layout was tried for the remaining misses. It added 1,736 cells for 7 endpoints and left setup at -0.02 ps at SS, because it pads every endpoint near the margin (the ECO record saw the same), so the stage mends one endpoint at a time.

Port buffers that the tree stage made delay cells were tried as downsizing candidates as well. On the layout of 645098a that saved 7 um2 more and brought the worst hold at FF down to the 3.0 ps margin itself, so the trial left them. On the trunk layout of release 1.1 the port taps lead their registers, so many of them can be spared, and the stage steps them down too (to a plain buffer after HB1), but only where 5 ps more are left than for a hold cell, because sign-off read such inputs up to 4.7 ps below the flow.

The stage ran on the routed database of commit 645098a, the main build at the start of this work (``5_eco.odb``, to which the ECO stage had added nothing), in the build of commit 4bb7c03 on branch ``hold``, with 4 threads. It took about 1.5 minutes. Three runs gave the same figures, and the build of 1933ce5 gave the same database bit for bit. From ``5_hold.txt``:

.. code-block:: text

   edits: 2287 hold cells removed, 0 put back, 840 resized, 1 hold misses mended
   routing: 3419 nets routed again in 2 passes, 0 DRC violations left
   after: 0 endpoints under 3.0 ps of hold or below 0.0 ps of setup

.. list-table:: Hold recovery on the layout of 645098a (flow figures from the extracted wires; sign-off from ``--only slack,electrical,clocks``)
   :header-rows: 1

   * - figure
     - before (``5_eco.odb``)
     - after (``5_hold.odb``, 4bb7c03)
   * - hold cells, input port
     - 1,874
     - 1,414
   * - hold cells, scan link
     - 416
     - 139
   * - hold cells, macro input
     - 23
     - 6
   * - hold cells, other
     - 2,008
     - 475
   * - hold cells inserted, all
     - 4,321
     - 2,034
   * - port buffers made delay cells
     - 1,484
     - 1,484
   * - placed cells (no fill or taps)
     - 72,539
     - 70,252
   * - standard-cell area
     - 11,566.8 um2
     - 11,418.5 um2
   * - design area with macros
     - 16,985 um2
     - 16,836 um2
   * - setup at SS, functional, flow
     - +24.5 ps
     - +24.6 ps
   * - hold at FF, flow (both modes)
     - +6.3 ps
     - +4.7 ps
   * - hold at SS, flow (both modes)
     - +21.2 ps
     - +11.0 ps
   * - setup at SS, functional, sign-off
     - +41.9 ps
     - +41.9 ps
   * - hold at FF, functional and shift, sign-off
     - +6.3 and +6.3 ps
     - +1.3 and +1.4 ps
   * - hold at SS, functional and shift, sign-off
     - +21.1 and +28.4 ps
     - +9.6 and +9.6 ps
   * - sign-off ``slack``, ``electrical`` and ``clocks``
     - pass
     - pass

Sign-off ran with ``--only slack,electrical,clocks`` on the final layout of each, ``build/signoff/hold`` for the stage and ``build/signoff/baseline`` for the main build's ``6_final.def`` without it. On the stage's layout ``clocks`` passed after an hour (10 of 10 items: port-register skew 20.0 ps, clock skew 39.8 ps, clock slew 37.1 ps, insertion 377.7 ps at SS). On the main build's layout it passed with the same figures to 0.1 ps (port-register skew 20.0 ps, clock skew 39.9 ps, clock slew 37.1 ps), so the stage left the clock tree as it was. Each ``clocks`` run took about an hour at 4 jobs, and ``slack`` and ``electrical`` about 10 minutes.

Sign-off reads hold at FF 3.8 ps lower than the flow on the worst endpoint, ``u_axi.rd_beat_data[44]/D`` behind ``axi_rdata[44]`` (flow +5.1 ps, sign-off +1.3 ps): its reference register arrives 1.0 ps earlier, the port delay cell and the hold cell are 1.1 ps faster on its own extraction, and the capture clock arrives 1.8 ps later. On the main build the two readings of the worst endpoint agreed (+6.3 ps), because the early repairs had left every endpoint several picoseconds above the margin. The stage takes many endpoints down to the flow's 3 ps, so the gap now shows. A trial with a margin of 5 ps in the stage (same layout, ``--only slack``) kept 2,293 hold cells (1,461, 178, 8 and 646 by class) and read +5.4 ps at FF in the flow and +3.0 ps at sign-off. The release layout uses the 5 ps margin, since sign-off read its worst inputs about 5 ps below the flow.

Most of the cells removed were on register-to-register paths (``other``, 76% removed) and scan links (67%), whose slack the early repairs had sized on estimated wires with 5 ps of margin. The input-port class fell by a quarter only. Those cells cover the gap between the early and late derates on the insertion delay, which the extracted wires do not change, so they belong to the clock tree's own work. The area gained is small (1.3% of the cell area), because 79% of the hold cells were already the smallest delay cell, HB1xp67.

After the stage, ``make finish`` and ``make gds`` ran, ``make check-route`` passed on the DRC reports of both the ECO and the hold recovery stage, ``make check-final`` passed (SLVT 5.5%, all 4,628 pins in place), ``make check-scan`` shifted through the 16 chains of the final netlist, and the final netlist was proven equal to the RTL in functional mode with the project's equivalence step (``run_equivalence`` on ``6_final.v``). The whole sign-off, the drop check and the views were not run on this layout.

Changes at their cause (release 1.0)
------------------------------------

The first signed-off layout (commit 3fef1cc) passed sign-off on an outline that was not yet locked, and a later reading of it as a hand-off found faults that passed only at the symptom (review findings H1 to H10 in ``doc/design_review.rst``). This record covers the changes made at their cause, in the order they were made, and the layout that came out. The pin table and the clock entry on the east edge have their own record, ``pins.rst``. All runs used 8 threads unless said otherwise, and the figures at placement, tree and global route are the flow's own timer.

Write readies and clock-gate enables
------------------------------------

The W port register (577 flops with ``axi_wlast`` and the strobes) took its clock-gate enable from ``axi_wready``, which arrives 515 ps into the cycle, while the gate sees the edge about 175 ps before its registers. It missed by 57 ps after the tree and by 10.2 and 12.0 ps at sign-off on commits af8d4a0 and 272ca64, and it passed on b85ddfb and 3fef1cc only because the flow split the gate into four copies with a delay cell ahead of each clock pin (``clock_tree.rst``), which pushed the W port registers to 37 to 41 ps of the 46.9 ps port window.

Commit a5b436f replaced the port register with a two-entry W output buffer that is filled from the FIFO on registered state alone. ``axi_wready`` now moves only the head pointers, the entry count and ``axi_wvalid``. The flow's gate split and gate delay cells were then removed (3ee645b). At global route the AR port gate then missed by 27.7 ps on ``axi_arready``, the same fault on another channel, so AW and AR now show the oldest entry of their two-entry queues through a 2:1 mux, and the R port gate opens while a read is outstanding instead of on ``axi_rvalid``. No AXI input reaches a clock-gate enable.

On the final layout the W head pointer's fan-out into the 2:1 data muxes became the worst path (+0.5 ps at SS in the flow, ``w_head_ptr[6]`` to ``axi_wdata[399]``), so commit 912bac2 gave the head pointer one copy per 32 bits instead of per 64, and ``axi_wready`` now reaches 19 flops. The bench gave ``save_cycles`` 3,133 and ``restore_latency_cycles`` 6 before and after every one of these changes, and equivalence of the placed netlist against the RTL passed on each.

The flow's final report lists the setup slack of every clock-gate enable that a write ready reaches (``build/flow/6_final.gates.txt``). On the layout of commit 692809c:

.. code-block:: text

   gate                                             ready_inputs             ss_setup_slack_ps
   g_lane[7].u_lane.u_e5_gate.u_icg                 rf_wreq_ready,sp_wreq_ready 113.3
   g_lane[0].u_lane.u_e5_gate.u_icg                 rf_wreq_ready,sp_wreq_ready 116.6
   u_axi.g_w_out[1].u_gate.u_icg                    -                        111.3

The report lists 44 gates: the E3 to E6 gates of every lane (stage, half, E4, E5 and the rf and sp write gates), the staging control's stage gate and the three gates of the W output buffer, which take registered state only. The worst lane gate has 113.3 ps, and on the layout of 151f284 it had 69.7 ps.

Hold at its cause
-----------------

The layout of 3fef1cc carried 10,987 hold cells among 78,923 placed cells (fill and taps left out), counted by ``scripts/count_hold_cells.tcl``, which follows each chain of hold cells to the pins it feeds and back to its source. Most of them sat on scan links, because the chains were stitched by location before the tree, so neighbours hung from different leaves.

- The chains are now stitched again after the tree (``flow/scan_restitch.tcl``), leaf by leaf: the flops of a leaf follow each other, the chain runs west along the upper leaves of its strip and back east along the lower ones, so it starts and ends at the east edge, and the 16 chains stay within one flop of each other in length. Each chain leaves a leaf only once per leaf, about 630 links in all.
- The input ports' hold is bound by the minimum input delay of 0 at the registers' mean arrival. We first moved the tree drivers of hold-critical capture registers one level up, so that they arrived before the mean (run 1). Only 16 drivers qualified in each of two rounds, and the input-port class fell only from 2,861 to 2,489 cells, because the capture registers already sat 0 to 30 ps before the mean at FF. What is left is the 10% between the early and late derates on 180 to 300 ps of insertion, which a register at the mean cannot avoid. The port buffer of each hold-critical input is now the smallest HB delay cell that covers its hold with 20 ps of setup kept, in place of a chain of hold cells behind a buffer, and the driver moves were taken out again (run 2).

.. list-table:: Hold cells by class
   :header-rows: 1

   * - layout
     - input port
     - scan link
     - other
     - all
     - placed cells
   * - 3fef1cc, final
     - 2,861
     - 5,969
     - 2,157
     - 10,987
     - 78,923
   * - run 1 (W output buffer only, chains on the tree, drivers moved), global route
     - 2,489
     - 366
     - 1,790
     - 4,645
     - 73,240
   * - run 2 (port delay cells), global route
     - 1,655
     - 521
     - 2,243
     - 4,419
     - 74,493
   * - layout of 151f284, final
     - 2,799
     - 249
     - 1,592
     - 4,640
     - 72,851
   * - layout of 692809c, final
     - 2,521
     - 456
     - 2,188
     - 5,165
     - 73,876

On the layout of 692809c the scan-link class fell by 92% and the total by 53%. The input-port class fell by only 12%, although it had fallen to 1,655 in run 2. The east-edge root raised the mean insertion from 295 to 382 ps at SS, so the 10% between early and late derates grew with it, and the capture registers of the west lanes hang from branches that arrive late. The worst case shows it, at FF on the final extraction of the layout of 151f284:

.. code-block:: text

   213.1   reference register g_lane[5].u_lane.rf_first_q[46]/CLK (early), input external delay 0
    34.7   input1188/Y (HB4xp67, the port buffer of rf_rdata_data[5])
    20.8   hold26342/Y (HB2xp67)
    19.8   hold26943/Y (HB2xp67)
   289.3   data arrival at g_lane[0].u_lane.rf_first_q[5]/D
   258.9   capture clock (late), + 10.0 uncertainty, - 4.6 library hold
    24.9   slack (MET)

The capture register sits 46 ps after the reference at FF, so this port needs about 50 ps of delay, more than the largest delay cell gives, and hold repair added two cells behind it. The 24.9 ps left at sign-off also show that the flow repaired against its own, more pessimistic figures at global route. The class ``other`` stayed at its size (2,157 to 2,188, and 1,592 on the layout of 151f284): register-to-register paths between leaves, most of them between gated and ungated branches, and the macro inputs, whose count moves from layout to layout with the tree.

Scan enable timed
-----------------

``scan_en`` was held by case analysis in both modes, so its tree to the 18,073 SE pins and the clock-gate test enables was never timed. The shift SDC now leaves it free with the 2 ns budget of every input at 10 ns (b0dfd98), and the hand-off views of shift mode carry ``scan_en`` and ``scan_in`` arcs. Shift mode on the release layout:

.. code-block:: text

   setup_slack_shift_SS_ns 7.1233   TT 7.3749   FF 7.5119
   hold_slack_shift_SS_ns  0.0159   TT 0.0111   FF 0.0074

Sign-off times every SE pin and clock-gate test enable through the ``scan_en`` tree in shift mode, and ``make check-scan`` shifts through all 16 chains of the final netlist (1,130 or 1,131 flops each).

West cut
--------

Review finding R10 holds the routing across the west end to 75% of its tracks at global route (``routing.rst``). The W output buffer and the pin table together pushed it over:

.. list-table::
   :header-rows: 1

   * - layout
     - west block
     - M2
     - M4
     - M6
     - all
   * - run 2, a5b436f RTL, pins by the placer
     - 55 um
     - 65.5%
     - 65.2%
     - 84.0%
     - 71.7%
   * - run 3, pin table
     - 55 um
     - 78.4%
     - 72.4%
     - 86.7%
     - 79.5%
   * - run 4, lanes 8 um east, head pointer per 32 bits
     - 63 um
     - 78.0%
     - 68.3%
     - 85.9%
     - 77.9%
   * - trial: AXI port registers in a 22 um strip at the west edge
     - 63 um
     - 68.9%
     - 64.6%
     - 81.7%
     - 72.0%

Counting the nets across the cut showed about 400 AXI port nets that should not cross it at all: the timing-driven placement drew the R port registers and the W output logic toward the lanes that their data feeds, and their port buffers followed. Three trials held them west:

- The whole AXI manager (6,777 cells) in an inclusive region west of the first staging macro: global route failed, with 10,848 nets across the region's edge for 2,711 tracks.
- The 1,704 port registers and W output flops in a 15 um strip at the west edge: global route failed at the strip's corner (137% of the tracks).
- The same in a 22 um strip: the west cut fell to 72.0%, but setup at global route missed by 36.6 ps on ``axi_rdata[57]``, whose port buffer had become an HB4 taking 230 ps at SS on its routed wire, and, with the delay cells limited to HB3 and 60 ps of setup kept, by 45.8 ps on a lane-to-check-lane path, with hold at FF 3.8 ps short. Taken through detailed routing on the final RTL, that layout left 1,019 router violations, 933 of them along the strip's east edge between x = 20 and 30 um south of y = 40 um, where the R port registers piled up against the edge nearest the lanes that their data feeds.

A hard edge around the port registers moved the crowding to that edge rather than removing it. The layer figures pointed elsewhere: M2, which carries local wiring, had risen most (65% to 78%), and the cut column itself was full of cells whose short wires took the tracks that the buses cross on. Commit 692809c keeps a cell-free channel of 6 um centred on the staging band's west edge, as a soft blockage, so global placement puts no cell there and the buses own the column. On the placement of 151f284:

.. list-table::
   :header-rows: 1

   * - west cut at global route
     - M2
     - M4
     - M6
     - all
     - setup, SS
     - hold, FF
   * - no channel (151f284)
     - 77.4%
     - 70.6%
     - 86.1%
     - 78.4%
     - +21.6 ps
     - +7.5 ps
   * - 6 um channel
     - 64.3%
     - 64.8%
     - 83.8%
     - 71.1%
     - +9.7 ps
     - +6.3 ps

The placement's own slack read -54.3 ps with the channel, on the ``scan_en`` paths that the flow times at the clock rate before the tree holds it, and the tree's setup repair cleared it as before.

Layouts signed off
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 151f284 with an empty build folder: about 5 minutes of flow and 50 of sign-off. The command gave SIGNOFF PASS (28 passed, 6 not applicable), and every project check passed except the west cut (78.4%). It ran again on a fresh clone of 692809c, with the west channel: SIGNOFF PASS, every project check passed (``make signoff`` exited 0), and the run wrote ``signoff.csv`` (commit 7696956).

.. list-table::
   :header-rows: 1

   * - figure
     - 3fef1cc
     - 151f284
     - 692809c
   * - setup slack at SS, sign-off
     - +20.6 ps
     - +22.7 ps
     - +35.7 ps
   * - hold slack at FF, sign-off
     - +3.8 ps
     - +7.4 ps
     - +6.9 ps
   * - port-register skew, sign-off
     - 41.5 ps
     - 24.6 ps
     - 25.4 ps
   * - clock slew at TT
     - 26.1 ps
     - 35.2 ps
     - 29.9 ps
   * - mean insertion at SS, skew check
     - 292.7 ps
     - 382.4 ps
     - 385.3 ps
   * - hold cells
     - 10,987
     - 4,640
     - 5,165
   * - placed cells, sign-off
     - 75,731
     - 69,495
     - 70,520
   * - synthesized cells
     - 51,883
     - 52,290
     - 52,290
   * - static drop, sign-off
     - 2.14%
     - 2.15%
     - 2.15%
   * - west cut at global route
     - 71.7%
     - 78.4%
     - 71.1%
   * - save cycles, restore latency
     - 3,133, 6
     - 3,133, 6
     - 3,133, 6
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
