Runs
====

Each run that decided something has a record beside this table. Timing is at the SS corner in functional mode with 5% OCV, 10% on the macros and 28 ps of setup uncertainty, from the placement's own timer with ideal clocks until the clock tree exists.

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
