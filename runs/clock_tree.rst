Clock tree
==========

Release 1.1: trunk and matched taps
-----------------------------------

Release 1.0 used the tree builder's stock tree from the east ``clk`` pin: 8 to 10 levels, 387.6 ps of mean insertion at SS and 243.2 ps at FF on the placement of this branch. Every input capture register pays the 10% between the early and late derates on that insertion, because the port budgets count from a reference register and no common path is credited. Release 1.1 replaces the top of the tree with a designed trunk and leaves the builder only the trees below the taps.

Trunk
~~~~~

The pin sits at the middle of the east edge (M6, fixed by the pin table), and the farthest registers lie 360 um west of it. At SS a BUFx24 stage with a trunk load costs 35 to 50 ps and a 175 um run on M6 about 26 ps more, so the far end needs three buffered runs. The trunk is a binary tree on the line through the pin, at mid-height of the macro band:

- a root BUFx24 beside the pin;
- a centre BUFx24 halfway between the root and the west branch, so that the three runs to the far west taps are of about equal length (a run's delay grows with the square of its length);
- a west and an east branch BUFx24 at the quarter points, each driving the taps of four regions.

Along the trunk line only the lane channels and the end blocks have rows, so each cell goes to the nearest free column. The trunk nets carry the rule ``clock_trunk`` (twice the width and spacing), are kept to M6 and M7, and are held by ``set_dont_touch`` with every trunk, tap and matching cell. Trunk, taps and the builder's buffers are SLVT: in a trial on this placement, the latest main tap came at 341 ps with LVT cells and at 293 ps with SLVT, for about 850 cells (1.2% of the cells, against the 25% limit).

Taps
~~~~

The strip is cut into eight regions of 45.7 um. Each region has a main tap on the trunk line and up to two port taps (north and south of the trunk line) for the early registers below. A clock gate whose registers spread over several regions is copied once for each region that holds 16 or more of them (36 copies, mostly of the W FIFO and W output gates, which span up to 140 um), so that every tap balances gated branches of its own region.

The tree builder is run with one clock on each tap output, in the tree stage only. It then traces the gated branches below each tap and balances them against the ungated ones, as it does for a whole clock. These clocks are deleted and the constraints read again before any timing. In the trial, the 3,327 registers of main tap 0, most of them behind W FIFO gate copies, came within 10.5 ps of each other at SS.

The taps are then matched at SS. The latest main tap sets the goal, every other main tap gets a chain of delay cells and buffers between the trunk and the tap (largest first), and the tap's own size takes up the rest. Port taps get the same, with a goal 35 ps earlier.

Early registers
~~~~~~~~~~~~~~~

An input's hold counts from the reference register's early arrival against the capture register's late arrival, so at FF it needs about 0.1 x 195 ps + 10 ps of uncertainty + 5 ps of library hold, or 35 ps, from the port buffer and from a lead of the capture register. A port buffer gives 10 to 19 ps at FF. The matching cells scale from SS to FF by about 0.6, so a lead of 35 ps at SS gives about 22 ps at FF. With about a fifth of the registers early, that places the port registers about 28 ps before the mean at SS, within the 46.9 ps window.

The early registers are the input capture registers (found as the skew check finds them) and every register that takes a capture register's output through nothing but an inverter or a buffer (the R beat stations and the rf hold registers, 1,032 registers). Left at the mean, those follower paths, with 10 to 30 ps of hold margin at FF, would each lose the lead. A capture register whose input path has under 150 ps of setup slack with ideal clocks stays at the mean (273 registers), because its own logic or wire covers hold and the lead with the derate gap would come off its setup.

Measured
~~~~~~~~

Runs on the placement of this branch, from commit 645098a (``make cts``, ``make check-skew``, ``make finish``, ``make report-hold-cells``, 4 threads). The stock tree is the flow of commit 645098a, run on the same placement. Insertion and window are the skew check's after the tree, slack is the flow's own report, and hold cells are counted on the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (645098a)
     - trunk, run 4 (20bcfa8)
     - trunk, run 5 (957ddae)
   * - mean insertion at SS / FF
     - 387.6 / 243.2 ps
     - 294.6 / 198.7 ps
     - 292.5 / 197.3 ps
   * - port window at SS / FF
     - 20.6 / 13.6 ps
     - 34.4 / 24.9 ps
     - 36.2 / 24.8 ps
   * - setup at SS, CTS / global route / final
     - +32.5 / +18.8 / +24.5 ps
     - +19.5 / +10.9 / +16.3 ps
     - +21.0 / -3.5 / +19.1 ps
   * - hold at FF, final
     - +6.3 ps
     - +8.0 ps
     - +5.5 ps
   * - hold cells added at CTS / global route
     - 2,692 / 1,534
     - 501 / 1,365
     - 1,198 / 846
   * - hold cells: input port
     - 1,874
     - 587
     - 833
   * - hold cells: scan link, macro input, other
     - 416, 23, 2,008
     - 467, 52, 769
     - 450, 32, 741
   * - hold cells inserted
     - 4,321
     - 1,875
     - 2,056
   * - port buffers made delay cells
     - 1,484
     - 1,758
     - 1,714
   * - all classes
     - 5,805
     - 3,633
     - 3,770

Run 4, per tap after matching (``build/flow/3_cts.taps.txt``, placement estimate):

.. code-block:: text

   tap     registers cell                  trims    ss_ps    ff_ps
   main0        3199 BUFx16f_ASAP7_75t_SL      1    297.5    201.5
   south0        263 BUFx12f_ASAP7_75t_SL      1    265.5    181.4
   main1        2024 BUFx12f_ASAP7_75t_SL      1    302.6    202.9
   north1        257 BUFx10_ASAP7_75t_SL       1    265.3    180.1
   main2        2087 BUFx24_ASAP7_75t_SL       0    301.0    207.1
   north2        514 BUFx12f_ASAP7_75t_SL      0    264.1    184.3
   main4        1185 BUFx12f_ASAP7_75t_SL      2    298.9    198.2
   north4        463 BUFx16f_ASAP7_75t_SL      0    261.0    178.1
   main7         827 BUFx16f_ASAP7_75t_SL      3    299.7    198.1
   south7         44 BUFx12f_ASAP7_75t_SL      3    267.7    179.6

The inserted hold cells fell by 57% and the input-port class by 69%, most of it at the tree stage (501 cells against 2,692). The port buffers made delay cells did not fall: at FF the lead of about 22 ps still leaves most ports a few picoseconds short with a plain buffer, and a larger lead does not fit the window at SS. The class ``other`` fell from 2,008 to 769, since the followers of the capture registers now share their tap.

In run 4 setup at SS lost 8.2 ps on the final layout. The worst path is ``axi_wready`` into ``u_axi.axi_wvalid``, whose register is early, so its input path pays the lead on top of the derate gap against the reference register (late arrival 360.7 ps, capture at 273.0 ps). Extraction also shows the trunk slower than the placement estimate, which prices the trunk at single width: 66 ps for the centre stage and 77 ps for the west branch at SS, against about 65 and 48 ps estimated.

Attempts that failed
~~~~~~~~~~~~~~~~~~~~

- An inverter trunk (INVx13, four stages): the inverters are too weak for the trunk loads, slews reached 130 ps and the taps came later than with BUFx24.
- A fishbone with the taps on the centre net: the far taps gained only 9 ps and the near ones were early, so matching paid it back.
- One port tap per region at mid-height: the R port gate copy behind its own buffer made port tap 4 the latest tap (283.5 ps), and the goal of 318.5 ps put the mean at 310.9 ps.
- Port taps placed in their bands: the stubs loaded the branch nets, every main tap came about 10 ps later, and the goal rose to 306.8 ps.
- Macro clock buffers on the tap nets with a BUFx4: the two 25 fF clock pins of a staging macro took about 100 ps, and the leads came out at -26 to +11 ps (the BUFx12f now in use gives 20 to 66 ps). Macro buffers on a matching cell's net then loaded an HB2 delay cell to 167 ps, and 42 registers of main tap 7 came 126 ps late, which the skew check failed.
- Run 5 keeps a capture register at the mean when its input path has under 150 ps of setup slack with ideal clocks (273 registers, among them ``axi_wvalid``), because its logic covers hold and the lead came off its setup. Setup on the final layout rose from +16.3 to +19.1 ps, still 5.4 ps under the stock tree's, and the input-port class rose from 587 to 833. At global route setup missed by 3.5 ps on ``axi_araddr[5]``, launched from a west main tap at 352.9 ps against a reference at 303.2 ps: the taps are matched on placement estimates, and at global route the west main taps came up to 17 ps later than the east ones (run 4, 316 to 333 ps). The ECO stage closed it.

Sign-off was not run on runs 4 and 5, so the figures above are the flow's own. The west-cut check fails on this placement with the stock tree as well (M6 89.1%), and the clock work does not change it.

Release layout
~~~~~~~~~~~~~~

The release 1.1 layout keeps run 5 and adds, after the tree, hold recovery on the routed database (``closure.rst``) and a root delay for ``scan_en`` that was not needed on this layout (below). Its trunk nets and cells are named apart (``clock_trunk_root_net`` for the net of cell ``clock_trunk_root``): with one name for both, sign-off's netlist checks could not read the final netlist, and its timing left the trunk nets without their parasitics (2.3 fF where the extraction holds 23 fF), which had shown the taps about 100 ps early. The picture ``rockfish_pce_clock.svg`` draws the trunk (red) and the taps with their matching cells (blue) over the macros, from the final DEF (``scripts/clock_picture.py``).

Taps after matching, on placement estimates (``build/flow/3_cts.taps.txt``):

.. code-block:: text

   tap     registers cell                  trims    ss_ps    ff_ps
   main0        3495 BUFx12f_ASAP7_75t_SL      1    292.6    198.3
   south0        257 BUFx24_ASAP7_75t_SL       0    254.5    176.7
   main1        1988 BUFx16f_ASAP7_75t_SL      1    292.9    198.0
   north1        195 BUFx12f_ASAP7_75t_SL      1    258.0    177.2
   south1        167 BUFx12f_ASAP7_75t_SL      1    258.8    176.0
   main2        2098 BUFx16f_ASAP7_75t_SL      0    290.3    199.2
   north2        390 BUFx12f_ASAP7_75t_SL      0    262.9    184.9
   south2        284 BUFx16f_ASAP7_75t_SL      0    256.0    178.8
   main3        1547 BUFx12f_ASAP7_75t_SL      1    294.5    203.0
   north3        193 BUFx16f_ASAP7_75t_SL      0    257.1    181.1
   south3        146 BUFx12f_ASAP7_75t_SL      0    258.2    181.4
   main4        1077 BUFx24_ASAP7_75t_SL       1    288.4    195.7
   north4        469 BUFx12f_ASAP7_75t_SL      0    258.3    176.8
   south4        318 BUFx12f_ASAP7_75t_SL      0    257.9    174.8
   main5        1859 BUFx16f_ASAP7_75t_SL      2    290.6    191.5
   north5        384 BUFx10_ASAP7_75t_SL       0    249.9    170.0
   south5        192 BUFx12f_ASAP7_75t_SL      1    256.2    172.0
   main6        1813 BUFx16f_ASAP7_75t_SL      2    288.0    189.9
   north6        192 BUFx10_ASAP7_75t_SL       1    253.2    169.4
   south6         64 BUFx10_ASAP7_75t_SL       1    253.9    169.6
   main7         842 BUFx16f_ASAP7_75t_SL      3    289.0    191.9
   north7         67 BUFx12f_ASAP7_75t_SL      2    256.5    172.5
   south7         44 BUFx12f_ASAP7_75t_SL      3    257.2    173.1

The skew check after the tree reads a mean insertion of 286.6 ps at SS and 194.0 ps at FF over the 18,081 registers, with every port register within 34.7 ps of the mean at SS and 25.4 ps at FF (limit 46.9 ps). Sign-off's figures for the release are in ``closure.rst``.

``scan_en``
~~~~~~~~~~~

The flow's merged-mode repair no longer times ``scan_en`` setup against the 937 ps functional cycle: the flow's constraint file leaves its setup to shift mode, where sign-off times it with 2 ns outside of the 10 ns cycle (``constraints/rockfish_pce_flow.sdc``). Its hold stays timed in the flow. The tree to the 18,073 SE pins and clock-gate test enables is then what ``repair_design`` builds for slew and load. The tree stage puts HB4 delay cells after the ``scan_en`` port buffer while the worst ``scan_en`` hold path has less than 5 ps, so the pins' common shortfall would be covered once and not at the leaves. On this layout the tree already met hold, and no cell was added.

Release 1.0: trunk and taps
---------------------------

We first built the tree as the plan draws it: a root buffer at the ``clk`` pin, a trunk buffer in the middle of each band and a tap buffer over each lane column and each end block, 22 taps in all, with every register and clock gate moved to the nearest tap. The tree builder was then given the tap nets and the gated nets. It built each of them as a tree of its own and balanced none against the others, so the taps' own distances and the gated branches showed in full. The skew check failed on that database, which is the failing run it needs:

.. code-block:: text

   corner  mean_ps   min_ps   max_ps worst_ps     over  worst_register
   ss        291.3    160.5    429.5    138.2     1466  u_axi.rd_beat_data[430]$_DFF_P_/CLK
   ff        185.3     96.0    275.6     90.3     1456  u_axi.rd_beat_data[383]$_DFF_P_/CLK
   port registers 4813 of 17601 registers, limit 46.9 ps from the mean
   depth below the clock port: 4 (318), 5 (185), 6 (10), 7 (2708), 8 (444), 9 (577), 10 (571)

Given the whole clock instead, the builder balanced the branches behind the 86 clock gates with the ungated ones: 284 to 309 ps of insertion at SS and 25 ps of skew over all 17,601 registers. Review finding R9 expected 84 ps here, a figure from another tree builder. We therefore keep the builder's tree with its root at the ``clk`` pin, and drop the own trunk and taps. Every port register sits 7 or 8 cells below the pin, gated or not.

Macro clock offset
------------------

The macros' clock pins are taken off the clock before the tree is built, and each macro then gets a BUFx4 beside its pins. The buffer is fed from the ungated tree net whose arrival comes nearest to 40 ps before the registers that drive the macro, moving one level at a time for up to six rounds. At SS the leads came out at 31 to 61 ps for the staging macros and 24 to 26 ps for the four small macros, whose nets one level further up were too early.

We counted the hold misses before hold repair with the offset at 0 and at 40 ps, on the same placement:

.. list-table::
   :header-rows: 1

   * - endpoints missing hold
     - lead 0 ps
     - lead 40 ps
   * - from an input port
     - 1,764
     - 1,718
   * - scan input of the next flop
     - 2,114
     - 2,117
   * - macro input
     - 2
     - 0
   * - other register input
     - 736
     - 544
   * - hold cells added by repair
     - 8,166
     - 8,101

Review finding R8 expected hold at the 1,618 macro inputs to dominate. It does not: the registers feeding the macros already have enough delay, and the hold cells go to the input ports, whose minimum delay of 0 counts from the mean clock arrival, and to the scan chains. The offset is kept, because it costs nothing and takes the last macro inputs off the list.

Clock gate enable
-----------------

After the tree the W port gate's enable missed setup by 57 ps at SS. The gate drives 612 registers and sits three buffer levels above them, so its clock pin sees the edge about 175 ps before the mean, while its enable comes from ``axi_wready`` with 515 ps outside and about 200 ps of logic inside. Copying the gate, so that each copy drove 32 registers, gained only 17 ps, because the enable then fanned out to 20 copies through five inverters. Instead, a gate whose enable misses setup after the tree gets one HB1 delay cell ahead of its clock pin, which moves it and its registers about 35 ps later. The DC clock gates, which need 80 ps of enable setup against 45 ps for the others, are kept out of the tree.

.. list-table::
   :header-rows: 1

   * - W port gate enable, SS
     - after the tree
     - on extracted wires
     - sign-off
   * - gate as synthesized
     - -57.2 ps
     - -16.1 ps
     - not run
   * - copies of 32 registers
     - -40.4 ps
     - not routed
     - not run
   * - one delay cell ahead of the clock pin
     - -23.8 ps
     - -6.0 ps
     - -10.2 ps
   * - the same after the denser grid
     - -10.6 ps
     - -11.2 ps
     - -12.0 ps
   * - four copies, each with a delay cell
     - -11.2 ps
     - +10.2 ps
     - +5.1 ps

The registers behind the delayed gate are the farthest port registers from the mean, at 39 ps of the 47 ps allowed, so a second delay cell does not fit.

A gate whose registers capture from an input port must not be delayed. After the power grid was made denser, the R port gate's enable missed setup too, and its delay cell moved the ``axi_rdata`` registers 35 ps later. Their hold from the port, whose minimum delay counts from the mean, then took three HB3 cells at FF, and these cost 309 ps at SS:

.. code-block:: text

    515.0  809.8 v input external delay
    105.5  917.2 v input30/Y (HB1xp67_ASAP7_75t_R)
    141.7 1058.9 v hold24683/Y (HB3xp67_ASAP7_75t_R)
     85.2 1144.0 v hold24684/Y (HB3xp67_ASAP7_75t_R)
     82.5 1226.6 v hold24685/Y (HB3xp67_ASAP7_75t_R)
   -17.7   slack (VIOLATED)

Such gates are now left alone and their enables go to setup repair, which closed them on that database.

The last step splits the gate. A gate of more than 128 registers whose enable has less than 150 ps of slack with ideal clocks is copied into four, each over a quarter of its registers by place. Each copy's branch is one level shallower, so the copies see the edge about 45 ps later without moving the registers, and the enable fans out to four gates rather than the 20 of the earlier trial. Only the W port gate qualified. With its copies and their delay cells, the W port registers lie 37 ps from the mean at SS, and the enable closed with 10 ps on extracted wires. The port buffer of ``axi_wready`` counts in that figure: repair had merged it into the logic behind, the ECO gave it back as a BUFx6f (24.7 ps), and a BUFx4 in its place (38.2 ps) had left the enable 0.6 ps short.

.. code-block:: text

   corner  mean_ps   min_ps   max_ps worst_ps     over  worst_register
   ss        295.1    274.6    334.6     39.4        0  u_axi.axi_wlast$_DFF_P_/CLK
   ff        176.2    166.2    203.1     26.9        0  u_axi.axi_wlast$_DFF_P_/CLK
   port registers 4815 of 17601 registers, limit 46.9 ps from the mean
   depth below the clock port: 7 (4118), 8 (697)

Release 2.0: the trunk's width and the clock power
--------------------------------------------------

Review findings B1 and B4 asked for the trunk as designed and for taps sized to their load. Release 2.0 keeps the trunk and taps of release 1.2, and both findings stay open. What was found and tried:

- The rule ``create_ndr -width *2 -spacing *2`` asks 0.064 um on M6 and M7. The technology's width table allows 0.032 um or 0.160 um and up on these layers, so the router lays the wire at 0.032 um and writes it as TAPER (899 um of trunk wire on the build tried). ``make check-trunk`` (``scripts/check_trunk_widths.py``) reads every trunk net's segments back from the final DEF and fails on a default-width one. On the release 2.0 layout it fails: the runs of the root, centre and branch nets lie at 0.032 um, 9 um on the port's net and 135 to 190 um on each trunk net.
- A rule of 0.160 um on M6 and M7, with the wide-wire spacing of 0.072 um, reached the router: no trunk run was tapered, and the flow's extracted mean insertion at SS fell from 325.6 to 315.0 ps on the same placement. One layout of it at 8 threads left a 1.1 um jog of ``clock_trunk_centre_net`` at the default width.
- With that rule, a trunk of three cells (the root driving both branch buffers over one 0.160 um run) and taps sized to their load, smallest first and LVT before SLVT, took the flow's mean insertion at SS to 287.4 ps, with clock power at TT of 10.5 mW at the timer's default activity.
- The wide trunk broke the agreement of the flow's and sign-off's clock arrivals. On the first release 2.0 record layout with the 0.160 um rule (commit 736b146), sign-off failed hold at FF on 99 endpoints, -7.4 ps at worst on ``rf_rdata_data[729]``, where the flow's final report read +5.2 ps at the same endpoint. Sign-off's reference register at FF arrived 14.7 ps after the flow's. With a 15 ps allowance on the flow's input hold, sign-off still failed hold on 63 endpoints, -12.3 ps at worst on a scan link inside lane 7 (``w_beat_data[35]`` to a W FIFO entry). The two extractions differ on the wide wires, and the flow's hold repair then works on clock arrivals that sign-off does not see. Closing that needs a hold step on sign-off's own parasitics, which release 2.0 does not have.

The rule of 0.160 um and the allowance were therefore taken out (commit 1e262d8), and the layout of release 2.0 is that of the flow of commit a85e2e4.

A later branch (not merged) traced the disagreement. The platform's extraction rules hold one width per layer, so sign-off prices the 0.160 um trunk as if it were 0.032 um wide: on the root net the router read 1,160 ohm and 84 fF, sign-off 4,287 ohm and 45 fF. The wide wire therefore gains nothing at sign-off, and a flow tuned on the router's figures misjudges the taps. With the routed stages timed on an extraction that matched sign-off's clock figures to 0.1 ps, the rule assigned after tap matching and the taps sized to their load, that branch read 310.5 ps of insertion at sign-off on the RTL of commit de454d2 (324.1 ps before), with clock power at TT of 7.572 mW on the workload. On release 2.0's RTL the same changes read 304.0 ps against the 300.3 ps of the narrow trunk, so release 2.0 keeps the narrow trunk.

``make check-trunk`` on the final DEF of the release 2.0 record run, the M6 and M7 rows of its table (length in um, the pin-access stubs left out):

.. code-block:: text

   clk                          M6       0.032 default        9.156
   clock_trunk_centre_net       M6       0.032 default      188.976
   clock_trunk_centre_net       M7       0.032 default       14.592
   clock_trunk_east_net         M6       0.032 default      159.296
   clock_trunk_east_net         M7       0.032 default       48.064
   clock_trunk_root_net         M6       0.032 default      146.896
   clock_trunk_root_net         M7       0.032 default       34.368
   clock_trunk_west_net         M6       0.032 default      187.888
   clock_trunk_west_net         M7       0.032 default       42.816
   trunk widths: FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0 (record run, sign-off)
   * - mean clock insertion at SS
     - 319.1 ps
     - 300.3 ps
   * - clock skew, clock slew at TT
     - 66.6 ps, 36.3 ps
     - 74.1 ps, 32.0 ps
   * - port registers from the mean at SS
     - 42.8 ps
     - 40.3 ps
   * - clock power at TT, workload activity
     - 7.50 mW
     - 7.91 mW

Insertion fell by 18.8 ps with the trunk of release 1.2. The register placement changed with the W FIFO's move into the lanes, and the flow's setup margin before routing changed the repair, but neither was measured apart. It still misses 300 ps by 0.3 ps.

``make report-clock-power`` on the record run's parasitics, with the timer's default activity:

.. code-block:: text

   clock power at SS: 9.074 mW (internal 4.529, switching 4.271, leakage 0.2744)
   clock power at TT: 10.376 mW (internal 4.851, switching 5.484, leakage 0.0403)

Leakage is 3% of the clock network's power at SS and 0.4% at TT, so the trunk's SLVT cells cost little there, and the internal and switching power of the taps and the builder's leaf buffers dominate. Sign-off's power check, on the workload's activity at TT, gives 7.91 mW for the clock network against 7.50 mW at release 1.2. The 204 clock gates of the final netlist (the W FIFO's 72 entry gates among them, each in its lane) each drive a branch of their own below the taps. The taps were not resized, because the sizing that was built assumed the 0.160 um trunk.
