Runs
====

Each run that decided something has a record beside this table. Timing is at the SS corner in functional mode with 5% OCV, 10% on the macros and 28 ps of setup uncertainty, from the placement's own timer with ideal clocks until the clock tree exists. From the routed runs on, WNS and TNS are the flow's extracted timing at SS, or sign-off's where the stage is a sign-off, and hold is the worst at FF. Overflow counts global-route edges over their real track capacity.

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
     - 58,505 cells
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
     - 57,076 cells, 61% utilization
     - ``placement_trial.rst``
   * - ``NUM_WCE`` 2, 333 x 82 um
     - a6e2435
     - detailed placement
     - -10.4
     - -92.1
     - not timed
     - not routed
     - not routed
     - 51,978 cells, 58.1%
     - ``num_wce_and_outline.rst``
   * - outline 368 x 93.2 um
     - f5354a1
     - detailed placement
     - +4.2
     - 0
     - not timed
     - not routed
     - not routed
     - 16,381 placed, 46.0% scan netlist
     - ``num_wce_and_outline.rst``
   * - own trunk with a tap per lane, builder below the taps
     - trial on bcc9816
     - clock tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - port registers 138 ps from the mean
     - ``clock_tree.rst``
   * - builder's tree, staging pins reached by vias
     - trial on 43058d0
     - detailed route
     - -0.6 at global route
     - -0.6 at global route
     - +6.7 at global route
     - 0
     - 1,876
     - 17,144 cells and macros, 52%
     - ``routing.rst``
   * - staging pins reached on M4, ECO with delay cells
     - 59f5bc6
     - GDS
     - +24.1
     - 0
     - -1.3 before the ECO, 26 delay cells
     - 0
     - 26
     - 17,176, 52%
     - ``routing.rst``, ``eco.rst``
   * - RTL fd472b2, W port gate delayed
     - af8d4a0
     - first sign-off
     - -10.2
     - -10.2
     - +5.5
     - 0
     - 0 at sign-off, 26 in the router's own check
     - 17,081, 51%
     - ``clock_tree.rst``, ``signoff.rst``
   * - denser grid, slew repair, port buffers kept
     - 272ca64
     - second sign-off
     - -12.0
     - -12.0
     - +3.3
     - 0
     - 0 at sign-off, 26 in the router's own check
     - 11,614 cells, 51.5%
     - ``signoff.rst``
   * - W port gate split into four copies
     - b85ddfb
     - sign-off, passed
     - +5.1
     - 0
     - +4.5
     - 0
     - 0 at sign-off, 26 in the router's own check
     - 11,645 cells, 51.6%
     - ``clock_tree.rst``, ``signoff.rst``
   * - rebuild from an empty build folder
     - e2edb77
     - sign-off, passed
     - +5.1
     - 0
     - +4.5
     - 0
     - 0 at sign-off, 26 in the router's own check
     - 11,645 cells, 51.6%
     - ``signoff.rst``
   * - staging macros a site apart, 24 nm ``clk`` pin
     - 3fef1cc
     - sign-off, passed
     - +20.6
     - 0
     - +3.8
     - 0
     - 0
     - 11,668 cells, 51.6%
     - ``routing.rst``, ``signoff.rst``
