Functional ECO of release 1.2
=============================

Release 1.2 changes one function: ERROR events of causes 5 and 6 name the wave whose staging line failed, where release 1.1 named wave slot 0 (review finding A10, ``doc/interface.rst``, Events). The RTL, model and bench changes are the patches in ``eco/``. The release's own sources, constraints and flow are untouched, so ``make`` still rebuilds the 1.1 database, and the ECO is a stage on that routed database (``flow/eco_functional.tcl``, ``make eco-layout``).

The patch
---------

The RTL patch adds 118 registers and changes the next state of one existing register, ``u_seq.error_slot`` (``doc/spec.rst``, Commands, waves and the drain):

.. list-table::
   :header-rows: 1

   * - unit
     - registers added
     - bits
   * - AXI manager
     - engine of each W length entry (8 x 1), bad-beat report and its engine
     - 10
   * - sequencer
     - bad-beat report, its engine, save slot pending
     - 3
   * - staging control
     - slot of each restore descriptor (16 x 5), the reservation's slot, the slot at E3, E4 and E5 and beside ``rs_ecc_fatal``
     - 105

The stage
---------

1. Synthesis runs on the patched copy as it did on the release (52,668 cells, 18,199 registers, against 52,298 and 18,081).
2. ``scripts/eco_cones.py`` compares the release and patched netlists on 4,096 random patterns of every cone leaf (register outputs by name, macro outputs, ports). 123 register inputs differ: the 118 new registers and the five bits of ``error_slot``. Their cones in the patched netlist hold 438 logic cells.
3. ``scripts/eco_edits.py`` builds each changed function from the database's own nets wherever one carries it (112 nets taken over, 4,096 patterns each, none nearly constant), and copies the patched netlist's cells for the rest: 282 logic cells. It moves the five ``error_slot`` inputs to the new logic, sweeps the 45 cells left without loads, and writes the router's edit commands.
4. The stage applies them to the release database with every start cell locked. Each added register stands beside the nearest register of the same clock source below a main tap, and the added registers of one leaf net hang on a buffer of their own on that net (14 buffers, BUFx4, at most 24 registers each). The release fill is put back under its own names except where a new cell landed (570 fill cells taken out).
5. The touched nets are routed again and extracted, and slew, setup and hold are repaired on new cells only: every start cell and every net without a new cell on it is kept from the repair. Hold keeps 5 ps on every endpoint and 20 ps on the ECO's own registers, and setup at the ECO's registers keeps the release's own worst setup in this timer (23.6 ps). Three passes settled it: the repair sized the new cells on six setup paths, and nine delay cells mended hold.
6. Each pass after the first routes again only the nets of cells that it added, moved or resized.
7. The stage stops on a DRC violation, an open or undriven net, an unplaced cell, a new timing miss or more slew and load misses than the release had. It also reports the mean clock arrival over all registers and the register nearest it, before and after, because sign-off counts the port budgets from that register.

Two runs of one commit gave the same DEF.

.. code-block:: text

   functional eco: start ss mean clock arrival 320.103 ps over 18081 registers, nearest u_scan.owner_sp_mask[52]$_DFFE_PP_/CLK
   functional eco: pass 0, 6 new setup misses, 9 new hold misses, 9 slew or load misses
   functional eco: pass 1, 0 new setup misses, 9 new hold misses, 0 slew or load misses
   functional eco: pass 2, 0 new setup misses, 0 new hold misses, 0 slew or load misses
   functional eco: eco ss mean clock arrival 320.776 ps over 18199 registers, nearest g_wce[0].u_wce.cursor_page[41]$_DFFE_PP_/CLK
   edits: 424 cells added, 9 of them hold cells, 45 swept
   fill: 105549 fill cells kept in place, 570 taken out under new cells
   routing: 651 nets routed again, 0 DRC violations left
   nets: 0 open or undriven, cells: 0 unplaced

These are the flow's own figures, with its extraction and all three corners in one session.

What failed on the way
----------------------

- A structural comparison of the two netlists (a hash of each cone's cells) flagged 8,653 of the roots as changed on a one-line trial patch, because synthesis restructures logic far from the change. Simulation on random patterns flagged the five registers that the trial changed.
- Copying the whole changed cones (113 cells on the trial) put cells between leaves up to 240 um apart: -1,386 ps of setup and 103 slew misses. Taking over the database's nets shrank the copy to 45 cells, with no miss.
- With every added register on the leaf net of its nearest neighbour, 80 registers went onto one net. With at most four to a net and the registers left at their cones' centres, 23 pins broke the slew limit on clock wires up to 54 um long.
- Sign-off of the first complete layout read -3.4 ps of hold at FF between ``u_stg.e3_slot`` and ``u_stg.e4_slot``, where the flow read +11.1 ps: one register hung below the gate's tree at the main tap and the other on its region copy, 49 ps later, and this flow's fast corner gave the new cells about 14 ps more delay than sign-off. The hold margin on the ECO's registers went from 5 to 20 ps.
- Sign-off setup at SS fell 0.2 to 0.65 ps below release 1.1's on the release's own worst path (``rf_wreq_ready`` into lane 0's restore macro). The port budgets count from the register nearest the mean clock arrival over all registers, and the added registers move that mean. The stage now reports it at SS: 320.10 ps before and 320.78 ps after, with another register nearest the mean. Joining the registers to the leaf nets directly moved the mean 0.94 ps, since 118 clock pins load the leaf buffers and taps. Buffers on leaf nets chosen to balance the added registers' arrivals against the mean moved it 1.09 ps, because the leaf nets near the staging control all arrive late. The buffered hookup, with the smallest move, was kept, and the miss stands in ``signoff/pending``.
- The edit list first followed Python's set order, so two runs of one commit gave two layouts. The edits are now ordered.
- The repair passes first took the wires off every new cell's nets. Global routing saw no change on most of them and gave the detailed router no new guides. Sign-off's routing check passed, but its extraction then reported 235 nets with partial parasitics. Later passes now reroute only what they changed.
- Those 235 nets were in fact one for each D and QN pin of the added registers: the stage had named the registers with bare brackets, where the database keeps every name read from the netlist with its brackets escaped, and sign-off's reading of the DEF did not join their pins. New names are now escaped.
- Without a setup floor on the ECO's registers, one build put ``error_slot`` at +29.7 ps at sign-off, 5 ps under release 1.1's worst path. The cone reuses the release's nets from ``u_stg.sv_ecc_fatal`` across the strip, and the placement of the copied cells moved this path by about 10 ps from build to build. With the release's worst flow setup as the floor, the repair sized the new cells and sign-off reads +38.0 ps there.

Sign-off against release 1.1
----------------------------

Both from one fresh clone beside the locked folder with an empty build folder: release 1.1 rebuilt and signed off at commit b7a3e63, and the ECO on that database at commit 8fde42c (record f39f341, ``signoff.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (ECO)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF OPEN, 29 passed, goal ``setup_slack_ns`` open
   * - setup at SS
     - +34.9 ps
     - +34.7 ps, on the same release path
   * - hold at FF
     - +1.0 ps
     - +1.1 ps
   * - scan shift setup at SS
     - +6.20 ns
     - +6.20 ns
   * - mean clock insertion at SS, TT, FF
     - 318.8, 258.0, 225.1 ps
     - 319.7, 258.7, 225.7 ps
   * - port registers from the mean at SS
     - 42.3 ps
     - 42.6 ps
   * - clock skew, clock slew at TT
     - 66.4 ps, 36.1 ps
     - 94.2 ps, 46.7 ps
   * - static drop at the workload's power
     - 2.151% at 190.7 mW
     - 2.151% at 190.9 mW
   * - clock power at TT
     - 7.36 mW
     - 7.45 mW
   * - synthesized cells, registers
     - 52,276, 18,081
     - 52,646, 18,199
   * - placed cells, standard-cell area
     - 65,667, 11,264 um2
     - 66,046, 11,327 um2
   * - wire length
     - 844,199 um
     - 849,536 um
   * - ECO size (``frozen``)
     -
     - 424 cells added, 45 removed, 0 moved, 0 resized, 826 nets rerouted
   * - bench, coverage, mutants
     - 12 runs; 99.5% lines, 98.5% branches; 30 of 30, 19 of 20
     - 12 runs of the patched bench; 99.6%, 98.5%; 30 of 30, 19 of 20

The clock skew and slew grew because the 14 clock buffers each drive up to 24 added registers, and the clocks check still passes. The project's checks on the ECO's layout passed but the west cut (unchanged, M2 85.3%, M4 89.2%, M6 91.0%) and the scan shift check, which finds the 118 added registers on no chain. Both stand in ``signoff/pending``, with the setup goal.

Not done
--------

- The added registers are not stitched into the scan chains: that needs SDFH cells, the scan enable and one broken link each in the nearest chain, with shift hold repaired, and a new sign-off record.
- Sign-off's own hold and setup were read by ``--only slack`` runs between builds; the stage itself keeps flow margins (20 ps of hold and the release's worst setup at the ECO's registers) that cover the gaps seen there, not sign-off's reading.
