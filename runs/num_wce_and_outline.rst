Engine count and outline
========================

Synthesis of the full RTL with each engine count gave these sizes (slow corner, register-keep policy, before scan and repair). The workload run's save time is from the bench with the top's default changed in a scratch copy.

.. list-table::
   :header-rows: 1

   * - ``NUM_WCE``
     - cells
     - registers
     - save cycles
   * - 2
     - 51,978
     - 17,601
     - 3,133
   * - 3
     - 54,196
     - 18,022
     - 3,132
   * - 4
     - 57,076
     - 18,419
     - 3,132
   * - 6
     - 61,926
     - 19,285
     - not run

Two engines come nearest 48,000 cells and lose one cycle of save time, because an engine's setup overlaps the other engine's data. ``NUM_WCE`` is 2. The count is still about 4,000 cells over the plan's estimate.

On the 333 x 82 um die the scan netlist and macros filled 58.1% of the core, against the 46% of the requirements, and WNS was -10.4 ps (paths from the staging control's write-slot plan to its registered readys, 19 cells). The scan netlist and macros take 15,308 um2, so the core must be 33,280 um2. At about four times as long as high the die is 368 x 93.2 um (core 365.8 x 91.0 um). The west block widens from 40 to 55 um for the AXI pins' wiring, and the east block becomes 68 um.

.. code-block:: text

   utilization: scan netlist and macros 46.0%, placed with taps and repair 49.2%, of a 365.80 x 90.99 um core
   density: west block 32.6%   lane 0 48.9%   lane 6 53.5%   east block 18.4%
   scan: 16 chains of 1100 to 1101 flops, 17601 scan flops
   worst slack max 4.2

Every region stays under the 70% limit of review finding R7. The east block is sparse because the placer pulls the engines toward the staging control over lane C.
