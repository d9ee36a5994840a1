Pins
====

Cause
-----

The first signed-off layout gave the pin placer a lane region for each bank's data pins and an edge for each other group, and let it choose order and layer once, before any cell was placed. In the placed DEF of commit a72a6bc, ``rf_rdata_data[0]`` sat on M7 at x = 71.952, ``rf_wreq_data[0]`` on M7 at 62.992 and ``rf_rdata_data[1]`` on M5 at 71.532. Read and write bits were mixed at random, and any netlist change could reorder them, so the abutting register file and scratchpad could not be built against the LEF. ``clk`` entered at the centre of the south edge, which the scratchpad abuts with no channel, on an M5 pin 24 nm wide.

Fix
---

``scripts/pin_table.py`` now computes every pin from the floorplan settings, the M6 straps of the power grid and the top's port list, and make writes the table to ``build/flow/pins.csv``. The floorplan stamp hashes the table, and ``flow/pins.tcl`` places each port from its row with ``place_pin``. The rules are stated in the design specification (sections Bank floorplan and Pins) and the positions in the integration notes (section Pins). In short:

- bank pins on M3 every 0.072 um, read then write bit in each bank column, word ``k`` then ``k+8`` over lane ``k``, and controls over lane C
- AXI pins north to south in channel and bit order, spread over 1,546 slots on M4 and M6 clear of the M6 straps
- east pins grouped north and south of the small macros, on M4 every 0.144 um
- ``clk`` at the middle of the east edge on M6, 0.288 um wide, with ``scan_en`` on the next legal M6 track below it

``scan_en`` first stood at the top of the scan group in the south of the east edge. Its tree is timed at the clock rate in the flow, and placement then missed setup at 759 ``scan_en`` endpoints (WNS -34.2 ps, TNS -5,991.9 ps), and at 2,028 with the group moved up to y = 21.7 um (WNS -86.6 ps). Beside ``clk`` it misses at none.

``scripts/check_pins.py`` holds a DEF to the table. It passes on the placed and the final DEF of this run:

.. code-block:: text

   pins: north edge 2074 of 2074 pins
   pins: south edge 1050 of 1050 pins
   pins: east edge 246 of 246 pins
   pins: west edge 1258 of 1258 pins
   pin check: PASS (4628 pins of build/flow/pins.csv in build/flow/6_final.def)

The fault ``register_file_pins_swapped`` swaps ``rf_rdata_data[0]`` and ``rf_wreq_data[0]`` in the placed DEF, and the check then fails with ``north edge out of order at place 0: rf_wreq_data[0] where the table has rf_rdata_data[0]``.

Results
-------

Both runs start from the same synthesized netlist and flow scripts, with four threads. Before is commit a72a6bc, after is the pin table. Insertion is taken over all 17,601 registers, and the port-register window over the 4,818 port registers (4,813 before), from the skew check after the tree:

.. code-block:: text

   corner  mean_ps   min_ps   max_ps worst_ps     over  worst_register
   ss        371.5    355.0    414.7     43.2        0  u_axi.axi_wdata[324]$_DFF_P_/CLK
   ff        237.1    221.6    265.9     28.8        0  u_cmd.req_data[22]$_DFF_P_/CLK
   port registers 4818 of 17601 registers, limit 46.9 ps from the mean
   depth below the clock port: 7 (3348), 8 (713), 9 (757)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placement WNS and TNS, SS, ideal clocks (ps)
     - -13.0, -40.5
     - -1.6, -6.0
   * - insertion at SS, min, mean and max (ps)
     - 271.7, 295.3, 336.8
     - 353.1, 371.5, 414.7
   * - insertion at FF, min, mean and max (ps)
     - 156.8, 177.4, 210.6
     - 220.3, 237.1, 265.9
   * - skew over all registers, SS and FF (ps)
     - 65.1, 53.8
     - 61.6, 45.6
   * - port-register window at SS, and worst from the mean (ps)
     - 275.4 to 336.8, 41.5
     - 355.0 to 414.7, 43.2
   * - port-register window at FF, and worst from the mean (ps)
     - 162.5 to 210.6, 33.1
     - 221.6 to 265.9, 28.8
   * - after the tree, SS setup WNS and TNS (ps)
     - -19.7, -29.5 (3 endpoints)
     - -47.0, -116.2 (11 endpoints)
   * - global route, SS setup WNS and TNS (ps)
     - -16.7, -16.7 (1 endpoint)
     - -97.6, -356.2 (20 endpoints)
   * - global route, FF hold WNS (ps)
     - 7.2
     - 6.9
   * - global route overflow against the real tracks
     - 0 (331 tracks over the adjusted capacity)
     - 0 (418 tracks over the adjusted capacity)
   * - west cut at global route
     - 71.7%
     - 72.9%
   * - detailed route violations
     - 0
     - 0
   * - final layout, SS setup WNS and TNS on extracted wires (ps)
     - +6.9, 0
     - -64.9, -118.5 (4 endpoints)

The build that seeded this one, from older macro and pin scripts, gave 292.7 ps of mean insertion at SS, with port registers from 276.4 to 329.5 ps and 36.8 ps at worst from the mean.

The west cut now reads:

.. code-block:: text

   layer     usage capacity   share
   M2         1087     1558   69.8%
   M4          814     1254   64.9%
   M6         1210     1456   83.1%
   all        3111     4268   72.9%

What followed
-------------

With the root at the east end the tree grew by 76 ps of mean insertion at SS, because the far end of the strip is now 360 um from the pin. On the RTL of this run the enables that come from AXI inputs into clock gates then missed by up to 100 ps at global route (the W port gate on ``axi_wready``), so no timing figure of this run stands as a sign-off figure. The AXI readies were taken off every clock-gate enable in the RTL, and the release layout with these pins closed timing (``closure.rst``). The floorplan check now holds ``clk`` to the centre of the east edge on M6 (commit 887c83c), and the fault ``restore_macro_upright`` runs again.

Not run: the sign-off command beyond its faults, the GDS, the Liberty views and the scan and reset simulations. The abstract LEF was written from the final layout and carries the table's pins, for example ``clk`` as ``RECT 367.4 46.464 368 46.752`` on M6.
