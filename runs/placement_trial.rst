Trial placement
===============

The first placement of the full RTL (``NUM_WCE`` 4, die 333 x 82 um) missed the 937 ps period by 159 ps at SS.

.. code-block:: text

   slack_ps cells startpoint endpoint
   -159.2   10    axi_rvalid               u_axi.ar_ready
   -151.0   15    rf_wreq_ready            u_stg.rs_ready

Synthesis had counted the clock tree's latency as extra time on input paths, because the port budgets count from the mean clock arrival at the registers. It therefore mapped the AXI manager's tag counter as ripple adders. With a tree of no latency in the synthesis estimate, WNS was -125.7 ps and the worst paths moved into the staging control (``sv_wsel`` broadcast to every lane, encoded, then sent back to lane C, 17 to 20 cells).

Setup repair had been run on the global placement, and legalization undid its changes. Running ``repair_timing -setup`` on the legal placement brought WNS to -15.3 ps. The RTL then took the late readys off deep logic in the AXI manager, the command port and the staging control, and WNS became +7.6 ps with no failing endpoint.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - first flow
     - -159.2
     - -928
   * - estimate without tree latency
     - -125.7
     - -3,684
   * - setup repair after legalization
     - -15.3
     - -35.7
   * - RTL with short ready paths
     - +7.6
     - 0

Not checked in these runs: hold, the FF corner, the clock tree and routing.
