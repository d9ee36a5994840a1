Runs
====

Each run that decided something has a record beside this table. Timing is at the SS corner in functional mode with 5% OCV, 10% on the macros and 28 ps of setup uncertainty, from the placement's own timer with ideal clocks until the clock tree exists. From the routed runs on, WNS and TNS are the flow's extracted timing at SS, or sign-off's where the stage is a sign-off, and hold is the worst at FF. Overflow counts global-route edges over their real track capacity. Area is the router's design area of the placed cells and macros at the stage reached, and its share of the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first placement, ``NUM_WCE`` 4, 333 x 82 um
     - 0d7591c
     - detailed placement
     - -159.2
     - -928
     - not timed
     - not routed
     - not routed
     - not recorded (58,505 cells)
     - ``placement_trial.rst``
   * - synthesis estimate without tree latency
     - f795b38
     - detailed placement
     - -125.7
     - -3,684
     - not timed
     - not routed
     - not routed
     -
     - ``placement_trial.rst``
   * - setup repair on the legal placement
     - 392f212
     - detailed placement
     - -15.3
     - -35.7
     - not timed
     - not routed
     - not routed
     -
     - ``placement_trial.rst``
   * - RTL with short staging and port paths
     - 225175a
     - detailed placement
     - +7.6
     - 0
     - not timed
     - not routed
     - not routed
     - about 16,100 (61% of the core; 57,076 cells)
     - ``placement_trial.rst``
   * - ``NUM_WCE`` 2, 333 x 82 um
     - a6e2435
     - detailed placement
     - -10.4
     - -92.1
     - not timed
     - not routed
     - not routed
     - about 15,350 (58.1%; 51,978 cells)
     - ``num_wce_and_outline.rst``
   * - outline 368 x 93.2 um
     - f5354a1
     - detailed placement
     - +4.2
     - 0
     - not timed
     - not routed
     - not routed
     - 16,381 placed (46.0% of the scan netlist)
     - ``num_wce_and_outline.rst``
   * - own trunk with a tap per lane, builder below the taps
     - trial on bcc9816
     - clock tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - builder's tree, staging pins reached by vias
     - trial on 43058d0
     - detailed route
     - -0.6 at global route
     - -0.6 at global route
     - +6.7 at global route
     - 0
     - 1,876
     - 17,144 with the macros (52%)
     - ``routing.rst``
   * - staging pins reached on M4, ECO with delay cells
     - 59f5bc6
     - GDS
     - +24.1
     - 0
     - -1.3 before the ECO, 26 delay cells
     - 0
     - 26
     - 17,176 (52%)
     - ``routing.rst``, ``eco.rst``
   * - RTL fd472b2, W port gate delayed
     - af8d4a0
     - first sign-off
     - -10.2
     - -10.2
     - +5.5
     - 0
     - 0 at sign-off, 26 in the router's own check
     - 17,081 (51%)
     - ``clock_tree.rst``, ``signoff.rst``
   * - denser grid, slew repair, port buffers kept
     - 272ca64
     - second sign-off
     - -12.0
     - -12.0
     - +3.3
     - 0
     - 0 at sign-off, 26 in the router's own check
     - about 17,140 with the macros (51.5%), 11,614 of cells
     - ``signoff.rst``
   * - W port gate split into four copies
     - b85ddfb
     - sign-off, passed
     - +5.1
     - 0
     - +4.5
     - 0
     - 0 at sign-off, 26 in the router's own check
     - about 17,170 with the macros (51.6%), 11,645 of cells
     - ``clock_tree.rst``, ``signoff.rst``
   * - rebuild from an empty build folder
     - e2edb77
     - sign-off, passed
     - +5.1
     - 0
     - +4.5
     - 0
     - 0 at sign-off, 26 in the router's own check
     - about 17,170 with the macros (51.6%), 11,645 of cells
     - ``signoff.rst``
   * - staging macros a site apart, 24 nm ``clk`` pin
     - 3fef1cc
     - sign-off, passed
     - +20.6
     - 0
     - +3.8
     - 0
     - 0
     - about 17,200 with the macros (51.6%), 11,668 of cells
     - ``routing.rst``, ``signoff.rst``
   * - run 1: W output buffer, chains on the tree, capture drivers moved
     - trial before a5b436f
     - global route
     - -27.7
     - -36.7
     - +9.5
     - 0
     - not routed
     - 16,728 at placement (50%)
     - ``closure.rst``
   * - run 2: port buffers as delay cells
     - 3ee645b
     - final layout
     - +12.6
     - 0
     - +5.2
     - 0
     - 0
     - not recorded
     - ``closure.rst``
   * - run 3: pin table, ``clk`` on the east edge
     - 887c83c
     - final layout
     - +0.5
     - 0
     - +5.1
     - 0
     - 0
     - 17,173 (52%)
     - ``pins.rst``, ``closure.rst``
   * - run 4: lanes 8 um east, W head pointer per 32 bits
     - 912bac2 (before the ``axi_wlast`` reset)
     - final layout
     - +4.9
     - 0
     - +3.1
     - 0
     - 0
     - 16,600 at placement (50%)
     - ``closure.rst``
   * - trial: AXI manager in a region west of the band
     - on 912bac2
     - global route, failed
     - -
     - -
     - -
     - 10,848 nets for 2,711 tracks
     - not routed
     - 16,822 at placement (51%)
     - ``closure.rst``
   * - trial: AXI port registers in a 22 um strip
     - on 912bac2 and 13ac7e6
     - detailed route, failed
     - -45.8 at global route
     - -45.8
     - -3.8
     - 0
     - 1,019 router violations
     - 17,082 (51%)
     - ``closure.rst``
   * - closure run from an empty build folder
     - 13ac7e6
     - sign-off, failed (rtl, faults)
     - +20.6
     - 0
     - +7.2
     - 0
     - 0
     - 17,104 (51%)
     - ``signoff.rst``
   * - lanes one strap pitch east, W entries as registers, from an empty build folder
     - 151f284
     - sign-off, passed
     - +22.7
     - 0
     - +7.4
     - 0
     - 0
     - 16,838 (51.0%)
     - ``closure.rst``, ``signoff.rst``, ``handoff.rst``
   * - west channel, from an empty build folder
     - 692809c (record 7696956)
     - sign-off, passed, every project check passed
     - +35.7
     - 0
     - +6.9
     - 0
     - 0
     - 16,919 (51.3%)
     - ``closure.rst``, ``signoff.rst``, ``handoff.rst``
   * - release 1.0.1, flow constraints apart, macro checks derated, from an empty build folder beside the locked folder
     - 645098a (record 8c1d0a1)
     - sign-off, passed; every project check passed but the west cut
     - +41.9
     - 0
     - +6.3
     - 0
     - 0
     - 16,985 (51.0%)
     - ``signoff.rst``, ``closure.rst``, ``routing.rst``, ``handoff.rst``
   * - stock tree on the placement of this branch, 4 threads
     - 645098a
     - final layout, not signed off
     - +24.5
     - 0
     - +6.3
     - not recorded
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - trunk with matched taps, capture registers with logic at the mean
     - 957ddae
     - final layout, not signed off
     - +19.1
     - 0
     - +5.5
     - not recorded
     - 0
     - 16,895 (51%)
     - ``clock_tree.rst``
   * - hold recovery on the routed database of 645098a
     - 4bb7c03 (branch hold)
     - final layout and GDS, sign-off ``--only slack,electrical,clocks``
     - +41.9
     - 0
     - +1.3
     - not reported (incremental route)
     - 0
     - 16,836 (51%)
     - ``closure.rst``
   * - release 1.1, trunk with matched taps and hold recovery, from an empty build folder beside the locked folder
     - 1ea11ec (record b4a40b0)
     - sign-off, passed; every project check passed but the west cut
     - +34.9
     - 0
     - +1.0
     - 0
     - 0
     - 16,779 (50.4%)
     - ``closure.rst``, ``clock_tree.rst``, ``signoff.rst``, ``handoff.rst``
   * - release 1.2 trial: whole changed cones copied, one-line trial patch
     - 4724d1d (trial patch not committed)
     - ECO stage, stopped on its own checks
     - -1,386.5
     - not recorded
     - +6.0
     - 0 (incremental route)
     - 0
     - 11,266.7 um2 of cells
     - ``functional_eco.rst``
   * - release 1.2 ECO, first complete layout, registers on leaf nets directly
     - 4405eaf
     - final layout, sign-off ``--only slack,electrical``
     - +34.4
     - 0
     - -3.4
     - 0 (incremental route)
     - 0
     - 11,325.4 um2 of cells
     - ``functional_eco.rst``
   * - release 1.2 ECO, from an empty build folder beside the locked folder, on the rebuilt 1.1 database
     - 8fde42c (record f39f341)
     - sign-off, open on the setup goal; every project check passed but the west cut and the scan check
     - +34.7
     - 0
     - +1.1
     - 0 (incremental route)
     - 0
     - 16,842 (50.6%)
     - ``functional_eco.rst``, ``signoff.rst``, ``handoff.rst``
   * - release 1.2 ECO trial: scan-stitched registers on twins of their leaf buffers, SLVT twins
     - working tree before 3eaf298
     - final layout, sign-off ``--only parasitics,slack,frozen``
     - +33.8
     - 0
     - +1.9
     - 0 (incremental route)
     - 0
     - not recorded
     - ``functional_eco.rst``
   * - release 1.2 ECO trial: as above, rf_wreq_ready's input hold buffer in LVT
     - working tree before 3eaf298
     - final layout, sign-off ``--only parasitics,slack,frozen``
     - +43.2
     - 0
     - +1.9
     - 0 (incremental route)
     - 0
     - 11,341.0 um2 of cells
     - ``functional_eco.rst``
   * - release 1.2 ECO trial: LVT twins, no SLVT in the repair
     - working tree before 3eaf298
     - final layout, sign-off ``--only parasitics,slack,frozen``
     - +43.5
     - 0
     - +1.1
     - 0 (incremental route)
     - 0
     - 11,338.6 um2 of cells
     - ``functional_eco.rst``
   * - release 1.2 ECO, input hold recovery, in the release clone on the 1.1 database built from an empty build folder
     - 3eaf298 (record 8274471)
     - sign-off PASS; every project check passed but the west cut
     - +42.2
     - 0
     - +2.2
     - 0 (incremental route)
     - 0
     - 16,854 (50.6%)
     - ``functional_eco.rst``, ``signoff.rst``, ``handoff.rst``
   * - release 2.0 baseline: the folded release 1.2 sources as they stood, 4 threads
     - de454d2
     - final layout, sign-off ``--only parasitics,slack``
     - +54.6
     - 0
     - +0.2
     - 0
     - 0
     - 16,863 (51%)
     - ``closure.rst``
   * - release 2.0 trial A: port delays from the register nearest each corner's mean, outputs still on the reference pin
     - working tree before 8f3f488
     - final layout, sign-off ``--only parasitics,slack``
     - +45.0
     - 0
     - +3.3
     - 0
     - 0
     - 16,885 (51%)
     - ``closure.rst``
   * - release 2.0: port delays counted as sign-off counts them, one routed hold margin of 5 ps, 4 threads
     - 6e2ba7d
     - final layout, sign-off ``--only parasitics,slack``
     - +20.5
     - 0
     - +4.0
     - 0
     - 0
     - 16,903 (51%)
     - ``closure.rst``
   * - release 2.0, W FIFO split: before, the folded release 1.2 RTL
     - 81a8fbe
     - global route
     - +33.1
     - 0
     - +8.2
     - not recorded
     - not routed
     - not recorded
     - ``routing.rst``
   * - release 2.0, W FIFO split attempt 1: slices in the lanes, no S3 station
     - 4f5845c
     - global route
     - +24.0
     - 0
     - +8.5
     - not recorded
     - not routed
     - not recorded
     - ``routing.rst``
   * - release 2.0, W FIFO split attempt 2: flip bit numbers broadcast
     - 14d32fb
     - global route
     - +10.6
     - 0
     - +9.9
     - not recorded
     - not routed
     - not recorded
     - ``routing.rst``
   * - release 2.0, W FIFO split attempt 3: slices held in their lanes (not kept)
     - 14d32fb and a placement change
     - global route
     - -112.5
     - -317.7
     - +7.5
     - not recorded
     - not routed
     - not recorded
     - ``routing.rst``
   * - release 2.0, trunk rule 0.160 um, from an empty build folder beside the locked folder (stopped)
     - 736b146
     - sign-off, ``slack`` failed
     - not recorded
     - 0
     - -7.4
     - 0
     - not recorded
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0, trunk rule 0.160 um and 15 ps input hold allowance
     - 105cc55
     - final layout, sign-off ``--only parasitics,slack``
     - not recorded
     - 0
     - -12.3
     - 0
     - not recorded
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 first layout (withdrawn), from an empty build folder beside the locked folder
     - d4bfd6e
     - sign-off, SIGNOFF PASS
     - +45.7
     - 0
     - +4.0
     - 0
     - 0
     - 16,584 (50%)
     - ``signoff.rst``
   * - release 2.0 trial A: 0.160 um trunk rule after matching, gates in SLVT before the tree, routed stages on OpenROAD's extraction
     - 79e2f9c and trial changes
     - final layout
     - +58.5
     - 0
     - +5.7
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial B: as A, rule of twice the width during matching
     - 79e2f9c and trial changes
     - final layout
     - +46.5
     - 0
     - -0.8
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial C: as A, taps matched to their weighted mean
     - 79e2f9c and trial changes
     - final layout
     - +13.6
     - 0
     - -8.9
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial D: as B, gates to SLVT after the tree
     - 79e2f9c and trial changes
     - final layout
     - +19.0
     - 0
     - +1.0
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial E: as B, tree built with LVT gates, then SLVT
     - 79e2f9c and trial changes
     - final layout, sign-off ``--only parasitics,slack``
     - +61.6 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial F: as E, east branch on the root's net
     - 79e2f9c and trial changes
     - final layout
     - +17.4
     - 0
     - -7.6
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial G: as E, with the mid-west branch
     - 79e2f9c and trial changes
     - final layout, sign-off ``--only parasitics,slack``
     - +78.4 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial H: as G, no rule during matching (stopped)
     - 79e2f9c and trial changes
     - ECO stage, 1 routing violation
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 1
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 layout G from an empty build folder beside the locked folder (not released: ``make check-ir`` 3.31%)
     - 40d68ba
     - sign-off, SIGNOFF PASS
     - +78.4
     - 0
     - +4.8
     - 0
     - 0
     - not recorded
     - ``signoff.rst``
   * - release 2.0 grid trial: M5 straps every 2.7 um from the floorplan
     - 8764da0 and trial changes
     - final layout; insertion 320.2 ps
     - +66.2
     - 0
     - +5.1
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 grid trial: M5 straps every 2.7 um rebuilt at the tree stage (stopped)
     - 8764da0 and trial changes
     - ECO stage, 51 ports not drawn
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 51
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial I: G with the rail stubs blocked at the start of the tree stage
     - 8764da0 and trial changes
     - final layout; insertion 307.7 ps
     - +64.8
     - 0
     - -2.1
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial J: G with the rail stubs blocked after matching
     - 8764da0 and trial changes
     - final layout; insertion 303.4 ps
     - +61.5
     - 0
     - +0.6
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial J from an empty build folder beside the locked folder (not released: LVS)
     - 13903a6
     - sign-off, SIGNOFF FAIL on ``lvs`` (516 n-wells without a tap)
     - +61.3
     - 0
     - +5.0
     - 0
     - 0
     - not recorded
     - ``signoff.rst``
   * - release 2.0 trial K: J with the blockages taken out at the end of the tree stage
     - 8764da0 and trial changes
     - final layout, sign-off ``--only lvs``; insertion 303.2 ps
     - +59.3
     - 0
     - +0.4
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial L: K with only the rail stubs' blockages taken out
     - be67ab4 and trial changes
     - final layout; insertion 306.0 ps; ``make check-trunk`` failed
     - +69.8
     - 0
     - +3.3
     - not recorded
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial M: G with strap pairs over the rail stubs before global routing
     - be67ab4 and trial changes
     - final layout; insertion 300.5 ps
     - +53.5
     - 0
     - -3.2
     - not recorded
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial N: the strap pairs after global routing
     - be67ab4 and trial changes
     - final layout; insertion 300.3 ps; ``make check-trunk`` failed
     - +79.5
     - 0
     - +5.0
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0 trial O: the strap pairs on the routed database
     - 4884e8e
     - final layout; insertion 296.1 ps
     - +77.6
     - 0
     - +1.8
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.0.1: trial O from an empty build folder beside the locked folder, then released
     - 82a2201 (record 7a91888)
     - sign-off, SIGNOFF PASS; release run SIGNOFF PASS, record 16 of 16; insertion 296.1 ps
     - +78.0
     - 0
     - +4.6
     - 0
     - 0
     - not recorded
     - ``signoff.rst``
   * - release 2.1: new RTL (engines overlap their waves), laid out again with release 2.0.1's flow
     - 0fd239d (working tree)
     - final layout; insertion 316.0 ps
     - +51.6
     - 0
     - +2.1
     - 0
     - 0
     - 16,723 (50% of the core)
     - ``clock_tree.rst``
   * - release 2.1 trial P: the matching goal from the second latest main tap
     - 73aa579 and trial changes
     - stopped in the ECO stage on two routing faults on trunk nets; insertion about 303 ps
     - +58.4 (global route)
     - 0
     - +9.4 (global route)
     - 0
     - 2
     - not recorded
     - ``clock_tree.rst``
   * - release 2.1: from an empty build folder beside the locked folder, signed off at the second run
     - 73aa579 (record e0dd310)
     - sign-off, SIGNOFF PASS; insertion 316.1 ps
     - +56.0
     - 0
     - +4.7
     - 0
     - 0
     - not recorded
     - ``signoff.rst``
   * - release 2.2 trial: tree builder's slew aim 45 ps, clusters of up to 64 sinks, from release 2.1's placement
     - f18c512 and trial changes
     - final layout after one route repair; insertion 302.3 ps
     - +63.9
     - 0
     - +3.3
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.2 trial: slew aim 45 ps alone
     - f18c512 and trial changes
     - detailed route, three M7 faults on the mid-west trunk net beside stacked taps, left by three route repairs
     - not timed
     - not timed
     - not timed
     - 0
     - 3
     - not recorded
     - ``clock_tree.rst``
   * - release 2.2 trial: slew aim 45 ps, taps of a region 4 um apart
     - bc6a9ee and trial changes
     - final layout; insertion 304.3 ps
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.2 trial: and macro clock buffers before the matching, off the trunk
     - bc6a9ee and trial changes
     - detailed route, four M7 faults on the mid-west trunk net beside a matching cell over a port tap
     - not timed
     - not timed
     - not timed
     - 0
     - 4
     - not recorded
     - ``clock_tree.rst``
   * - release 2.2 trial: and the trunk on three lines, the east branch buffer beside the centre buffer
     - bc6a9ee and trial changes
     - tree stage, goal 293.4 ps; stopped
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - release 2.2 trial: the trunk on three lines, east branch in place
     - 20fa2d6 (working tree)
     - final layout; insertion 293.5 ps
     - +41.2
     - 0
     - +3.1
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.2 trial: the same, from an empty build folder beside the locked folder
     - 20fa2d6
     - sign-off, SIGNOFF FAIL in ``faults`` alone (``make check-trunk`` fails: a 2.256 um default-width run of the root net at the centre buffer); insertion 293.6 ps
     - +40.9
     - 0
     - +5.3
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``, ``signoff.rst``
   * - release 2.2 trial: macro clock buffers fed only below main taps
     - 20fa2d6 and trial changes
     - tree stage, goal 293.7 ps, 1,328 hold cells; stopped
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - release 2.2 trial: the centre buffer mirrored
     - 17bbf04 (working tree)
     - ECO stage, stopped on three M7 faults where the mid-west trunk net bends, left by three route repairs on that net
     - not timed
     - not timed
     - not timed
     - 0
     - 3
     - not recorded
     - ``clock_tree.rst``
   * - release 2.2: and the route repair taking up the nets within 2 um of a fault
     - ecaefb1 (working tree)
     - final layout; insertion 292.3 ps
     - +46.6
     - 0
     - +5.0
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.2: from an empty build folder beside the locked folder
     - ecaefb1 (record 75cc721)
     - sign-off, SIGNOFF PASS; insertion 292.3 ps
     - +46.6
     - 0
     - +4.8
     - 0
     - 0
     - not recorded
     - ``signoff.rst``
   * - release 2.3 trial A: W FIFO slices moved into their own lanes (lanes 0 and 1 into the west block), not held
     - deaf477 and trial changes
     - global route; west cut 85.0, 88.9, 90.1%
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - ``routing.rst``
   * - release 2.3 trial B: A, the slices held through the timing-driven placement
     - deaf477 and trial changes
     - global route; west cut 83.0, 87.3, 88.7%, matching goal 300.6 ps
     - -10.0
     - -10.0
     - +8.9
     - not recorded
     - not routed
     - not recorded
     - ``routing.rst``
   * - release 2.3 trial C: B, into the channel between the lane's macros
     - deaf477 and trial changes
     - global route; west cut 85.9, 90.3, 90.9%
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - ``routing.rst``
   * - release 2.3 trial D: B, and the AXI manager into the west block
     - deaf477 and trial changes
     - final layout; west cut 82.7, 87.7, 87.6%, insertion 305.2 ps
     - +37.8
     - 0
     - +3.1
     - not recorded
     - 0
     - not recorded
     - ``routing.rst``
   * - release 2.3 trial E: only the slices on the west stretch moved, to the nearer side, all held
     - deaf477 and trial changes
     - global route; west cut 78.1, 88.7, 87.8%, matching goal 303.5 ps
     - +47.6
     - 0
     - +7.8
     - not recorded
     - not routed
     - not recorded
     - ``routing.rst``
   * - release 2.3 trial F: E, and the AXI manager into the west block
     - deaf477 and trial changes
     - hold recovery, stopped on 2 endpoints at +4.4 ps; west cut 79.6, 88.4, 85.9%, matching goal 284.8 ps
     - +40.6
     - 0
     - +4.4
     - not recorded
     - 0
     - not recorded
     - ``routing.rst``
   * - release 2.3 trial G: E, and the AXI manager's queues and control alone
     - deaf477 and trial changes
     - final layout; west cut 78.9, 89.5, 86.9%, insertion 307.6 ps
     - +30.3
     - 0
     - +5.0 in functional mode
     - not recorded
     - 0
     - not recorded
     - ``routing.rst``
   * - release 2.3 trial H: E, and the AXI manager but its R beat registers
     - feac13b (working tree)
     - final layout; west cut 77.8, 87.4, 85.4%, insertion 294.9 ps
     - +72.1
     - 0
     - +4.4
     - not recorded
     - 0
     - not recorded
     - ``routing.rst``
   * - release 2.3, first record build: H from an empty build folder beside the locked folder
     - feac13b
     - sign-off, SIGNOFF FAIL in ``faults`` alone (``make check-trunk`` fails: 15 um of the mid-west trunk net at the default width beside main tap 3 and south tap 3); insertion 295.0 ps
     - +72.1
     - 0
     - +4.9
     - not recorded
     - 0
     - not recorded
     - ``signoff.rst``
   * - release 2.3 trial: a region's taps kept 4 um apart between the places they get
     - feac13b and trial changes
     - final layout; insertion 300.6 ps
     - +95.1
     - 0
     - -3.3 in shift mode at an output, which the flow reads pessimistically
     - not recorded
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.3 trial: all taps of the line kept 4 um apart
     - feac13b and trial changes
     - final layout, ``make check-trunk`` fails; insertion 300.7 ps
     - +79.5
     - 0
     - +5.0 in functional mode
     - not recorded
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.3: the route stage routes default-width trunk nets again
     - ed533c1 (working tree)
     - final layout, ``make check-trunk`` passes; insertion 294.9 ps
     - +73.9
     - 0
     - +4.1
     - not recorded
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.3: from an empty build folder beside the locked folder
     - ed533c1 (record 0d804fa)
     - sign-off, SIGNOFF PASS; insertion 295.0 ps
     - +72.9
     - 0
     - +5.3
     - 0
     - 0
     - not recorded
     - ``signoff.rst``
   * - release 2.4 trial C: leaves driven by BUFx4 or BUFx8, slew aim 45 ps, from release 2.3's placement
     - ce33c4a and trial changes
     - final layout; insertion 306.3 ps
     - +58.5
     - 0
     - +3.0 in shift mode at an output, which the flow reads pessimistically
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.4 trial D: leaves driven by BUFx4 or BUFx8, slew aim 50 ps
     - ce33c4a and trial changes
     - final layout; insertion 302.9 ps
     - +84.7
     - 0
     - +5.1
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.4 trial I: slew aim 50 ps
     - ce33c4a and trial changes
     - final layout; insertion 293.4 ps
     - +57.8
     - 0
     - +4.8
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.4 trial J: slew aim 50 ps, the trunk nets routed first
     - ce33c4a and trial changes
     - final layout; insertion 279.8 ps; sign-off's power check 7.42 mW of clock power
     - +74.1
     - 0
     - +3.1 in shift mode at an output, which the flow reads pessimistically
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - release 2.4: from an empty build folder beside the locked folder
     - ee40707 (record e2853d9)
     - sign-off, SIGNOFF PASS; insertion 279.9 ps
     - +74.7
     - 0
     - +5.0
     - 0
     - 0
     - not recorded
     - ``signoff.rst``
