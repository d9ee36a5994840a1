Routing
=======

West end
--------

Review finding R10 asks for the west end to stay under 75% of its capacity at global route. The router counts a macro's obstruction as used tracks, so we measure in the gcell column just inside lane 0's restore macro, and leave out the gcells that the macro obstructs on M2 and M4. All traffic between the west block and the lanes crosses that column, in the bands on M2, M4 and M6 and over the macro on M6.

.. code-block:: text

   west cut at x = 56.43 um, over g_lane\[0\].u_lane.u_restore_ram.u_macro (gcell column 99)
   layer     usage capacity   share
   M2         1029     1558   66.0%
   M4          823     1254   65.6%
   M6         1216     1456   83.5%
   all        3068     4268   71.9%

M6 carries the through buses over the macro band and is the fullest layer. The global route ends with no overflow against the real track count.

Staging macro pins
------------------

The first detailed route stopped with 1,876 violations, 1,813 of them spacing faults on M4 at the pins of the staging macros. The router dropped a via on each pin, and the via's M4 patch reached into the 76 nm between the pin and the macro's own M4 obstruction. We now block M5 for 0.1 um on either side of each staging macro's pin edge before global routing, so that every pin is reached on M4 from the channel. The same database then routed to 26 violations.

.. list-table::
   :header-rows: 1

   * - detailed route
     - violations
   * - vias on the staging macro pins
     - 1,876
   * - pins reached on M4 from the channel
     - 26

What is left
------------

The router's own checker still counts 26 violations, which sign-off's routing check does not report (6 of 6 items pass):

- 24 are M1 to M3 spacing faults between the obstructions of back-to-back staging macros of neighbouring lanes (for example ``g_lane[0]``'s save macro and ``g_lane[1]``'s restore macro at x = 83.10 um). Both macros sit on the site grid, and the save macro is snapped 10 nm short of the next lane, so their obstructions stand 10 nm apart. A routing blockage over the slit did not clear them. The macros have no layout of their own, so nothing is drawn there.
- 2 are on the ``clk`` pin, which is drawn 48 nm wide on M5. M5 allows widths of 24 or 120 nm, so the pin itself breaks the width table, and a via on it leaves a patch under the minimum area.

Both come from the floorplan scripts. Abutting the macros or leaving one site between them, and a 24 nm ``clk`` pin, would clear them.

Markers cleared
---------------

The save macro is now placed one site clear of the next lane's restore macro (64 nm apart where the slit was 10 nm), and the ``clk`` pin is drawn 24 nm wide, one M5 track. The router's own checker then counts no violation. The floorplan change moved the placement, and sign-off read a different balance of margins on the new layout:

.. list-table::
   :header-rows: 1

   * - figure
     - macros 10 nm apart, 48 nm ``clk`` pin
     - one site apart, 24 nm pin
   * - router's own checker
     - 26
     - 0
   * - setup slack, SS
     - +5.1 ps
     - +20.6 ps
   * - hold slack, FF
     - +4.5 ps
     - +3.8 ps
   * - port-register skew from the mean
     - 36.9 ps
     - 41.5 ps (limit 46.9)
   * - west cut at global route
     - 71.1%
     - 71.7%
   * - static drop
     - 2.14%
     - 2.14%
