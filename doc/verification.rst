Verification
============

The block is verified by a self-checking top-level testbench, written from the interface note and the design specification, whose expected results all come from a Python reference model. The testbench, its runs and its checks are described in ``tb/README.rst``. This note gives what was measured and what stays open.

Reference model
---------------

``model/rockfish_pce_model.py`` computes, for a scenario of maps, relocation entries, state entries, BASE, PITCH, commands and injected errors, the record images, FREE events, DONE and ERROR events, maps and restored contents that the interface note requires. ``model/gen_vectors.py`` turns each scenario into a vector file under ``tests/cases/vectors/``. The model has unit tests of its own (``python3 -m unittest discover model``).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - 12 bench runs on the RTL
     - all pass; save 3,133 cycles, restore latency 6 cycles
     - sign-off ``bench``, commit 8dad54e
   * - line and branch coverage over all runs
     - 99.0% of lines, 97.5% of branches (limit 90%)
     - sign-off ``coverage``
   * - mutants
     - 29 of 30 caught, 19 of 20 in control logic (limits 26 and 14)
     - sign-off ``mutants``
   * - four-state reset check
     - no control output unknown from the fourth cycle of reset, on the RTL and the synthesized netlist
     - ``make check-reset``, ``make check-reset-netlist``
   * - scan shift through all 16 chains
     - every chain returns its pattern after its length, with the inversions of its QN stages and inverters counted
     - ``make check-scan``

Surviving mutants
-----------------

- The save macro's write clock inverted. In a zero-delay simulation the write then lands half a cycle later with the same data, so no port shows it. Static timing covers the clock pin.
- Lane 0's reset register stuck low. The only registers it resets are the S1 and S2 load flags, whose inputs are themselves low through every reset, so the mutant changes no output once reset has lasted two cycles.

Known gaps
----------

- Uncorrectable errors in the tables (cause 9), check-bit errors and counter saturation cannot be produced at the ports, so they are not tested.
- The restore latency is measured on register-file lines only.
- Starting the four-state simulation with every macro unknown, a write of one half of a wave or barrier entry leaves the whole entry unknown, because the read-modify-write passes the unknown half through the decoder. The bench therefore runs in four states only from zero, random or all-ones memory contents.
- The scan check exercises shift only, with zero delay. Capture with ``scan_en`` toggling is not simulated, and shift-mode hold is left to timing sign-off.
- The reset check is one short run from an all-unknown start with inputs held low. Reset in mid-traffic and from random states is covered by the bench's ``test=reset``.
