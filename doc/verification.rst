Verification
============

The block is verified by a self-checking top-level testbench, written from the interface note and the design specification, whose expected results all come from a Python reference model. The testbench, its runs and its checks are described in ``tb/README.rst``. This note gives what was measured and what stays open.

Release 1.2 is a functional ECO, so the release 1.1 model and bench stay as they are and their 1.2 versions are patches applied to a copy of the design (see Release 1.2). The testbench notes describe release 1.1.

Reference model
---------------

``model/rockfish_pce_model.py`` computes, for a scenario of maps, relocation entries, state entries, BASE, PITCH, commands and injected errors, the record images, FREE events, DONE and ERROR events, maps, error counters and restored contents that the interface note requires. It also keeps the bits that the bench flips in the table and staging macros, and gives for each one the correction, the count or the ERROR event. ``model/gen_vectors.py`` turns each scenario into a vector file under ``tests/cases/vectors/``. The model has unit tests of its own (``python3 -m unittest discover model``).

Results
-------

The figures are from the sign-off run that recorded release 1.0.1 (``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 645098a with the locked folder beside it, ``runs/signoff.rst``), which runs the locked testbench on the release RTL, and from the project's checks that ``make signoff`` runs after it. The RTL has not changed since the freeze described in the specification, and the run that recorded release 1.1 (commit 1ea11ec) gave the same bench, coverage, mutant and gate figures, on its own final netlist for the gate runs.

.. list-table::
   :header-rows: 1

   * - check
     - result on release 1.0.1
     - run
   * - 12 bench runs on the RTL
     - all pass; save 3,133 cycles, restore latency 6 cycles
     - sign-off ``bench``
   * - line coverage over all runs (limit 90%)
     - 99.5%, 1,304 of 1,310
     - sign-off ``coverage``
   * - branch coverage over all runs (limit 90%)
     - 98.5%, 589 of 598
     - sign-off ``coverage``
   * - mutants over all modules (limit 85%)
     - 30 of 30, and 1 proved equivalent
     - sign-off ``mutants``
   * - mutants in control logic (limit 70%)
     - 19 of 20; mutant 97 survives (below)
     - sign-off ``mutants``
   * - 12 bench runs on gates, four starts each
     - all pass on the synthesized and on the final netlist
     - sign-off ``gatesim``
   * - four-state reset check
     - no control output unknown from the fourth cycle of reset, on the RTL and on the final netlist (0 of 42 outputs fail)
     - ``make check-reset``, ``make check-reset-netlist``
   * - scan shift through all 16 chains of the final netlist
     - every chain returns its pattern after its length (18,081 flops, 1,259 shift cycles)
     - ``make check-scan``
   * - 12 bench runs in the team's simulator
     - all 12 pass on the release RTL, in four states with the macros started from random contents
     - ``make bench-sim`` on commit 59bc5f6, whose RTL and bench are those of the release

The lock check passed in that run, so the bench and its vectors are the locked ones.

Errors in the macros
--------------------

Single and double errors in the tables and in the staging check bytes cannot be made at the ports, because ERR_INJECT flips only the data words of a staging line. The bench therefore flips them in the macros' behavioural models, which the bench owns (see the testbench notes). The table entries are flipped where they are stored, between commands, and a staging word on its next write. ``test=ecc`` covers:

- one data, check, valid or target bit in wave state, barrier and relocation entries read by a save, a resume and the register port, which is corrected and counted at every read;
- two bits in a wave state entry of a one-wave save, in the barrier entry of the second wave of a save, and in relocation entries of a resume, one pair holding the valid bit, each ending the command with cause 9 and the failing wave;
- a register read of an uncorrectable entry (counted) and a half write over one (the other half then written);
- one and two check bits of one word in both staging buffers, a check bit with an ERR_INJECT bit of the same word, and one and two bits of a data lane, for correction or causes 5 and 6.

Every macro instance keeps its RTL path in one escaped name in the synthesized and routed netlists (``\u_reg.u_reloc_rf.u_macro``, ``\g_lane[0].u_lane.u_save_ram.u_macro``), and each model finds its code from its own instance path, so the bench reaches no path inside ``dut`` and one form works in RTL and in gates. Sign-off's ``gatesim`` passed all 12 runs from all four starts on the synthesized and on the final netlist of release 1.0.1. Every ``test=ecc`` run there took all 25 flips. The bench fails when fewer than 22 models find their place, so a netlist that renamed a macro would show.

Surviving mutants
-----------------

Before this work two mutants survived. One is caught now, through a check in the macro model. No port test can catch either, and the reasons are worked through here.

**The save macro's write clock inverted** (lane 0, ``wclk`` of ``u_save_ram``). Every pin of the save macro is driven by a register on the rising edge of ``clk``: ``sv_wen``, ``sv_waddr`` and ``sv_wsel`` by the staging control, the word by the lane's port registers or the header register, and the flip mask by the injection registers. In a zero-delay simulation these pins therefore hold one value from one rising edge to the next. With ``wclk`` inverted, the macro samples that same value at the falling edge inside the cycle, half a period before the rising edge at which it would otherwise write. It stores the same word at the same line, only half a cycle earlier.

A read at the rising edge that closes that cycle is the only access that could tell the two apart, and only if it reads the same line. The model returns X for that read in both cases, and the design never issues it: the staging control's read enable is a register, set from the line's written flag or from the write in progress, so a line is read one edge after the edge that writes it at the earliest. Every later read finds the same word. Reset does not change the argument, because ``sv_wen`` is low throughout reset, and neither does a random start, because every line is written before it is read. So at the ports the mutant cannot be seen in a zero-delay simulation with any inputs.

The two-port model now reports a write on a ``wclk`` edge at which ``rclk`` is not high. Both pins sit on one net in the RTL wrapper and on one macro clock buffer in the routed netlist, so the check holds there, and with the mutant it fails at the first write of every run. Static timing still covers the clock pins as before.

**Lane 0's reset register stuck low** (``g_lane[0].u_lane.rst``). That register resets only ``s1_load`` and ``s2_load``, the load enables of the lane's S1 registers (``s1_data``, ``s1_syndrome``) and of its S2 register (``w_beat_data``). They follow the staging control's ``sv_ren`` one and two edges later. Take ``rst_n`` first sampled low at edge 0. The units' ``rst`` is high from edge 2, so at edge 3 the staging control clears ``sv_ren`` and its valid chain (``s0_valid``, ``s1_valid``, ``w_beat_valid``), and the lane clears both load flags. With the mutant, ``s1_load`` takes the last ``sv_ren`` at edge 3, which may be high, and ``s2_load`` takes ``s1_load`` at edges 3 and 4, so it may be high after either. From edge 5 on both flags are low, and after that they follow ``sv_ren`` exactly as without the mutant, because ``sv_ren`` has a reset of its own.

The mutant therefore adds at most one load of the S1 registers (edge 4) and two of ``w_beat_data`` (edges 4 and 5), inside the reset. None of these registers has a reset. They reach the outside only through lane 0's slice of the W FIFO, whose input register takes ``w_beat_data`` only with ``w_beat_valid``, and through ``sv_single`` and ``sv_double``, which the staging control takes only with ``s1_valid``. Both valids come from the staging control's own reset chain and stay low through the reset. After it, every beat that enters the FIFO was loaded into ``w_beat_data`` one edge earlier by the read that started the same chain, so the values loaded during reset are always overwritten before they are used. A four-state start changes nothing either: the data registers start unknown with or without the mutant. The bench now resets at each of 110 cycles of a save and of a resume, and the mutant survives those runs as the argument says. No test at the ports that holds ``scan_en`` low can catch it in a zero-delay simulation. Sign-off's prover could not settle it on the RTL of commit bde2e93, because that RTL held a memory cell (``$mem_v2``), the W output buffer's two entries written from two gated clocks. Commit 151f284 made each entry a register of its own.

**Mutant 97 from reset.** ``make prove-mutant-97`` hands the argument above to the equivalence checker. It applies ``tests/cases/mutants/lane0_reset_stuck_low.patch`` to a copy of the RTL under ``build/mutants/97``, synthesizes the copy, and proves the netlist from reset first against the mutant's own RTL and then against the release RTL. The checker takes RTL only as its reference, so the mutant enters as its netlist, and the first job carries a result over to the mutant's RTL. Both jobs assume:

- both designs power up alike in every register pair that the checker forms, with any values in the other registers;
- ``rst_n`` is low for the first 4 cycles, the minimum of the interface note, and every input is free after that, ``rst_n`` included, so longer resets and resets in mid-traffic are covered;
- ``scan_en`` is held low, as in functional mode;
- the 22 macros are black boxes whose read data can take any value, the same in both designs.

Every output (2,425 bits) and every macro pin (2,810) is compared in every cycle after the 4 reset cycles. The same target first runs a control mutant, ``lane0_write_data_stuck_low.patch``, which holds lane 0's ``sp_wreq_data`` register output at 0 and must end in a difference. The run below was made on commit 31e9680 with 4 threads and a budget of 1,800 s a job, and took 24 minutes in all.

.. list-table::
   :header-rows: 1

   * - job
     - result
     - time
   * - control against the release RTL
     - differs at ``sp_wreq_data[0]`` after the reset, where the release's register powered up at 1 (a difference, as required)
     - 77 s
   * - mutant 97 against its own RTL
     - equivalent
     - 11 s
   * - mutant 97 against the release RTL
     - no answer: the checker's search ran out of budget with no relation found between the registers, and 13,945 registers of the release stayed unknown
     - 1,315 s

Mutant 97 is therefore not proved, and it stays a survivor. The checker's search looks for registers that are equal or opposite in every state, and this mutant needs more. After each reset, lane 0's ``s1_data``, ``s1_syndrome`` and ``w_beat_data`` may hold other values than the release's, and they stay hidden only because ``s1_valid`` and ``w_beat_valid`` are low until the next load. The invariant that the proof needs is equality of these registers whenever their valid is high, which is the argument above. The checker's list of what the reset sets agrees with the edges counted there: in the mutant's netlist lane 0's ``s1_load`` is set after 5 cycles of reset and ``s2_load`` after 6, where the release sets both after 4. Three more jobs were written by hand for the same mutant netlist (byte for byte the one of the run above, built under ``build/mutant_try`` from the same patch and synthesis script):

- the release's netlist against the mutant's, with the same assumptions, also ended without an answer, after 681 s;
- with the registers that no reset sets chosen freely after a 6-cycle reset, the job ended without an answer after 1,339 s, which we expect, since every later reset opens the same difference again;
- with ``scan_en`` free, the checker reported a difference at ``axi_wdata[0]`` after 1,221 s.

A high ``scan_en`` opens every clock gate of the RTL, so the W input register, the W FIFO and the W output buffer load lane 0's ``w_beat_data`` without ``w_beat_valid``, and a word that the mutant loaded during reset can reach the port. The checker marked that witness incomplete and it was not replayed in simulation, so the path is read from the RTL. In shift mode the netlist's flops shift instead of loading, so the argument holds for functional mode, with ``scan_en`` low.

Faults
------

Two faults planted in the RTL must fail the bench (``[[fault]]`` entries ``wvalid_after_internal_reset`` and ``table_error_dropped``). ``signoff run ... --only faults`` caught both:

- ``test=reset`` failed with ``axi_awvalid, axi_wvalid, axi_arvalid are 010, 1 edges after rst_n was first sampled low``;
- ``test=ecc`` failed with ``AW at 0000002394c0 outside every record being saved``, the header of the wave whose state entry was uncorrectable.

The other five entries ended in errors in that run, because their clean command failed too: four need the placed layout, which that build folder did not hold, and ``make check-reset`` failed on the RTL of that time, whose ``axi_wlast`` was unknown from cycle 4 after reset. Commit 912bac2 gave the W output buffer's last flags a reset, and in the sign-off of commit 151f284 from an empty build folder all nine fault entries passed.

Release 1.2
-----------

In release 1.2 an ERROR event of cause 5 or 6 names the wave whose staging line failed, where release 1.1 named slot 0. The model and bench changes are two patches that ``make eco-src`` applies to the copy in ``build/eco/src``, after the RTL patch:

- ``eco/2_model.patch``: the model gives the failing line's wave for causes 5 and 6. It also takes double flips on named record beats of several waves. Where lines of two waves fail in one command, the interface note names the wave of the line detected first, and the order between engines is free, so the model's result marks the event's wave as the one of the first failing line seen at the ports.
- ``eco/3_bench.patch``: the bench, the vector generator, the staging macro model and the counter bench. The bench reads its vectors from ``build/eco/src/tests/cases/vectors/``, where the copy's own generator writes them.

What the patched bench checks beyond release 1.1:

- the wave slot of every cause 5 and 6 event against the model, with its own message (``ERROR event ... of cause 5 names wave 0, the failing line's wave is 10``), 28 events in ``test=ecc``, all but 4 of them in one-wave commands on slots 10, 17, 19 and 29;
- two saves and two resumes of waves 9 and 22 with one failing line in each wave. A staging macro model flips two bits of a word when it is written with a given value, which ties the flip to one record beat wherever the engines place it. On save, W is held back for 400 cycles so that both lines are staged before either is read, and on resume a read latency of 150 cycles keeps both bursts outstanding. Each buffer is read in the order of its writes, so the bench takes the wave of the first zero-strobe W beat, or of the first failing R beat, as the wave to be named. In the RTL of both releases, wave 22's line comes first in the first command of each pair and wave 9's in the second, so a block that names the lowest, the highest or the last failing wave fails one of them;
- the moment of a cause 9 error, bounded through the register port (below);
- vector runs that start inside a granule. Before this change a run was taken to start at the granule's first beat, so a run that started after a failing beat would have given the wrong rf lines to be read.

Cause 9 errors show nothing at the AXI or command ports until the ERROR event, but ECC_UNCORRECTED counts an uncorrectable table entry when the block detects it. Every cause 9 command of ``test=ecc`` therefore polls ECC_UNCORRECTED, about every 4 cycles, until it shows the command's count, and the bench takes the acknowledge of that read as the moment of the error. The detection came before it, so a granule whose last OKAY came at or after that cycle must not be freed, and the write bursts that start after it must carry at most 128 beats, as for errors seen on AXI. A new save of waves 3, 11 and 27 makes the state entry of the third wave uncorrectable, which its engine reads only after finishing wave 3 while wave 11's bursts are in flight. In the release 1.2 run below, repeated with ``+trace``, wave 3's last FREE event came at cycle 91,732, the count was read at 91,739, and four of wave 11's write responses followed at 91,759 to 91,791 without a FREE event.

Runs on the RTL
^^^^^^^^^^^^^^^

All of the following are at commit 3ee081e, whose ``eco/`` holds the RTL patch of commit 80603c0 and the model and bench patches of commit 372c5c0, with four threads.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - result
     - command
   * - patched bench on the release 1.1 RTL
     - design passes; bench fails ``test=ecc`` alone, 14 of 15 items, with 28 errors, each a cause 5 or 6 event naming wave 0; 40 s
     - ``make eco-bench-release-rtl``
   * - patched bench on the release 1.2 RTL
     - design and bench pass, 15 of 15 items; save 3,133 cycles, restore latency 6 cycles; 4.3 s of simulation in the 12 runs, 35 s with the build
     - ``signoff run signoff/rockfish_pce_eco.toml --only design,bench``
   * - counter bench on the release 1.2 RTL
     - both counters hold 65,535 from event 65,535 to 66,559, then clear to 0 and count 1; 1,485,876 cycles, 7.5 s with the copy and the compile
     - ``make check-counters``
   * - mutants of the release 1.2 RTL, all modules (limit 85%)
     - 30 of 30, and 1 proved equivalent; 496 s
     - ``signoff run signoff/rockfish_pce_eco.toml --only mutants``
   * - mutants of the release 1.2 RTL, control logic (limit 70%)
     - 19 of 20; mutant 97 (``g_lane[0].u_lane.rst`` stuck at 0) survives, as in release 1.1 (see Surviving mutants)
     - same run

The failing run on the release 1.1 RTL gave these errors, by count:

.. code-block:: text

      1 ERROR event 3150000000000400 of cause 5 names wave 0, the failing line's wave is 10
      3 ERROR event 3150000000080000 of cause 5 names wave 0, the failing line's wave is 19
      1 ERROR event 3150000000400200 of cause 5 names wave 0, the failing line's wave is 22
      1 ERROR event 3150000000400200 of cause 5 names wave 0, the failing line's wave is 9
      8 ERROR event 3150000020000000 of cause 5 names wave 0, the failing line's wave is 29
      8 ERROR event 3260000000000400 of cause 6 names wave 0, the failing line's wave is 10
      1 ERROR event 3260000000020000 of cause 6 names wave 0, the failing line's wave is 17
      3 ERROR event 3260000000080000 of cause 6 names wave 0, the failing line's wave is 19
      1 ERROR event 3260000000400200 of cause 6 names wave 0, the failing line's wave is 22
      1 ERROR event 3260000000400200 of cause 6 names wave 0, the failing line's wave is 9

``make eco-bench-release-rtl`` builds that combination in ``build/eco/src_release_rtl`` from every patch in ``eco/`` but ``1_rtl.patch``, and points the bench's vector path and a copy of the ECO's sign-off configuration at it. It passes only when the bench fails and every error is such a wave slot. With a model patch that changed the ID register's value added, it failed on ``register 000 reads 50434501, expected 50434502``, as it must. The same combination also ran ``test=ecc`` once in the team's simulator, outside make, four states with random macro contents, and gave the same 28 errors and no other.

The same combination was also built as sign-off would build a ``[[fault]]`` entry, in a trial configuration with that entry alone: its build step, ``python3 scripts/eco_tree.py --out build/eco/src --patch eco/2_model.patch --patch eco/3_bench.patch``, turns the fault's copy of ``build/eco/src`` back to the release RTL, and ``--only faults`` reported it caught by ``bench:run/test=ecc`` (79 s). The ECO's sign-off configuration holds it as the fault ``eco_bench_on_release_rtl``.

The ECO's sign-off record run (commit 3eaf298, in the release clone beside the locked folder) ran the patched bench on the patched RTL, its synthesized netlist and the ECO's final netlist: bench 15 of 15, coverage 99.6% of lines and 98.5% of branches, gate runs 24 of 24 from all four starts, mutants 30 of 30 and 19 of 20 in control logic (mutant 97 survives). The patched bench's other eleven runs were not run in the team's simulator. The added registers are on the scan chains: ``make check-scan`` on the ECO's netlist shifted 1,302 cycles through all 16 chains, 18,199 flops, with no error.

ECC counters
^^^^^^^^^^^^

The counters are driven through the ports alone. ERR_INJECT arms one staging line per register write, so the register port bounds the rate at one event for each write and read. The counter bench (``tb/pce_counter_tb.sv`` of the copy) resumes a wave that owns every granule, 3,072 lines at one a cycle, and arms one restore line at a time, single bits for ECC_CORRECTED and pairs for ECC_UNCORRECTED, spread over every lane and bit. A double error ends its resume with cause 6, and the bench offers the next one at once, so most pairs land on lines of the drain. Each injection is seen taken before the next is written, which keeps the count exact: it is read every 4,096 events, at every event from 65,527 to 65,543, and at 66,559, and must equal the events taken, held at 65,535. A clearing write at saturation must read 0, and one more event 1. The run takes 1.49 million cycles, about 3 s in the team's simulator, and runs outside sign-off's bench set.

With both counters made to wrap (``sum[15:0]`` in place of the saturation in ``pce_reg_port.sv`` of a copy built from every patch of commit 3ee081e), ``make check-counters COUNTER_DESIGN=build/eco/counter_wraps/design.json`` failed:

.. code-block:: text

   ERROR at cycle 598133: ecc_corrected reads 0 after 65536 events, expected 65535
   ERROR at cycle 1459514: ecc_uncorrected reads 0 after 65536 events, expected 65535

Injections written back to back, each as soon as the last write was acknowledged, stopped after the first was taken, on the RTL of both releases. After 200 such writes during a resume, ERR_INJECT still read ``c7240007`` 20,000 cycles later, with ECC_CORRECTED at 1, and a further arming write was never taken either. A write that clears bit 31 first brings the injections back. In the release 1.1 RTL a write in the cycle of ``inj_taken`` keeps ``inj_armed`` set, and the staging control takes no injection until ``inj_armed`` has fallen once. The interface note does not say what such a write does, and the model takes every armed injection on the next line. The bench in the sign-off set confirms each injection before the next, so it does not meet this.

Cause 9 check on a bad input
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In a copy of the release 1.1 RTL with the model and bench patches of commit 372c5c0, the sequencer was changed to let the engines' frees through after a table error (``(!error_flag || (wce_tbl_free[i] && error_cause == CAUSE_TABLE_ECC))`` in ``tbl_eligible``). ``test=ecc`` failed at the second wave of the barrier double error:

.. code-block:: text

   cycle 61028: register 018 shows the error of command 29
   ERROR at cycle 61079: FREE event 1028020000000000 for a granule acknowledged after the error at cycle 61028
   ERROR at cycle 61111: FREE event 1029020000000000 for a granule acknowledged after the error at cycle 61028

The same change also left that command without an end event, which the bench reported 60,000 cycles later.

Known gaps
----------

- Counter saturation is tested on the RTL of the ECO copy only, by ``make check-counters``, not on gates and not by sign-off.
- For cause 9 the moment of detection is bounded by a register read, so a FREE event for a granule whose last OKAY came in the few cycles between the detection and that read is not caught.
- An ERR_INJECT write in the cycle in which the previous injection is taken leaves the injection armed for good (see Release 1.2). No test holds the block to a behaviour there, because the interface note gives none.
- The wait of ``pce_wce`` for the scanner's masks after its state reads was not reached. The scanner serves the lower engine first and the table port the older wave first, and waves go to the engines in ascending order, so we found no order of starts with two engines in which an engine's state reads end before its masks arrive.
- The restore latency is measured on register-file lines only.
- The bench's reset checks from a random start run in sign-off's netlist simulations only. In the team's simulator, a start with the whole design random trips RTL assertions at the first edges, because their ``disable iff (rst !== 1'b0)`` holds them off for an unknown ``rst`` but not for one that starts at 0 (see the tools notes). The bench itself passes there.
- Starting the four-state simulation with every macro unknown, a write of one half of a wave or barrier entry leaves the whole entry unknown, because the read-modify-write passes the unknown half through the decoder. The bench therefore runs in four states only from zero, random or all-ones memory contents.
- The scan check exercises shift only, with zero delay. Capture with ``scan_en`` toggling is not simulated, and shift-mode hold is left to timing sign-off.
- The reset check is one short run from an all-unknown start with inputs held low. Reset in mid-traffic and from random states is covered by the bench's ``test=reset``.

No RTL fault was found, so no failing test is kept.
