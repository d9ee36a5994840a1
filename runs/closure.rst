Closure on the locked outline
=============================

Release 2.0.1: flow against sign-off
------------------------------------

On the record run of commit 82a2201 (the layout with rail-end straps, ``signoff.rst``), ``make compare-signoff`` printed (ps):

.. code-block:: text

   mode   corner check   flow (ps)  sign-off (ps)  difference  flow endpoint / sign-off endpoint
   func   SS     setup        77.6           78.0       -0.4   u_check.u_restore_ram.u_macro/wdata_in[24] / same macro
   func   SS     hold         27.4           27.3       +0.1   g_lane[1].u_lane.rf_first_q[24]/SI / same
   func   TT     setup       163.5          164.1       -0.6   u_axi.rd_beat_data[402]/D / same
   func   TT     hold         15.6           15.9       -0.3
   func   FF     setup       203.0          202.3       +0.7
   func   FF     hold          5.3            4.8       +0.5   g_lane[7].u_lane.rf_second_q[8]/D / same
   shift  SS     setup      5784.3         5782.7       +1.6
   shift  SS     hold         27.4           26.4       +1.0
   shift  TT     setup      6507.1         6507.6       -0.5
   shift  TT     hold         15.6           15.9       -0.3
   shift  FF     setup      6909.5         6909.3       +0.2
   shift  FF     hold          1.8            4.6       -2.8*  cmd_rsp_data[21] / g_lane[5].u_lane.sp_read_q[53]/D
   flow against sign-off: 1 of 12 figures differ by more than 2 ps (*)

Eleven figures are within 1.6 ps. Over the 5,771 endpoints within 15 ps of hold at FF at sign-off, the flow reads 0.1 ps more on average, from 7.4 ps less to 0.6 ps more. The one difference over 2 ps is hold in shift at FF, on different endpoints. The flow's worst is the output ``cmd_rsp_data[21]``. In scan shift the flow reads sign-off's shift constraints, whose output delays name the reference register's clock pin, and the flow's timer counts an output's minimum delay from that register's late arrival (224.3 ps at FF, with 9.6 ps of reconvergence credit) where sign-off counts from its early arrival (196.0 ps). A report of that path in the flow's timer on the record's final database and SPEF gave the 1.8 ps; the same endpoint reads 20.5 ps in the flow's functional mode, whose constraints give outputs plain delays, and 21.0 ps at sign-off (``output_hold/shift/FF``). The flow's shift figure is pessimistic there by about 19 ps, and no repair was made on it: the routed stages time both modes on the flow's constraints, which give outputs plain delays. The endpoint that sign-off names reads 5.1 ps in the flow's shift report, 0.5 ps above sign-off's 4.6 ps.

Release 2.0: the flow on sign-off's extraction
----------------------------------------------

The routed stages of release 2.0 time on parasitics that OpenROAD extracts with the platform's rules, as sign-off does (``flow/parasitics.tcl``), where the first 2.0 layout used the router's own extraction. On the record run of commit 40d68ba, ``make compare-signoff`` printed (ps):

.. code-block:: text

   mode   corner check   flow (ps)  sign-off (ps)  difference
   func   SS     setup        78.0           78.4       -0.4
   func   SS     hold         25.3           26.7       -1.4
   func   TT     setup       163.8          163.2       +0.6
   func   TT     hold         15.6           15.0       +0.6
   func   FF     setup       203.2          203.1       +0.1
   func   FF     hold          5.0            5.1       -0.1
   shift  SS     setup      5804.2         5805.0       -0.8
   shift  SS     hold         24.3           25.7       -1.4
   shift  TT     setup      6521.1         6520.2       +0.9
   shift  TT     hold         15.0           14.4       +0.6
   shift  FF     setup      6920.1         6920.5       -0.4
   shift  FF     hold          4.7            4.8       -0.1
   flow against sign-off: 0 of 12 figures differ by more than 2 ps (*)

Every figure is within 1.4 ps, and each line names the same worst endpoint in both. Over the 5,558 endpoints within 15 ps of hold at FF at sign-off, the flow reads 0.0 ps less on average, from 7.4 ps less to 0.1 ps more, so the flow's hold margins are sign-off's. The reference registers still differ by name at each corner, since the registers nearest the mean differ by fractions of a picosecond (at FF ``u_reg.rf_map_owner[157]`` in the flow, ``u_reg.sp_map_owner[175]`` at sign-off). The table below and its explanations belong to the first 2.0 layout.

Release 2.0: port delays counted as sign-off counts them
--------------------------------------------------------

Sign-off times each mode and corner in a session of its own. It reads its parasitics first and then the functional constraints, whose helper takes the register with the clock arrival nearest that corner's mean as the reference of every port delay. The flow timed SS and FF together, and its routed stages read their constraints right after loading the database, before any wire was annotated. The helper then ranked the registers over all loaded corners on wires without parasitics. On the baseline build (commit de454d2, ``make finish THREADS=4``) the final stage counted from ``u_axi.g_wfifo[2].entry[10]``, and the ECO and hold recovery stages chose theirs the same way. On the extracted wires that register's clock arrives at 217.4 ps (early) at FF and 357.9 ps (late) at SS, where the registers nearest each corner's mean arrive at 212.1 and 348.9 ps in the flow's own extraction. The flow therefore read inputs about 5 ps better for hold at FF and 9 ps worse for setup at SS than sign-off did, and the hold margins of releases 1.1 and 1.2 were judged on figures that were not sign-off's (design review, Review of release 1.2, finding C2). On the baseline build:

.. code-block:: text

   final report      func  ff hold  worst     5.3 ps
   sign-off          hold_slack_func_FF_ns 0.000207 at u_axi.rd_beat_data[14] from axi_rdata[14]

What changed:

- After the tree, the flow's constraints find the register nearest each loaded corner's mean as sign-off's helper finds it in a session of one corner (``flow/port_reference.tcl``). Maximum delays count from the SS register, where setup binds, and minimum delays from the FF register, where hold binds. With one corner loaded, both count from that corner's register. The budgets are the functional constraints' own variables, so each number is still written once.
- Inputs keep the register's clock pin as their reference, so their delays follow the tree at every corner. Outputs get plain delays against ``clk`` with the register's late arrival at SS added on maximum delays and its early arrival at FF on minimum delays, because the router reads an output's reference pin on the capture side. On trial A, which still gave outputs the reference pin, the router read output setup at SS 28.7 to 42.6 ps below sign-off (200 outputs, 36.1 ps on average).
- The ECO and hold recovery stages read their constraints again after each extraction, and global route after its estimate, so the reference registers come from the wires that are timed.
- The final report times each mode and corner in a session of its own, with the SPEF read before the constraints: functional mode with the flow's constraints and ``scan_en`` held low, scan shift with the shift constraints. Each line names its worst endpoint, the report names the reference register, and ``6_final.MODE_CORNER.endpoints.tsv`` holds every endpoint within 100 ps of setup or 30 ps of hold. ``make compare-signoff`` sets the report beside a sign-off run.
- No cell is chosen by name. A search of ``flow/`` and ``scripts/`` for instance names of the design (such as ``input1635`` or ``_012345_``) found none: release 1.2's choice of ``input1635`` was made in its ECO stage, which left with c3f9683. Every delay cell is placed, grown, stepped down or removed by its slack.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The final layout is the build of commit 6e2ba7d (``make finish THREADS=4``). The build of 316d294, which differs from it in a comment, gave the same DEF, netlist and SPEF byte for byte. ``signoff run signoff/rockfish_pce.toml --only parasitics,slack --out build/signoff/ports -j 4`` passed ``parasitics`` and ``slack`` on it, and ``make compare-signoff COMPARE_SIGNOFF=build/signoff/ports`` printed these figures (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flow
     - setup, sign-off
     - difference
     - hold, flow
     - hold, sign-off
     - difference
   * - func
     - SS
     - +9.6
     - +20.5
     - -10.9
     - +19.0
     - +19.8
     - -0.8
   * - func
     - TT
     - +127.5
     - +121.6
     - +5.9
     - +12.9
     - +12.6
     - +0.3
   * - func
     - FF
     - +176.6
     - +170.7
     - +5.9
     - +5.1
     - +4.0
     - +1.1
   * - shift
     - SS
     - +6,098.1
     - +6,168.5
     - -70.4
     - +18.7
     - +19.4
     - -0.7
   * - shift
     - TT
     - +6,697.5
     - +6,740.2
     - -42.7
     - +13.0
     - +12.4
     - +0.6
   * - shift
     - FF
     - +7,034.1
     - +7,061.1
     - -27.0
     - +5.1
     - +4.0
     - +1.1

Hold agrees within 1.1 ps in every mode and corner, and sign-off's worst hold is +4.0 ps at FF. The differences over 2 ps are all setup, and all come from the two extractions, which use the same rules file: the router's puts 8.2% more capacitance on the nets than sign-off's (``tools/README.rst``), so on most nets the flow is slower, and on a few it is faster.

- Functional setup at SS, 10.9 ps. Both read the same path, ``sp_wreq_ready`` into the read address of lane 3's restore macro. Set side by side with the open timer on sign-off's SS parasitics, the path's eleven cells take 9.5 ps longer in the flow (2 to 6% more load on each net), the reference register arrives 3.0 ps later (352.3 against 349.3 ps) and the macro clock 2.0 ps later. Over the 87 endpoints within 70 ps of setup at sign-off the flow reads 8.2 ps less on average, from 26.4 ps less (a lane-to-check-lane macro input) to 5.5 ps more.
- Functional setup at TT and FF, 5.9 ps. The path is ``axi_rlast`` into ``u_axi.tag_read_ptr``. At TT its data path is 5.7 ps faster in the flow, because the nets of the port buffer and of the first inverter behind it carry 7 to 9% less load there, and the capture clock arrives 2.1 ps later, while the reference register arrives 2.0 ps later.
- Shift setup, 27 to 70 ps. The endpoints are ``SE`` pins at the far end of the ``scan_en`` tree, which reaches 18,199 flops and the clock gates, with 6 to 7 ns of slack. The flow's heavier extraction adds up along that tree.

The two extractions also put the mean clock arrival in slightly different places, so the reference registers differ by name at every corner (SS ``g_lane[7].u_lane.e4_data[27]`` in the flow against ``u_reg.sp_map_owner[216]`` at sign-off). The flow's tree arrives 2.8, 1.9 and 1.4 ps later on average at SS, TT and FF (means 328.8, 264.7 and 230.0 ps against 326.0, 262.8 and 228.6 ps), and at FF its reference register's early arrival is 213.7 ps against 212.5 ps at sign-off, which is the 1.1 ps of the hold figure.

Endpoint by endpoint, over the 6,067 endpoints within 15 ps of hold at FF at sign-off, the flow reads 0.5 ps more on average, from 6.8 ps less to 4.9 ps more. The largest differences are on the R port's data inputs, whose port delay cells drive the data pin over a wire that the router's extraction loads more. On trial A the largest was ``axi_rdata[127]`` into ``u_axi.rd_beat_data[127]`` (flow +14.2 ps, sign-off +9.2 ps): the delay cell saw 7.81 fF in the flow against 6.76 fF and took 30.5 ps against 27.6 ps, and the capture register's clock arrived 1.2 ps earlier.

Margins
~~~~~~~

The ECO and hold recovery stages now keep one hold margin of 5 ps at SS and FF in both modes (``routed_hold_margin`` in ``flow/settings.tcl``). Before, the ECO kept 3 ps and hold recovery 5 ps, with 5 ps more before a port buffer could step down, each sized on the gap between the two reference registers. That gap is gone, and what is left is the extraction: at most 4.9 ps more hold in the flow on this build and 5.1 ps on trial A, on endpoints within 15 ps of zero at sign-off, so 5 ps covers it. Port buffers now step down on the same slack as hold cells. The 2 ps that hold recovery keeps above the margin before it removes or shrinks a cell stay, because they answer the rerouting of neighbouring nets, not sign-off. The 5 ps of hold repair on estimated wires at the tree and global route stages were not judged here.

Before and after
~~~~~~~~~~~~~~~~

The baseline is the build of de454d2 with sign-off in ``build/signoff/ports_baseline``. Hold cells come from ``make report-hold-cells`` on each final database, the port-register spread from ``make check-skew`` after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline, de454d2
     - trial A
     - this build, 6e2ba7d
   * - hold at FF, functional, sign-off
     - +0.2 ps
     - +3.3 ps
     - +4.0 ps
   * - hold at FF, shift, sign-off
     - +0.1 ps
     - +3.3 ps
     - +4.0 ps
   * - hold at TT and SS, functional, sign-off
     - +6.7 and +15.7 ps
     - +13.0 and +14.1 ps
     - +12.6 and +19.8 ps
   * - hold at FF, final report
     - +5.3 ps (three corners in one session)
     - +5.1 ps
     - +5.1 ps
   * - setup at SS, functional, sign-off
     - +54.6 ps
     - +45.0 ps
     - +20.5 ps
   * - setup at SS, final report
     - +46.1 ps
     - +29.4 ps (an output)
     - +9.6 ps
   * - hold cells, input port
     - 436
     - 844
     - 879
   * - hold cells, scan link
     - 274
     - 285
     - 272
   * - hold cells, macro input
     - 45
     - 52
     - 56
   * - hold cells, other
     - 195
     - 200
     - 114
   * - port buffers made delay cells
     - 1,642
     - 1,734
     - 1,562
   * - hold cells in all
     - 2,592
     - 3,115
     - 2,883
   * - placed cells, without fill and taps
     - 69,669
     - 70,043
     - 70,209
   * - standard-cell area
     - 11,445.2 um2
     - 11,467.1 um2
     - 11,485.4 um2
   * - port registers from the mean, SS and FF, skew check
     - 32.4 and 24.3 ps
     - not run
     - 32.4 and 24.3 ps

Trial A is the working tree before 8f3f488: reference registers per corner and constraints read after extraction, but outputs still on the reference pin and the margins of de454d2.

- Hold at sign-off rose from +0.2 to +4.0 ps at FF, and every mode and corner holds at 0 or better. The price is 443 more hold cells on input ports and 291 more hold cells in all (0.4% of the placed cells, 40 um2), because the flow now reads input hold as sign-off does, about 5 ps below its former reading, and keeps its 5 ps on that reading.
- The tree was built as on the baseline: the skew check reads the same figures, and ``build/flow/pins.csv`` is identical to the baseline's.

Open and not run
~~~~~~~~~~~~~~~~

- Setup at SS fell at sign-off from +54.6 to +20.5 ps. The tree stage's setup repair began from the same 20 failing endpoints (worst -48.9 ps) in all three builds and ended at +38.9, +15.3 and -8.1 ps in the stage's report. Global route brought this build back to +23.3 ps. Its worst path crosses ``rebuffer19398``, an ``HB1xp67`` delay cell that setup repair put in as a buffer (the flow allows the delay cells for hold repair). In the flow's timer a ``BUFx4`` in its place gives +54.4 ps of setup, with 76.7 ps of hold left at FF. Each build holds about 207 such cells, and which path gets one changes from build to build. We left the repair as it is.
- The differences in setup stay above 1 ps, because the router's extraction is not sign-off's. Hold agrees within 1.1 ps.
- The builds ran at 4 threads, and the release builds at 8, so its figures will differ. The whole sign-off, ``make gds``, the views, the west cut, the routing check, the scan and reset simulations and equivalence were not run on this layout.
- The compare script was seen to fail: given the baseline's final report, which has no shift setup figures, it ended with ``flow against sign-off: FAIL, 3 figures missing`` and exit 1.


Release 1.1 against release 1.0.1
---------------------------------

Release 1.1 is the layout of commit 1ea11ec: the trunk with matched taps (``clock_tree.rst``), ``scan_en`` setup left to shift mode in the flow, and hold recovery on the routed database (below). ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone beside the locked folder with an empty build folder (record commit b4a40b0), as for release 1.0.1 (record 8c1d0a1). Sign-off figures come from those two runs, hold cells from ``make report-hold-cells`` in them, and clock power at SS and TT with the timer's default activity from ``make report-clock-power`` on each run's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - asked for 1.1
   * - mean clock insertion at SS, sign-off
     - 377.7 ps
     - 318.8 ps
     - at most 300 ps: missed
   * - mean clock insertion at SS, the flow's skew check after the tree
     - 387.6 ps
     - 286.6 ps
     -
   * - port registers from the mean, SS
     - 18.3 ps
     - 42.3 ps
     - within 46.9 ps: met
   * - clock skew over all registers, sign-off
     - 39.9 ps
     - 66.4 ps
     -
   * - setup at SS, sign-off
     - +41.9 ps
     - +34.9 ps
     - at least +36.9 ps: missed by 2.0 ps
   * - hold at FF, sign-off
     - +6.3 ps
     - +1.0 ps
     - at least +1.3 ps: missed by 0.3 ps
   * - hold cells, input port (inserted)
     - 1,874
     - 606
     -
   * - port buffers made delay cells
     - 1,484
     - 1,718
     -
   * - hold cells, scan link
     - 416
     - 206
     -
   * - hold cells, macro input
     - 23
     - 19
     -
   * - hold cells, other
     - 2,008
     - 66
     -
   * - hold cells, all classes
     - 5,805
     - 2,615
     - at most 2,902: met
   * - hold cells on input ports, inserted and port buffers
     - 3,358
     - 2,324
     - at most 1,679: missed (606 of 1,874 inserted alone: met)
   * - placed cells, without fill and taps
     - 72,539
     - 69,023
     -
   * - standard-cell area, sign-off
     - 11,470 um2
     - 11,264 um2
     -
   * - clock power at SS, default activity
     - 6.07 mW
     - 8.59 mW
     -
   * - clock power at TT, default activity
     - 7.61 mW
     - 9.76 mW
     -
   * - clock power at TT, sign-off's workload activity
     - 5.51 mW
     - 7.36 mW
     -
   * - static drop, power
     - 2.15%, 189.3 mW
     - 2.15%, 190.7 mW
     -

What limits the missed targets:

- Insertion. The skew check after the tree reads 286.6 ps, on placement estimates that price the trunk at single width. Extracted, the trunk stages are slower (66 and 77 ps for the centre and west stages at SS on run 4, against about 65 and 48 ps estimated), and the taps, matched on the estimates, came out up to 17 ps apart at global route. The trunk's non-default rule is recorded, but the router laid most of its wires at the default width (``TAPER`` in the DEF), which we found only on the release layout.
- Setup. The worst path is ``rf_wreq_ready`` into the restore macros' read enables. Its budget counts from the reference register's late arrival (342.1 ps at SS), and the macros' clocks lead their feeders by about 40 ps (the macro clock offset). With the taps' spread, the reference arrives later against the macros than on the stock tree.
- Hold at FF. The worst paths are ``sp_rdata`` inputs into lane 3 on port tap ``south3``. The flow reads them about 5 ps better than sign-off, because sign-off takes another reference register, and hold recovery holds 5 ps in the flow (``5_hold.txt``: worst +6.1 ps at FF).
- Input-port hold cells. The port taps lead by about 22 ps at FF, which leaves most inputs a few picoseconds short of the derate gap, the 10 ps uncertainty and the library hold with a plain port buffer, so 1,718 port buffers stay delay cells. A larger lead does not fit the 46.9 ps window at SS, where the port registers already reach 42.3 ps.

The figures were reached after the attempts of ``clock_tree.rst`` (runs 4 and 5 and six failed structures) and two margins of the hold recovery (3 ps, where sign-off read +1.3 ps at FF on the stock tree, and 5 ps with 5 ps more for port buffers). The four misses stand in ``signoff/pending`` with these figures.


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

On the release 2.0 record layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record run (commit d4bfd6e, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, 8 threads) ends with ``make compare-signoff`` on its own sign-off run. Its table, in ps:

.. code-block:: text

   mode   corner check   flow (ps)  sign-off (ps)  difference  flow endpoint / sign-off endpoint
   func   SS     setup        41.0           45.7       -4.7*  g_lane[2].u_lane.u_restore_ram.u_macro/raddr_in[1] / same
   func   SS     hold         17.7           18.6       -0.9   g_lane[7].u_lane.sp_read_q[56]/D / same
   func   TT     setup       157.9          159.6       -1.7
   func   TT     hold         14.0           13.1       +0.9
   func   FF     setup       197.2          196.5       +0.7
   func   FF     hold          5.0            4.0       +1.0
   shift  SS     setup      5718.8         5783.1      -64.3*  g_lane[0].u_lane.u_sp_read_gate.u_icg/SE / same
   shift  SS     hold         17.8           18.6       -0.8
   shift  TT     setup      6467.2         6506.4      -39.2*
   shift  TT     hold         14.1           13.1       +1.0
   shift  FF     setup      6882.6         6909.4      -26.8*
   shift  FF     hold          1.7            4.0       -2.3*  scan_out[13] / g_lane[7].u_lane.u_w_fifo.g_entry[5].data[23]/SI

Hold agrees within 1.0 ps in functional mode at every corner, and over the 5,923 endpoints within 15 ps of hold at FF the flow reads 0.4 ps more than sign-off on average, between 6.7 ps less and 5.8 ps more. The differences over 2 ps:

- Functional setup at SS, -4.7 ps, on the same endpoint. The 15 endpoints within 70 ps of setup at SS read 5.9 ps lower in the flow on average, which is the flow's extraction with about 8% more capacitance than sign-off's.
- Shift setup, -27 to -64 ps, on ``scan_en`` into a clock gate's SE pin, 5.7 ns and more from failing. The ``scan_en`` tree spans the strip, so the extraction's difference adds up along it.
- Shift hold at FF, -2.3 ps, on different endpoints. The flow's worst is the output ``scan_out[13]``, which the shift constraints time from sign-off's reference pin, and the router reads an output's reference on the capture side (above). Sign-off reads that output at +20.3 ps (``output_hold/shift/FF``). The flow's figure for the same SI endpoint that sign-off names is within 1 ps.

The flow's reference registers differ from sign-off's at every corner (the second table of the report), since the two extractions differ by a few picoseconds at each register, and many registers lie within that of the mean. Their arrivals agree within the hold figures above.
