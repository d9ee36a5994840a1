Clock tree
==========

Trunk and taps
--------------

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
