Sign-off runs
=============

First run
---------

The first whole sign-off ran on the layout of commit af8d4a0, the first that went from synthesis to GDS with every back-end stage. It took 38 minutes with 8 cores. Layout, DRC, LVS, routing, clocks, constraints and the netlist checks passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 607 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  clocks       10 of 10 items passed, 2284 s
   PASS  equiv        6 of 6 items passed, 221 s

These failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 576 s
           fail setup/func/SS: -0.010171 ns (at least 0), axi_wready to u_axi.u_gate_w_port.u_icg/ENA; 1 of 36906 endpoints miss, by 0.01017 ns in all
   FAIL  electrical   11 of 13 items passed, 574 s
           fail slew/func/SS: 7 pins over; worst rebuffer9894/Y 0.4104 ns (at most 0.32), rebuffer9900/Y 0.4092 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 904 s
           fail drop/VDD: 6.4084 % (at most 3), 44.9 mV at u_reg.u_barrier_state.u_macro (363.814, 44.496)
           fail drop/VSS: 6.5061 % (at most 3), 45.5 mV at u_reg.u_barrier_state.u_macro (363.814, 44.496)

The bench, coverage, structure, faults and record items failed too. They belong to the bench, the RTL and the sign-off configuration, and stand in signoff/pending with their figures.

Slew
~~~~

The seven pins drive the staging control's write address to the nine save macros, about 220 um of wire and 100 fF on one inverter. Only timing repair ran after placement, and it had resized and rebuffered these nets. Slew repair now runs after the tree, on the global routes and, where the extracted wires still break a limit, in the ECO.

Static drop
~~~~~~~~~~~

Sign-off fed each rail over its 17 M9 straps and counted 189 mW: 167 mW in the macros (their Liberty power and the specification's 2.5 and 1.0 mW each) and 22 mW in the cells. To compare grids without a sign-off run each, we rebuilt the grid on the routed database and solved it with sign-off's layer resistances and instance powers. That estimate read 7.5% for the grid as it was, about 1 point above sign-off, and moved as follows:

.. list-table::
   :header-rows: 1

   * - grid
     - estimate
   * - as built: M5 0.12 um every 5.4 um, M7 every 21.6 um
     - 7.45%
   * - M9 every 10.8 um
     - 7.43%
   * - M5 0.216 um
     - 6.25%
   * - M7 every 10.8 um
     - 4.43%
   * - M7 every 5.4 um
     - 3.73%
   * - M7 every 5.4 um, macro grid M5 every 1.08 um
     - 2.32%
   * - the same with M5 0.216 um
     - 2.31%

M7 was the narrow part between the M8 and M9 supply pins and the M5 and M6 straps, and the macros' M4 bars met too few M5 straps. We took the last row, which also brought the project's own drop check, whose cells switch at the default activity, from 3.15% to 2.37%.

Setup
~~~~~

The one setup miss is the W port gate's enable (see the clock tree record). The extracted timing of the flow read -6.0 ps on it, sign-off -10.2 ps. Its 200 ps of logic after ``axi_wready`` leave no room after the 515 ps outside, the gate's 45 to 52 ps of enable setup and its three levels of branch. The RTL would close it by taking ``axi_wready`` into the enable through a single gate level.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
   * - setup slack, SS
     - -10.2 ps
   * - hold slack, FF
     - +5.5 ps
   * - port-register skew from the mean
     - 43.5 ps (limit 46.9)
   * - clock latency, mean
     - 287 ps
   * - clock slew at registers, TT
     - 32.3 ps (limit 60)
   * - static drop
     - 6.51%
   * - power
     - 188.6 mW
   * - router violations
     - 0

Second run
----------

``make signoff`` ran on commit 272ca64, with the denser grid, slew repair in every stage and the ports' buffers kept. It took 33 minutes. Static drop, slew and every layout and netlist check passed, and only the W port gate's enable and the missing record file failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 306 s
           fail setup/func/SS: -0.012002 ns (at least 0), axi_wready to u_axi.u_gate_w_port.u_icg/ENA; 1 of 36906 endpoints miss, by 0.012 ns in all
   PASS  ir           2 of 2 items passed, 908 s
   PASS  electrical   13 of 13 items passed, 304 s
   SIGNOFF FAIL rockfish_pce (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels

The project's own checks after it: the Vt mix (SLVT 4.0%), the port-register skew (34.4 ps at SS), the west cut (71.6%), the drop estimate (1.63%), the scan shift through all 16 chains and the RTL reset check passed. Two failed:

- The floorplan check on the placed DEF found ``scan_en`` reaching 16,528 of the 17,601 scan flops "not all of them and all upright", on the placement made with the new grid. The placement's repair had turned part of the scan enable tree into inverters.
- The four-state reset check on the final netlist found ``scan_out`` unknown after reset. Each ``scan_out`` is the last flop of its chain, which no reset clears, while the RTL ties it low. The check holds it to the rule of a data output that is never unknown.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, SS
     - -10.2 ps
     - -12.0 ps
   * - hold slack, FF
     - +5.5 ps
     - +3.3 ps
   * - port-register skew from the mean
     - 43.5 ps
     - 32.6 ps
   * - clock latency, mean
     - 287 ps
     - 294 ps
   * - clock slew at registers, TT
     - 32.3 ps
     - 26.6 ps
   * - static drop
     - 6.51%
     - 2.14%
   * - power
     - 188.6 mW
     - 188.8 mW
   * - router violations
     - 0
     - 0
   * - cell area
     - 11,566 um2
     - 11,614 um2

Third run
---------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit b85ddfb, with the W port gate split into four copies before the tree. It took 34 minutes and passed, and wrote the figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 217 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rockfish_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks after it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, placed DEF
     - pass
   * - Vt mix, final DEF
     - pass, SLVT 4.0% of 75,567 cells
   * - port-register skew after the tree
     - pass, 36.8 ps at SS and 28.1 ps at FF, limit 46.9 ps
   * - west cut at global route
     - pass, 71.1% of capacity
   * - static drop estimate
     - pass, 1.78% on VDD
   * - scan shift through 16 chains, final netlist
     - pass
   * - four-state reset, RTL
     - pass
   * - four-state reset, final netlist
     - failed on ``scan_out``, which the check then took as chain data, and passed when run again

.. list-table::
   :header-rows: 1

   * - figure
     - third run
   * - setup slack, SS
     - +5.1 ps
   * - hold slack, FF
     - +4.5 ps
   * - port-register skew from the mean
     - 36.9 ps (limit 46.9)
   * - clock latency, mean
     - 287 ps
   * - clock skew over all registers
     - 54 ps
   * - clock slew at registers, TT
     - 25.8 ps (limit 60)
   * - static drop
     - 2.14% (limit 3)
   * - power
     - 188.9 mW
   * - router violations
     - 0
   * - cell area
     - 11,645 um2, 51.6% of the core with taps and macros
   * - hold cells
     - 8,526 after the tree, 1,916 on global routes, 1 in the ECO

The macro timing views are typical only, so the slack, power and drop figures that rest on them are estimates.

Rebuild from an empty build folder
----------------------------------

``make signoff`` ran on a fresh clone of commit e2edb77 (the flow of b85ddfb with the reset check's fix), with an empty build folder and 8 threads. Synthesis to GDS took about 4 minutes and the sign-off command 33, 37 minutes in all. The layout came out the same as the third run's, figure for figure, and the record check compared all of them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 328 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockfish_pce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project check after it passed, the reset check on the final netlist included, and ``make signoff`` exited 0.

Fourth run
----------

``make signoff`` ran on the flow of commit 3fef1cc, with the staging macros a site apart and a 24 nm ``clk`` pin (``routing.rst``), in a clone with its own build folder. The sign-off command passed in 35 minutes and its record check held the new figures within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 266 s
   PASS  faults       5 of 5 items passed, 12 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockfish_pce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Of the project's checks after it, the scan shift check failed on the final netlist:

.. code-block:: text

   3       1         1          2     1229    1166  FAIL  net net9659 is driven by no scan flop, buffer or inverter

Repair had put a CKINVDCx20 on a flop output that also feeds the next scan input, and the chain trace did not know the cell. With CKINV cells taken as inverters (commit c7faf48) all 16 chains passed on the same netlist. The other checks passed: floorplan, Vt mix (SLVT 3.9% of 75,731 cells), port-register skew, west cut (71.7%), drop estimate (1.63%) and the reset check on the RTL and the final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - fourth run
   * - setup slack, SS
     - +5.1 ps
     - +20.6 ps
   * - hold slack, FF
     - +4.5 ps
     - +3.8 ps
   * - port-register skew from the mean
     - 36.9 ps
     - 41.5 ps (limit 46.9)
   * - clock skew over all registers
     - 54 ps
     - 66 ps
   * - clock slew at registers, TT
     - 25.8 ps
     - 26.1 ps
   * - static drop
     - 2.14%
     - 2.14%
   * - power
     - 188.9 mW
     - 189.0 mW
   * - router's own checker
     - 26
     - 0
   * - placed cells
     - 75,567
     - 75,731

Recorded rebuild of the final flow
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit e49bf0b with an empty build folder and 8 threads, 37 minutes in all. It rebuilt the fourth run's layout figure for figure (setup +20.6 ps, hold +3.8 ps, 75,731 placed cells), passed, and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 9 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rockfish_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project check after it passed: floorplan and scan targets, Vt mix, port-register skew, west cut, drop estimate, the scan shift through all 16 chains of the final netlist, and the reset check on the RTL and the final netlist. ``make signoff`` exited 0.

Closure run on the locked outline
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 13ac7e6 with an empty build folder, after the closure changes of ``closure.rst``. The flow took about 8 minutes and the sign-off command 47. Timing, layout and every deck passed, with better margins than before: setup +20.6 ps at SS, hold +7.2 ps at FF, port-register skew 24.1 ps, static drop 2.15% and 70,904 placed cells. Two checks failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 268 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
           error lef_pin_moved: the command fails without the fault: check_lef: FAIL, [Errno 2] No such file or directory: 'build/views/rockfish_pce.lef'
   SIGNOFF FAIL rockfish_pce (not signed off): 26 passed; failed: rtl, faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

- The two entries of the W output buffer were one array written from two gated clocks, which the RTL reading leaves as an unmapped memory. Each entry is now a register of its own (commit 151f284).
- The fault ``lef_pin_moved`` damages a copy of the LEF view, which only ``make views`` built. ``make signoff`` now builds the LEF view before the command.

Of the project checks, the west cut read 78.3% (open, see ``closure.rst``), and the drop pre-check read 3.70% on VDD against 1.78% before. Its worst point lay in lane 2's channel, 4.5 um from the only M5 and M7 strap pair there: moving the lanes 8 um east had left one pair in each channel where the 55 um west block had two. Moving them by one strap pitch (5.4 um) instead brought it back to 1.79%. Every other project check passed.

Sign-off on the locked outline
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 151f284 with an empty build folder and 8 threads: about 5 minutes of flow and 50 of sign-off, most of it in the constraint checks. It passed, with the die-area goal of the locked outline in force, and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 715 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1053 s
   PASS  clocks       10 of 10 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 107 s
   SIGNOFF PASS rockfish_pce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Setup slack is +22.7 ps at SS, hold +7.4 ps at FF, port-register skew 24.6 ps, clock slew 35.2 ps at TT, static drop 2.15% at 189.1 mW (167.3 mW of it the macros' Liberty power, an estimate), and 69,495 cells are placed. Every project check after it passed but the west cut, which read 78.4% against its 75% ceiling and stands in ``signoff/pending`` (``closure.rst``), so ``make signoff`` exited non-zero. The floorplan, pin, Vt-mix (SLVT 6.6% of 69,495 cells), skew, drop (1.79%), scan shift and reset checks passed.

The west channel of commit 692809c then answered the west cut. ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of that commit with an empty build folder, about 5 minutes of flow and 57 of sign-off, and exited 0:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 1227 s
   PASS  sdc          20 of 20 items passed, 3447 s
   PASS  faults       9 of 9 items passed, 117 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rockfish_pce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Setup slack is +35.7 ps at SS, hold +6.9 ps at FF, port-register skew 25.4 ps, clock slew 29.9 ps at TT, static drop 2.15% at 189.4 mW (167.2 mW of it the macros' Liberty power, an estimate), and 70,520 cells are placed. Every project check passed: floorplan (46.7% of the scan netlist and macros), pins, Vt mix (SLVT 5.5% of 70,520 cells), port-register skew (20.9 ps at SS), west cut (71.1%), drop pre-check (1.90%), scan shift through all 16 chains, and the reset check on the RTL and the final netlist. The figures went into ``runs/signoff.csv`` in commit 7696956.

Release 1.0
-----------

The record was committed in the same clone (commit 7696956), and ``signoff run signoff/rockfish_pce.toml --release`` then ran there on that clean checkout, 52 minutes with 8 cores. The sign-off command will not take ``--release`` and ``--record`` in one run, so they are two runs. Nothing was open:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 408 s
   PASS  clocks       10 of 10 items passed, 3037 s
   PASS  faults       9 of 9 items passed, 96 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockfish_pce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``make views -j 4`` built every hand-off view from the same final database (``handoff.rst``).

Release 1.0.1
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 645098a, with the locked folder beside the clone and an empty build folder, 8 threads: about 8 minutes of flow and 70 of sign-off. The ``lock`` check passed, where every earlier recorded run had it not applicable for want of the locked folder (review finding A1):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 2048 s
   PASS  clocks       10 of 10 items passed, 4164 s
   PASS  sdc          20 of 20 items passed, 4174 s
   PASS  faults       10 of 10 items passed, 115 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rockfish_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup slack is +41.9 ps at SS and hold +6.3 ps at FF, with the macros' setup and hold requirements now derated too (finding A7). The port registers lie within 18.3 ps of the mean at SS (limit 46.9), clock slew is 37.1 ps at TT, static drop 1.99% on VDD and 2.15% on VSS at 189.3 mW (167.2 mW of it the macros, an estimate), and 52,276 cells were synthesized. The fault ``route_report_missing`` caught a missing DRC report (finding A8). The record went into ``runs/signoff.csv`` in commit 8c1d0a1.

Of the project checks, every one passed but the west cut, now read over every column from the west edge through lane 1 (finding A4): M2 87.0%, M4 87.5% and M6 89.1% against 75%, so ``make signoff`` exited non-zero. The miss, its causes and three failed attempts are in ``routing.rst``. The floorplan, pin, route report, Vt-mix (SLVT 5.5%), skew, drop pre-check, scan shift and reset checks passed, and there are 5,805 hold cells in five classes (``closure.rst``).

Worst paths
~~~~~~~~~~~

From sign-off's reports of the record run:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
     - what limits it
   * - setup, functional, SS
     - +41.9 ps
     - ``u_stg.sv_wsel[1]`` to ``u_stg.hdr_next``
     - logic depth: 821 ps of data path through the staging control's header selection (OR, AO, OA, AND5 and an adder carry), launched from a register whose clock arrives at 407 ps
   * - hold, functional and shift, FF
     - +6.3 ps
     - ``scan_in[13]`` to ``u_reg.sp_map_owner[121]``
     - input hold: the minimum delay counts from the reference register's early arrival (219.1 ps), the capture register checks at its late one (256.3 ps), and hold repair stopped at the flow's margin
   * - setup, shift, SS
     - +7.19 ns
     - ``scan_en`` to the SE pin of ``u_axi.g_wfifo[2].entry[406]``
     - the 2 ns budget outside and 685 ps through the ``scan_en`` tree, against the 10 ns shift cycle
   * - hold, shift, SS
     - +28.4 ps
     - ``u_axi.rd_beat_data[182]`` to ``g_lane[2].u_lane.station_q[54]``
     - a short register-to-register path across the R beat stations, clocked from different branches

The record was committed in the same clone (commit 8c1d0a1), the commits that change only the views, checks and notes were merged on top (commit d61b010, no flow stage input changed), and ``signoff run signoff/rockfish_pce.toml --release`` ran there on the clean checkout with 8 threads, about 70 minutes. Nothing was open, the lock passed and the record matched on every figure:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 688 s
   PASS  clocks       10 of 10 items passed, 3660 s
   PASS  sdc          20 of 20 items passed, 3666 s
   PASS  faults       10 of 10 items passed, 128 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockfish_pce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views`` then built every hand-off view from the record run's sign-off results (``handoff.rst``).

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 1ea11ec beside the locked folder, with an empty build folder and 8 threads: about 10 minutes of flow, the hold-recovery stage included, and 67 of sign-off. The netlist checks and equivalence passed with the copied clock gates of the taps, and ``lock`` passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 731 s
   PASS  slack        36 of 36 items passed, 720 s
   PASS  clocks       10 of 10 items passed, 3520 s
   PASS  sdc          20 of 20 items passed, 3527 s
   PASS  faults       10 of 10 items passed, 100 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rockfish_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup slack is +34.9 ps at SS, hold +1.0 ps at FF, the mean clock arrival 318.8 ps at SS, the port registers within 42.3 ps of it, clock slew 36.1 ps at TT, static drop 2.00% on VDD and 2.15% on VSS at 190.7 mW, and shift setup +6.20 ns. Every project check passed but the west cut, which read M2 85.3%, M4 89.2% and M6 91.0% (``routing.rst``): the trunk's M6 wires add to the columns it crosses. The figures went into ``runs/signoff.csv`` in commit b4a40b0. Against release 1.0.1, and the targets that were missed, see ``closure.rst``.

Worst paths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
     - what limits it
   * - setup, functional, SS
     - +34.9 ps
     - ``rf_wreq_ready`` to the read enable of ``g_lane[0].u_lane.u_restore_ram``
     - the 375 ps budget from the reference register's late arrival (342.1 ps), 354 ps to the nine restore macros, and the macro's clock, which leads its feeders by about 40 ps
   * - hold, functional and shift, FF
     - +1.0 ps
     - ``sp_rdata_data[205]`` to ``g_lane[3].u_lane.sp_read_q[13]``
     - input hold: the reference's early arrival (209.2 ps) against the capture register's late one (242.1 ps) on port tap ``south3``, with 10 ps of uncertainty; the flow read it about 5 ps better
   * - setup, shift, SS
     - +6.20 ns
     - ``scan_en`` to the SE pin of ``g_lane[3].u_lane.station_q[13]``
     - 2 ns outside and 1.64 ns through the ``scan_en`` tree, which the flow no longer sizes for the functional cycle
   * - hold, shift, SS
     - +20.7 ps
     - ``scan_in[14]`` to ``u_reg.sp_map_owner[81]``
     - input hold at SS, as above

The record was committed in the same clone (commit b4a40b0), the notes and the open rows of the release were merged on top (commit e059529, no flow stage input changed), and ``signoff run signoff/rockfish_pce.toml --release`` ran there on the clean checkout with 8 threads, about 60 minutes. The rows of ``signoff/pending`` carry the project's own keys, so the sign-off command counted nothing open:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  sdc          20 of 20 items passed, 2514 s
   PASS  faults       10 of 10 items passed, 100 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockfish_pce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2, the functional ECO: first layout (8fde42c)
-------------------------------------------------------

In one fresh clone beside the locked folder, with an empty build folder, ``make signoff-release SIGNOFF_FLAGS=--record`` on commit b7a3e63 rebuilt release 1.1 and passed (29 checks, record unchanged). The clone was then brought to commit 8fde42c, which changes nothing that the release's flow reads, and ``make signoff-eco SIGNOFF_FLAGS=--record`` built the ECO on that database and signed it off with ``signoff/rockfish_pce_eco.toml`` in 66 minutes on 8 threads:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  bench        15 of 15 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  faults       2 of 2 items passed, 45 s
   OPEN  goals        10 of 11 items passed, 0 s
           fail setup_slack_ns: 0.034669 (at least 0.034883) [open: setup at SS is +34.7 ps on the ECO layout against +34.9 in release 1.1 ...
   SIGNOFF OPEN rockfish_pce_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

The goal is the ECO's own: release 1.1's setup at SS, which it may not spend. The path is the release's own worst (``rf_wreq_ready`` into lane 0's restore macro), unchanged in cells, wires and clock, and its budget moved with the register nearest the mean clock arrival (``functional_eco.rst``). The ECO's own worst path, ``u_axi.b_valid`` into ``u_seq.error_slot[1]``, has +38.0 ps.

The project's checks on the ECO's layout passed but two: the west cut, with the figures of release 1.1 (M2 85.3%, M4 89.2%, M6 91.0%), and the scan shift, whose chains all shift but which finds the 118 added registers on no chain. The drop check read 2.14% on VDD and 2.12% on VSS, the reset check 0 of 42 outputs unknown on the patched RTL and on the ECO's netlist, and the Vt-mix check 6.6% SLVT against release 1.1's 6.7%.

In the same clone, ``signoff run signoff/rockfish_pce_eco.toml --release`` then failed on the open goal alone, since a release run takes no open item:

.. code-block:: text

   FAIL  goals        10 of 11 items passed, 0 s
   PASS  faults       2 of 2 items passed, 65 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rockfish_pce_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

Release 1.2, the functional ECO: second layout (3eaf298)
--------------------------------------------------------

Commit 3eaf298 stitches the added registers into the scan chains, clocks them from twins of their neighbours' leaf buffers, and recovers release 1.1's setup and hold at sign-off (``functional_eco.rst``). The same clone, whose release 1.1 database was built from an empty build folder at b7a3e63, was brought to 3eaf298, which changes nothing that the release's flow reads, and ``make signoff-eco SIGNOFF_FLAGS=--record`` rebuilt the ECO (its DEF equal to the one built from 3eaf298 in the working tree) and signed it off in 44 minutes on 8 threads:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 200 s
   PASS  slack        36 of 36 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  bench        15 of 15 items passed, 570 s
   PASS  mutants      2 of 2 items passed, 1168 s
   PASS  clocks       10 of 10 items passed, 2420 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       2 of 2 items passed, 62 s
   SIGNOFF PASS rockfish_pce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup is +42.2 ps at SS (``sp_wreq_ready`` into lane 0's restore macro) against the goal of +34.9, hold +2.2 ps at FF (``sp_rdata_data[255]`` into lane 3) against +1.0, and shift hold +2.4 ps at FF. The ECO added 461 cells, removed 45, resized one in threshold (``input1635``) and moved none, and routed 947 nets again. The mean clock arrival is 319.1 ps at SS, the port registers lie within 42.8 ps of it, clock skew and slew at TT read 66.6 and 36.3 ps, and the drop 2.151% at 191.0 mW.

The project's checks on the ECO's layout passed but the west cut, with the figures of release 1.1 (M2 85.3%, M4 89.2%, M6 91.0%): Vt mix 6.630% SLVT against 6.675%, pins, routing report, frozen exceptions, drop 2.14% on VDD and 2.12% on VSS, 2,658 hold cells in five classes, scan shift through all 16 chains with the 18,199 flops, and the reset check, 0 of 42 outputs unknown on the patched RTL and on the ECO's netlist. The figures went into ``runs/signoff.csv`` in commit 8274471.

In the same clone, on the clean checkout of commit 8274471, ``signoff run signoff/rockfish_pce_eco.toml --release`` passed with 8 threads in 61 minutes, beside ``make views``. Nothing was open, the lock passed and the record matched on every figure:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 230 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       2 of 2 items passed, 64 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockfish_pce_eco: 31 passed; not applicable: antenna, rebuilt, levels

A second, wholly fresh clone of commit 9e6d6f8 beside the locked folder, with an empty build folder, then ran ``make signoff SIGNOFF_FLAGS=--record`` from the start in 114 minutes on 8 threads. Release 1.1 was rebuilt and gave SIGNOFF PASS (29 checks), and the ECO built on it gave SIGNOFF PASS (30 checks). Every project check passed on both layouts but the west cut. The ECO's DEF equals the one above, and the run left ``runs/signoff.csv`` and the layout pictures as committed, byte for byte.


Release 2.0, first layout (d4bfd6e), withdrawn
----------------------------------------------

This layout kept release 1.2's trunk rule, which the router lays at the default width, and ``make signoff`` failed ``make check-trunk`` on it. It is withdrawn; release 2.0 is the layout of commit 40d68ba (next section). A fresh clone of commit d4bfd6e beside the locked folder, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` from synthesis to the end on 8 threads. The flow reached GDS in about 7 minutes and sign-off took 44 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  clocks       10 of 10 items passed, 2525 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 139 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_save_cycles=3131 bench_restore_latency_cycles=6 synth_cells=51914 die_area_um2=34298 core_area_um2=33284 cell_area_um2=11216 wire_length_um=8.4248e+05 power_mw=191.27 period_ns=0.937 setup_slack_ns=0.045728 hold_slack_ns=0.003953 timed_endpoints=97003 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS rockfish_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +45.7 ps at SS (``rf_wreq_ready`` into lane 2's restore macro read address), hold +4.0 ps at FF (a scan link into a W FIFO entry of lane 7) and +4.0 ps in shift mode. The mean clock arrival is 300.3 ps at SS, the port registers lie within 40.3 ps of it, clock skew and slew at TT read 74.1 and 32.0 ps, and the drop is 2.15% at 191.3 mW. Coverage read 99.6% of lines and 98.4% of branches, and mutants 30 of 30 and 18 of 20 in control logic (survivors 102, the re-arm's ``inj_written_before``, and 110; mutant 97 set aside by the rule). The new fault ``w_fifo_read_pointer_offset`` was caught by the bench on the slice pointer assertion.

The project's checks on the final layout passed but two. ``make check-trunk`` fails, since the trunk lies at the default width (``clock_tree.rst``), and the west cut reads M2 83.3%, M4 88.9%, M6 90.1% (``routing.rst``). The floorplan, pin, Vt-mix (2.7% SLVT), routing report, skew, drop (2.23% on VDD, 2.11% on VSS), hold-cell, scan shift (17,673 flops in 16 chains) and reset checks passed, and ``make compare-signoff`` printed the table in ``closure.rst``. The figures went into ``runs/signoff.csv`` in commit a4c5685.

An earlier record run of commit 736b146, with the trunk rule at 0.160 um, failed sign-off's ``slack`` on hold at FF (99 endpoints, -7.4 ps) and was stopped. Its cause is in ``clock_tree.rst``.

In the same clone, brought to commit 8656413 (which changes only a Makefile variable's place and documents after the record), ``signoff run signoff/rockfish_pce.toml --release`` passed with 8 threads in 58 minutes, beside ``make views``. Nothing was open, the lock passed and the record matched on every figure:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       10 of 10 items passed, 3278 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 134 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockfish_pce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make check-budgets`` then passed in the same clone on the notes of commit b6eb10d, and failed as it must on the copy with one delay edited by 1 ps.

Release 2.0 (40d68ba)
---------------------

The layout draws the clock trunk at 0.160 um, drives the west half from two branch buffers, takes the clock gates to SLVT after the tree and times the routed stages on OpenROAD's extraction (``clock_tree.rst``). A fresh clone of commit 40d68ba beside the locked folder, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` from synthesis to the end on 8 threads in 62 minutes; its final DEF equals, byte for byte, that of the trial built from release 2.0's placement in a working tree:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 551 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  clocks       10 of 10 items passed, 2908 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 128 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_save_cycles=3131 bench_restore_latency_cycles=6 synth_cells=51914 die_area_um2=34298 core_area_um2=33284 cell_area_um2=11209 wire_length_um=8.4244e+05 power_mw=191.34 period_ns=0.937 setup_slack_ns=0.078351 hold_slack_ns=0.004762 timed_endpoints=97003 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS rockfish_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +78.4 ps at SS (a restore macro's write data in the check lane), hold +4.8 ps in shift mode at FF and +5.1 ps in functional mode at FF. The mean clock arrival is 295.8 ps at SS, 239.8 ps at TT and 209.9 ps at FF, the port registers lie within 40.1 ps of it at SS, clock skew and slew at TT read 60.8 and 33.0 ps, and the drop is 2.15% at 191.3 mW, with 7.98 mW in the clock network. Coverage read 99.6% of lines and 98.4% of branches, and mutants 30 of 30 and 18 of 20 in control logic (survivors 97, a lane's reset stuck at 0, and 102, the re-arm's ``inj_written_before``). Sign-off's routing check notes that nets with a non-default rule were held to the LEF's spacing, not to the rule's. The fault ``trunk_wire_tapered`` is back among the 12 faults and was caught by ``make check-trunk``.

The project's checks on the final layout: the floorplan, pin, routing report, trunk width (every M6 and M7 run of the six trunk nets at 0.160 um), Vt mix (9.1% SLVT on the final layout, 2.7% at placement), skew after the tree, hold-cell, scan shift (17,673 flops in 16 chains of 1,104 and 1,105) and reset checks passed, and ``make compare-signoff`` found no figure of the flow more than 1.4 ps from sign-off's (``closure.rst``). Two failed, so ``make signoff`` exited 1:

- the west cut, M2 82.9%, M4 89.0%, M6 90.3%, which ``make signoff`` reports as open because ``west_cut`` is listed (``routing.rst``);
- ``make check-ir``, VSS 3.31% and VDD 2.50% at the timer's default activity against 3%, listed as ``ir_default_activity``. Sign-off's own drop check, on the workload, passed at 2.15%. The worst nodes are the row ends of the lane channels beyond the last M5 strap, about 2 um from a register-file macro: on the row at y = 41.04 um the drop rises from 10.4 mV at the strap (x = 104.0 um) to 23.2 mV at x = 105.4 um, under three ECC XOR cells whose propagated default activity draws about 0.08 mW each. On the first 2.0 layout the same node read 14.8 mV. The local power within 3, 6 and 10 um of each hot node is no higher than on the first layout; what changed is which cells the tree stage's repair left at the row ends.

Two grid trials were made against it, neither kept. With the core's M5 straps every 2.7 um in place of 5.4 um from the floorplan on, the drop read 1.68% and 1.62%, but the placement changed and mean insertion at SS read 320.2 ps in the flow's final extraction. With the same grid rebuilt at the tree stage on release 2.0's placement, the ECO stage stopped on 51 ports that the router could not draw. The figures went into ``runs/signoff.csv`` in commit 92bc36f. A first release run in the same clone at commit 934db76 passed every check but ``faults``, whose copies of the project ran out of disk space (``No space left on device``, eight copies of the project and its 8 GB build folder side by side); it is not counted. With old build folders removed, ``signoff run signoff/rockfish_pce.toml --release`` ran again in the same clone at commit d53a1d8 (documents and pending rows after the record; the flow's files equal 40d68ba's but for one comment, and the tree stage built again from them gave the same database) with 8 threads in 56 minutes. Nothing was open, the lock passed and the record matched on every figure:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       10 of 10 items passed, 3175 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 149 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockfish_pce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Trial J on the record (13903a6), not released
---------------------------------------------

The layout of trial J (``clock_tree.rst``) keeps logic off the lane channels' rail stubs with hard placement blockages after the tree. A fresh clone of commit 13903a6 beside the locked folder, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``; its final DEF equals the trial's. Sign-off failed on LVS:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 267 s
           fail wells: 516 n-wells reach no tap (fill every row): 209.439,46.17 um, 209.439,45.09 um, 209.439,43.47 um, 209.439,42.93 um, 209.439,41.85 um and 511 more
   PASS  slack        36 of 36 items passed, 284 s
   PASS  clocks       10 of 10 items passed, 3229 s
   figures: ... setup_slack_ns=0.061286 hold_slack_ns=0.004955 ...
   SIGNOFF FAIL rockfish_pce (not signed off): 28 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, levels, record

The fill stage puts no filler under a placement blockage, so the blocked pieces of each row stay empty and the n-well breaks there. Its mean clock insertion at SS read 303.5 ps at sign-off and the drop 2.15%. The blockages were taken out again (commit 95a6300), and the record of 40d68ba stands.

Release 2.0.1 (82a2201): rail-end straps
----------------------------------------

Release 2.0 failed the project's drop check at the timer's default activity (3.31% on VSS, above). The worst nodes were row ends in the lane channels: the core's M5 straps stand every 5.4 um, and between the last strap of a channel and the halo of the next register-file macro 1.7 um of row is fed through the M1 and M2 rails alone. Release 2.0.1 feeds those stubs instead of moving the logic off them. ``flow/rail_end_straps.tcl`` finds every row that ends more than 1 um beyond the nearest core strap pair (14 stubs: the nine lane channels of the eight lanes and the check lane, the staging band's west end, the east end of lane 7's macros and three beside the engine control's macros) and copies that pair, with its M2-to-M5 via stacks, their M3 patches and its M5-to-M6 vias, toward the row ends by a multiple of 0.144 um, so that every shape keeps its place on the grids of M1 to M5. It laid 13 pairs with 5,091 vias; the fourteenth stub is a single row under no M6 strap and was left. The route stage routes the design, lays the pairs on the routed database and calls the detailed router again, which mended the wires that the pairs met and left 0 violations. Placement, clock tree and global routes are release 2.0's.

Four layouts were tried on release 2.0's placement before this one (``clock_tree.rst``, trials L to O):

- the blockages of trial K taken out as K meant, only the rail stubs' (K had taken out the macros' halos as well): 306.0 ps of insertion, and ``make check-trunk`` failed on a default-width step of the centre net;
- the strap pairs laid before global routing: the global routes changed, the branch nets to the taps of regions 2 to 5 with them, 300.5 ps of insertion and -3.2 ps of hold in shift at FF;
- the strap pairs laid after global routing: the detailed router took another path for the root net into the centre buffer, 6.8 um of it at the default width, and the insertion read 300.3 ps;
- the strap pairs laid on the routed database (commit 4884e8e): 296.1 ps, ``make check-trunk`` passed, drop 2.37% and 2.17%.

A first try of the pairs left 52 M3 shapes that were not rectangles at the pairs' ends, where a copied via stack lacked its M3 patch; the patches centred on the end rails are now copied too.

A fresh clone of commit 82a2201 beside the locked folder, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads in 62 minutes (about 10 of flow). Its final DEF equals trial O's:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  power        3 of 3 items passed, 900 s
   PASS  routing      6 of 6 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1421 s
   PASS  clocks       10 of 10 items passed, 2838 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 142 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_save_cycles=3131 bench_restore_latency_cycles=6 synth_cells=51914 die_area_um2=34298 core_area_um2=33284 cell_area_um2=11208 wire_length_um=8.4434e+05 power_mw=191.36 period_ns=0.937 setup_slack_ns=0.077957 hold_slack_ns=0.004604 timed_endpoints=97003 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS rockfish_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +78.0 ps at SS (a restore macro's write data in the check lane), hold +4.6 ps in shift mode at FF and +4.8 ps in functional mode at FF. The mean clock arrival is 296.1 ps at SS, 240.1 ps at TT and 210.2 ps at FF, the port registers lie within 39.3 ps of it at SS, clock skew and slew at TT read 59.9 and 33.0 ps, and sign-off's drop is 1.98% on VDD and 2.13% on VSS at 191.4 mW, worst beside the relocation table macro, with 7.98 mW in the clock network. Coverage read 99.6% of lines and 98.4% of branches, and mutants 30 of 30 and 18 of 20 in control logic (survivors 97 and 102, as on release 2.0).

The project's checks on the final layout: ``make check-ir`` read 2.37% on VDD and 2.17% on VSS at the default activity; the floorplan, pin, routing report, trunk width, Vt mix (9.1% SLVT), skew after the tree, hold-cell (2,795, of them 1,029 on input ports and 1,521 port buffers made delay cells), scan shift (17,673 flops in 16 chains of 1,104 and 1,105) and reset checks passed; ``make compare-signoff`` printed the table in ``closure.rst``; the west cut read M2 82.9%, M4 89.0%, M6 90.3%, as on release 2.0, and was reported open because ``west_cut`` is listed. ``make signoff`` exited 0. The figures went into ``runs/signoff.csv`` in commit 7a91888.

In the same clone, on the clean checkout of the record commit 7a91888, ``signoff run signoff/rockfish_pce.toml --release`` passed with 8 threads in 49 minutes, beside ``make views`` (``handoff.rst``). Nothing was open, the lock passed and the record matched on every figure:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       10 of 10 items passed, 2738 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 165 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockfish_pce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.1 (73aa579): engines that overlap their waves
-------------------------------------------------------

Release 2.1 is new RTL, laid out again from synthesis with the flow of release 2.0.1. An engine now ends a save wave when its last burst is granted, and each free-queue entry and write burst carries its wave slot (``doc/spec.rst``, Save addresses and bursts). The register port declares ``inj_written_before`` ahead of its first use. Synthesis counts 52,459 cells and 17,768 registers (sign-off's ``size`` 52,437), against 51,936 and 17,673 for release 2.0.1's RTL.

A fresh clone of commit 73aa579 beside the locked folder, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads in 116 minutes. Its final DEF equals the one built in the working tree on the same RTL and flow. Sign-off failed: the SDC audit of functional mode at SS, which the ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` checks share, had not finished after the default 60 minutes (it took about 47 minutes on release 2.0.1's record run). Every other check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1236 s
   PASS  power        3 of 3 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 2283 s
   PASS  drc          3 of 3 items passed, 2500 s
   PASS  mutants      2 of 2 items passed, 2619 s
   ERROR sdc          0 of 1 items passed, 4954 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR clocks       0 of 1 items passed, 4954 s
   PASS  faults       12 of 12 items passed, 275 s
   figures: bench_save_cycles=3130 bench_restore_latency_cycles=6 synth_cells=52437 ... power_mw=191.61 period_ns=0.937 setup_slack_ns=0.055984 hold_slack_ns=0.004741
   SIGNOFF FAIL rockfish_pce (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions

The sign-off configuration now sets ``patience = 2`` (commit d31e2aa), which doubles every time-out and changes no check. Setup is +56.0 ps at SS (on a check-lane save macro's input) and hold +4.7 ps in shift at FF. In the project's checks on the final layout, ``make check-ir`` read 1.73% on VDD and 1.78% on VSS at the default activity, SLVT is 6.3%, ``make check-trunk`` passed, the hold cells are 1,380 inserted (1,104 on input ports) and 1,496 port buffers made delay cells, 17,768 flops shift through 16 chains of 1,110 and 1,111, and the west cut read M2 87.3%, M4 89.4%, M6 91.1%. In ``make compare-signoff`` ten of twelve figures are within 0.5 ps. Setup at SS reads 51.6 ps in the flow against 56.0 ps at sign-off, on another endpoint: of the 14 endpoints within 70 ps of setup at sign-off the flow reads them 1.3 ps worse on average and at most 6.8 ps (``u_stg.sp_rdata_take``). Hold in shift at FF reads 2.1 ps in the flow against 4.7 ps at sign-off, on the output ``cmd_rsp_data[31]``, whose minimum delay the flow's timer counts from the reference register's late arrival, as on release 2.0.1.

In the same clone, brought to commit d31e2aa (the configuration's ``patience = 2`` and documents, nothing that the flow reads), ``make signoff SIGNOFF_FLAGS=--record`` ran again on the flow's products of the first run, which no stage rebuilt, in 96 minutes. The SDC audits of functional and shift mode at SS took about 75 minutes each:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 385 s
   PASS  power        3 of 3 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 1901 s
   PASS  mutants      2 of 2 items passed, 2347 s
   PASS  clocks       10 of 10 items passed, 5412 s
   PASS  sdc          20 of 20 items passed, 5423 s
   PASS  faults       12 of 12 items passed, 235 s
   N/A   record       figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rockfish_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +56.0 ps at SS and hold +4.7 ps in shift mode at FF (+5.0 ps in functional mode), 97,394 endpoints timed. The mean clock arrival is 316.1 ps at SS, 257.5 ps at TT and 226.1 ps at FF, the port registers lie within 42.2 ps of it at SS, clock skew and slew at TT read 65.2 and 33.8 ps, and sign-off's drop is 1.98% on VDD and 2.13% on VSS at 191.6 mW, worst beside the relocation table macro, with 8.04 mW in the clock network. Coverage read 99.8% of lines and 99.2% of branches, and mutants 30 of 30 and 18 of 20 in control logic (survivors 97 and 102, as on release 2.0.1). The project's checks gave the figures of the first run, the west cut was reported open because ``west_cut`` is listed, and ``make signoff`` exited 0. The figures went into ``runs/signoff.csv`` in commit e0dd310, the record of release 2.1.

The release run (``signoff run --release``) was not made on release 2.1.
