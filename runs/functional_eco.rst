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
4. The stage applies them to the release database with every start cell locked. Each added register stands beside the nearest register of the same clock source below a main tap. It is an SDFH flop, the scan twin of synthesis's flop, and joins that register's scan chain just ahead of it: it takes the register's scan input and scan enable, and its output becomes the register's scan input (16 links broken, up to 24 added registers in a row). The added registers beside one leaf net hang on a twin of that net's leaf buffer: the same size, in LVT, on the same input net (14 buffers). No leaf net of the release gains a pin. The release fill is put back under its own names except where a new cell landed.
5. Two edits recover release 1.1's margins at sign-off (see below): ``input1635``, rf_wreq_ready's input hold buffer, goes from RVT to LVT in place, and the eight input endpoints whose hold at FF lies within 2 ps of the worst input hold in the flow's timer each get one delay cell ahead of the register (from ``axi_rlast``, ``sp_rdata_data`` bits 89, 205 and 226 and ``rf_rdata_data`` bits 213, 215, 218 and 219).
6. The touched nets are routed again and extracted, and slew, setup and hold are repaired on new cells only: every start cell and every net without a new cell on it is kept from the repair, and the repair takes no SLVT cell. Hold keeps 5 ps on every endpoint and 20 ps on the ECO's own registers and on the scan inputs it links, and setup at the ECO's registers keeps the release's own worst setup in this timer (23.6 ps). Each pass after the first routes again only the nets of cells that it added, moved or resized.
7. The stage stops on a DRC violation, an open or undriven net, an unplaced cell, a new timing miss, more slew and load misses than the release had, or more than 40 input endpoints to recover. It also reports the mean clock arrival over all registers and the register nearest it, before and after, because sign-off counts the port budgets from that register.

Two runs of commit 3eaf298, one in this build folder and one in the release clone, gave the same DEF (see Sign-off against release 1.1).

.. code-block:: text

   functional eco: start ss mean clock arrival 320.103 ps over 18081 registers, nearest u_scan.owner_sp_mask[52]$_DFFE_PP_/CLK
   functional eco: start ff mean clock arrival 224.922 ps over 18081 registers, nearest g_lane[3].u_lane.hold_q[28]$_DFF_P_/CLK
   functional eco: worst input hold at FF 6.1 ps, 8 input endpoints within 2.0 ps
   functional eco: input1635 swapped from HB2xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_L
   functional eco: pass 0, 6 new setup misses, 35 new hold misses, 134 slew or load misses
   functional eco: pass 1, 0 new setup misses, 35 new hold misses, 0 slew or load misses
   functional eco: pass 2, 0 new setup misses, 0 new hold misses, 0 slew or load misses
   functional eco: eco ss mean clock arrival 320.403 ps over 18199 registers, nearest u_reg.rf_map_owner[66]$_DFFE_PP_/CLK
   functional eco: eco ff mean clock arrival 225.069 ps over 18199 registers, nearest g_lane[6].u_lane.half_q[46]$_DFF_P_/CLK
   edits: 461 cells added, 35 of them hold cells and 8 input hold cells, 45 swept, 1 swapped in threshold
   fill: 105536 fill cells kept in place, 670 taken out under new cells
   routing: 722 nets routed again, 0 DRC violations left
   nets: 0 open or undriven, cells: 0 unplaced

These are the flow's own figures, with its extraction and all three corners in one session.

What failed on the way
----------------------

- A structural comparison of the two netlists (a hash of each cone's cells) flagged 8,653 of the roots as changed on a one-line trial patch, because synthesis restructures logic far from the change. Simulation on random patterns flagged the five registers that the trial changed.
- Copying the whole changed cones (113 cells on the trial) put cells between leaves up to 240 um apart: -1,386 ps of setup and 103 slew misses. Taking over the database's nets shrank the copy to 45 cells, with no miss.
- With every added register on the leaf net of its nearest neighbour, 80 registers went onto one net. With at most four to a net and the registers left at their cones' centres, 23 pins broke the slew limit on clock wires up to 54 um long.
- Sign-off of the first complete layout read -3.4 ps of hold at FF between ``u_stg.e3_slot`` and ``u_stg.e4_slot``, where the flow read +11.1 ps: one register hung below the gate's tree at the main tap and the other on its region copy, 49 ps later, and this flow's fast corner gave the new cells about 14 ps more delay than sign-off. The hold margin on the ECO's registers went from 5 to 20 ps.
- Sign-off setup at SS fell 0.2 to 0.65 ps below release 1.1's on the release's own worst path (``rf_wreq_ready`` into lane 0's restore macro), the block's only endpoint below +40 ps in release 1.1. The port budgets count from the register nearest the mean clock arrival over all registers, one corner at a time, and the ECO moves that mean. On the layout of commit 8fde42c (one BUFx4 per leaf net), every register's latency, read by the open timer on sign-off's parasitics with the SDC's own mean-arrival helper, showed two causes at SS: the 118 added registers arrived 45.9 ps after the mean (+0.30 ps on the mean), and every register of the release arrived about 0.53 ps later, because new wires crossing the trunk's root net added 0.22 fF to it. The port-path endpoints moved with the trunk, but the reference register moved further. Such crossings cannot all be avoided: 92 rerouted nets run within 0.3 um of the root net or of two tap-level nets, on the same or a neighbouring layer.
- The setup and hold figures of release 1.1 are both input paths against that one reference register, setup at SS and hold at FF, so moving the added registers' clock earlier or later trades one against the other. On trial layouts, twins of the leaf buffers brought the added registers to their neighbours (2.9 ps before the mean at SS), but the twins' inputs slowed the nets above them for about 0.19 ps of the mean, and new wires next to two nets of the worst path cost it 0.7 ps: setup +33.8 ps, hold +1.9 ps. Releasing the path instead: its input hold buffer, the only cell of the path not yet SLVT, swapped in place to LVT gave setup +43.2 ps.
- The twins first copied the leaf buffers' SLVT, and the repair took SLVT buffers: the SLVT share rose to 6.698% against release 1.1's 6.675% and ``check_vt_mix.py`` failed. The twins are now LVT and the repair takes no SLVT (6.630%).
- With those changes sign-off read hold +1.10 ps at FF, 0.08 ps above release 1.1, on ``sp_rdata_data`` inputs into lane 3. The eight input endpoints within 2 ps of the worst input hold in the flow's timer (sign-off reads four of release 1.1's inputs below +2 ps and 18 below +3 ps) now get a delay cell each: hold +2.2 ps at FF, setup +42.2 ps at SS.
- The edit list first followed Python's set order, so two runs of one commit gave two layouts. The edits are now ordered.
- The repair passes first took the wires off every new cell's nets. Global routing saw no change on most of them and gave the detailed router no new guides. Sign-off's routing check passed, but its extraction then reported 235 nets with partial parasitics. Later passes now reroute only what they changed.
- Those 235 nets were in fact one for each D and QN pin of the added registers: the stage had named the registers with bare brackets, where the database keeps every name read from the netlist with its brackets escaped, and sign-off's reading of the DEF did not join their pins. New names are now escaped.
- Without a setup floor on the ECO's registers, one build put ``error_slot`` at +29.7 ps at sign-off, 5 ps under release 1.1's worst path. The cone reuses the release's nets from ``u_stg.sv_ecc_fatal`` across the strip, and the placement of the copied cells moved this path by about 10 ps from build to build. With the release's worst flow setup as the floor, the repair sized the new cells and sign-off reads +38.0 ps there.

Sign-off against release 1.1
----------------------------

Release 1.1 was rebuilt from an empty build folder and signed off at commit b7a3e63 in a fresh clone beside the locked folder (``signoff.rst``). The ECO of commit 3eaf298 was built on that database in the same clone and signed off there by ``make signoff-eco SIGNOFF_FLAGS=--record`` (record 8274471). Its DEF equals the one built in the working tree from the same commit, and the one that a second, wholly fresh clone of commit 9e6d6f8 built by ``make signoff`` from an empty build folder (SIGNOFF PASS on both configurations there too).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (ECO)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed, goals and faults among them
   * - setup at SS
     - +34.9 ps
     - +42.2 ps, ``sp_wreq_ready`` into lane 0's restore macro
   * - hold at FF
     - +1.0 ps
     - +2.2 ps, ``sp_rdata_data`` into lane 3
   * - scan shift setup at SS
     - +6.20 ns
     - +6.20 ns
   * - mean clock insertion at SS, TT, FF
     - 318.8, 258.0, 225.1 ps
     - 319.1, 258.2, 225.3 ps
   * - port registers from the mean at SS
     - 42.3 ps
     - 42.8 ps
   * - clock skew, clock slew at TT
     - 66.4 ps, 36.1 ps
     - 66.6 ps, 36.3 ps
   * - static drop at the workload's power
     - 2.151% at 190.7 mW
     - 2.151% at 191.0 mW
   * - clock power at TT
     - 7.36 mW
     - 7.50 mW
   * - synthesized cells, registers
     - 52,276, 18,081
     - 52,646, 18,199
   * - placed cells, standard-cell area
     - 65,667, 11,264 um2
     - 66,083, 11,339 um2
   * - wire length
     - 844,199 um
     - 850,519 um
   * - scan
     - 18,081 flops in 16 chains
     - 18,199 flops in 16 chains of 1,130 to 1,174 (``make check-scan`` on the ECO netlist)
   * - ECO size (``frozen``)
     -
     - 461 cells added, 45 removed, 0 moved, 1 resized in threshold, 947 nets rerouted
   * - bench, coverage, mutants
     - 12 runs; 99.5% lines, 98.5% branches; 30 of 30, 19 of 20
     - 12 runs of the patched bench; 99.6%, 98.5%; 30 of 30, 19 of 20

The project's checks on the ECO's layout passed but the west cut (unchanged, M2 85.3%, M4 89.2%, M6 91.0%), which stands in ``signoff/pending``: Vt mix (SLVT 6.630% against 6.675%), pins, routing report, frozen exceptions, drop (2.14% VDD, 2.12% VSS), hold cells (614 on input ports, 241 on scan links), scan shift through all 16 chains, and the reset check on the patched RTL and on the ECO netlist.

Not done
--------

- The threshold swap names one cell of release 1.1's database (``input1635``), and the input endpoints are chosen in the flow's timer, which reads inputs about 5 ps above sign-off: another start database needs its own choice, read on sign-off's figures.
- Sign-off's own hold and setup were read by ``--only slack`` runs between builds; the stage itself keeps flow margins (20 ps of hold and the release's worst setup at the ECO's registers) that cover the gaps seen there, not sign-off's reading.
