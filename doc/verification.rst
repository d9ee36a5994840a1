Verification
============

The block is verified by a self-checking top-level testbench, written from the interface note and the design specification, whose expected results all come from a Python reference model. The testbench, its runs and its checks are described in ``tb/README.rst``. This note gives what was measured and what stays open.

Release 1.2 was a functional ECO whose model and bench changes were patches to a copy of the design (see Release 1.2). Release 2.0 folds them into the sources, so the model, the bench and the vectors in the tree are release 1.2's, as the locked folder holds them.

Reference model
---------------

``model/rockfish_pce_model.py`` computes, for a scenario of maps, relocation entries, state entries, BASE, PITCH, commands and injected errors, the record images, FREE events, DONE and ERROR events, maps, error counters and restored contents that the interface note requires. It also keeps the bits that the bench flips in the table and staging macros, and gives for each one the correction, the count or the ERROR event. ``model/gen_vectors.py`` turns each scenario into a vector file under ``tests/cases/vectors/``. The model has unit tests of its own (``python3 -m unittest discover model``).

Results
-------

The figures are from the sign-off run that recorded release 2.0 (``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit d4bfd6e with the locked folder beside it, ``runs/signoff.rst``), which runs the locked testbench on the release RTL, and from the project's checks that ``make signoff`` runs after it. The release 1.0.1 figures are given beside them.

.. list-table::
   :header-rows: 1

   * - check
     - result on release 2.0
     - on release 1.0.1
     - run
   * - 12 bench runs on the RTL
     - all pass; save 3,131 cycles, restore latency 6 cycles
     - all pass; 3,133 and 6 cycles
     - sign-off ``bench``
   * - line coverage over all runs (limit 90%)
     - 99.6%, 1,351 of 1,357
     - 99.5%, 1,304 of 1,310
     - sign-off ``coverage``
   * - branch coverage over all runs (limit 90%)
     - 98.4%, 607 of 617
     - 98.5%, 589 of 598
     - sign-off ``coverage``
   * - mutants over all modules (limit 85%)
     - 30 of 30, and 1 proved equivalent
     - 30 of 30, and 1 proved equivalent
     - sign-off ``mutants``
   * - mutants in control logic (limit 70%)
     - 18 of 20 in the record run of 40d68ba: 97 (``g_lane[0].u_lane.rst`` stuck at 0) and 102 (``u_reg.inj_written_before`` stuck at 0) survive. In the record run of the first 2.0 layout (d4bfd6e) 102 and 110 (``t1_valid && t1_engine`` stuck at 1 in the table read path) survived and 97 was set aside by the rule and redrawn
     - 19 of 20; mutant 97 survives (below)
     - sign-off ``mutants``
   * - 12 bench runs on gates, four starts each
     - all pass on the synthesized and on the final netlist
     - the same
     - sign-off ``gatesim``
   * - four-state reset check
     - 0 of 42 outputs fail, on the RTL and on the final netlist
     - the same
     - ``make check-reset``, ``make check-reset-netlist``
   * - scan shift through all 16 chains of the final netlist
     - every chain returns its pattern after its length (17,673 flops in chains of 1,104 and 1,105)
     - 18,081 flops, 1,259 shift cycles
     - ``make check-scan``
   * - 12 bench runs in the team's simulator
     - all 12 pass on the RTL of commit 713d0c5 (the release RTL), in 19.4 s
     - all pass on commit 59bc5f6
     - ``make bench-sim``

Mutant 110 is new in this draw. It holds the table port's read select of the engines high, which the locked bench reaches without an observable difference, and it was not studied further.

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

The mutant therefore adds at most one load of the S1 registers (edge 4) and two of ``w_beat_data`` (edges 4 and 5), inside the reset. None of these registers has a reset. They reach the outside only through lane 0's slice of the W FIFO, whose entries take ``w_beat_data`` only on ``w_beat_valid``, and through ``sv_single`` and ``sv_double``, which the staging control takes only with ``s1_valid``. Both valids come from the staging control's own reset chain and stay low through the reset. After it, every beat that enters the FIFO was loaded into ``w_beat_data`` one edge earlier by the read that started the same chain, so the values loaded during reset are always overwritten before they are used. A four-state start changes nothing either: the data registers start unknown with or without the mutant. The bench now resets at each of 110 cycles of a save and of a resume, and the mutant survives those runs as the argument says. No test at the ports that holds ``scan_en`` low can catch it in a zero-delay simulation. Sign-off's prover could not settle it on the RTL of commit bde2e93, because that RTL held a memory cell (``$mem_v2``), the W output buffer's two entries written from two gated clocks. Commit 151f284 made each entry a register of its own.

In release 2.0 the slice stands in lane 0, but its write and read pointers are reset by the slice's own register, which takes ``rst_sync`` beside the lane's register. The mutant therefore leaves the pointers alone, and the argument above is unchanged by the split.

**Mutant 97 from reset.** ``make prove-mutant-97`` hands the argument above to the equivalence checker. It applies ``tests/cases/mutants/lane0_reset_stuck_low.patch`` to a copy of the RTL under ``build/mutants/97``, synthesizes the copy, and proves the netlist from reset first against the mutant's own RTL and then against the release RTL. The checker takes RTL only as its reference, so the mutant enters as its netlist, and the first job carries a result over to the mutant's RTL. Both jobs assume:

- both designs power up alike in every register pair that the checker forms, with any values in the other registers;
- ``rst_n`` is low for the first 4 cycles, the minimum of the interface note, and every input is free after that, ``rst_n`` included, so longer resets and resets in mid-traffic are covered;
- ``scan_en`` is held low, as in functional mode;
- the 22 macros are black boxes whose read data can take any value, the same in both designs.

Every output (2,425 bits) and every macro pin (2,810) is compared in every cycle after the 4 reset cycles. The same target first runs a control mutant, ``lane0_write_data_stuck_low.patch``, which holds lane 0's ``sp_wreq_data`` register output at 0 and must end in a difference. The run below was made on the release 2.0 RTL of commit e1411e7, with 4 threads and a budget of 1,800 s a job, and took 24.5 minutes in all. The runs on commits 31e9680 and cef6c8e, before the split, ended the same way.

.. list-table::
   :header-rows: 1

   * - job
     - result
     - time
   * - control against the release RTL
     - differs at ``sp_wreq_data[0]`` in frame 9, after the reset (a difference, as required)
     - 83 s
   * - mutant 97 against its own RTL
     - equivalent
     - 14 s
   * - mutant 97 against the release RTL
     - no answer: the checker's search ran out of budget with no relation found between the registers, and 13,547 registers of the release stayed unknown
     - 1,310 s

Mutant 97 is therefore not proved, and it stays a survivor. The checker's search looks for registers that are equal or opposite in every state, and this mutant needs more. After each reset, lane 0's ``s1_data``, ``s1_syndrome`` and ``w_beat_data`` may hold other values than the release's, and they stay hidden only because ``s1_valid`` and ``w_beat_valid`` are low until the next load. The invariant that the proof needs is equality of these registers whenever their valid is high, which is the argument above. The checker's list of what the reset sets agrees with the edges counted there: in the mutant's netlist of commit 31e9680 lane 0's ``s1_load`` is set after 5 cycles of reset and ``s2_load`` after 6, where the release sets both after 4. Three more jobs were written by hand for that netlist (built under ``build/mutant_try`` from the same patch and synthesis script):

- the release's netlist against the mutant's, with the same assumptions, also ended without an answer, after 681 s;
- with the registers that no reset sets chosen freely after a 6-cycle reset, the job ended without an answer after 1,339 s, which we expect, since every later reset opens the same difference again;
- with ``scan_en`` free, the checker reported a difference at ``axi_wdata[0]`` after 1,221 s.

A high ``scan_en`` opens every clock gate of the RTL, so the W FIFO entries (in release 1.2 also its input register) and the W output buffer load lane 0's ``w_beat_data`` without ``w_beat_valid``, and a word that the mutant loaded during reset can reach the port. The checker marked that witness incomplete and it was not replayed in simulation, so the path is read from the RTL. In shift mode the netlist's flops shift instead of loading, so the argument holds for functional mode, with ``scan_en`` low.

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

Cause 9 errors show nothing at the AXI or command ports until the ERROR event, but ECC_UNCORRECTED counts an uncorrectable table entry when the block detects it. Every cause 9 command of ``test=ecc`` therefore polls ECC_UNCORRECTED, about every 4 cycles, until it shows the command's count, and the bench takes the acknowledge of that read as the moment of the error. The detection came before it, so a granule whose last OKAY came at or after that cycle must not be freed, and the write bursts that start after it must carry at most 128 beats, as for errors seen on AXI. A new save of waves 3, 11 and 27 makes the state entry of the third wave uncorrectable, which its engine reads once the last burst of wave 3 is granted, while wave 11's bursts are in flight (until the RTL of release 2.1, only once every response and free of wave 3 was done). In the release 1.2 run below, repeated with ``+trace``, wave 3's last FREE event came at cycle 91,732, the count was read at 91,739, and four of wave 11's write responses followed at 91,759 to 91,791 without a FREE event.

The two patches and the RTL patch were folded into ``rtl/``, ``model/`` and ``tb/`` at commit c3f9683, with the bench's vector path set back to ``tests/cases/vectors/`` and the vectors written by the folded model. The tree then equals the locked bench and vectors, and ``eco/``, the patched copy and its targets were retired. The runs below on the patches are kept as they were made.

Runs on the folded sources
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - result
     - command
   * - bench on the folded RTL, commit c3f9683, 8 threads
     - lock, design and bench pass, 15 of 15 items; save 3,133 cycles, restore latency 6 cycles, as on the patched copy
     - ``signoff run signoff/rockfish_pce.toml --only lock,design,bench``
   * - counter bench on the folded RTL, commit cef6c8e
     - passes: 133,120 injections, 1,485,876 cycles, no error, the same figures as on the patched copy
     - ``make check-counters``
   * - coverage and mutants on the folded RTL, commit e9e9964, in a clean clone with an empty HOME (``.ci/run``)
     - lines 99.6% (1,347 of 1,353), branches 98.5% (604 of 613); mutants 30 of 30 (1 proved equivalent) and 19 of 20 in control logic, mutant 97 survives; 477 s
     - ``make ci``
   * - mutant 97 proof on the folded RTL, commit cef6c8e, 4 threads
     - the control mutant differs at ``sp_wreq_data[10]`` in frame 9 (127 s), as it must; mutant 97 equals its own RTL (16 s); against the folded RTL no answer within the budget, 13,942 registers of the reference left unknown (1,482 s)
     - ``make prove-mutant-97``

Nothing moved by the fold: every figure equals the patched copy's, and mutant 97 is still not proved. The control mutant's first difference is now reported at bit 10 of ``sp_wreq_data`` rather than bit 0. Either bit shows the mutant, and the checker's trace was not read further.

Runs on the patched copy
^^^^^^^^^^^^^^^^^^^^^^^^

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

Injections written back to back, each as soon as the last write was acknowledged, stopped after the first was taken, on the RTL of both releases. After 200 such writes during a resume, ERR_INJECT still read ``c7240007`` 20,000 cycles later, with ECC_CORRECTED at 1, and a further arming write was never taken either. The interface note now gives the outcome and the RTL keeps to it (see ERR_INJECT re-arm below). The counter bench still confirms each injection before the next.

Cause 9 check on a bad input
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In a copy of the release 1.1 RTL with the model and bench patches of commit 372c5c0, the sequencer was changed to let the engines' frees through after a table error (``(!error_flag || (wce_tbl_free[i] && error_cause == CAUSE_TABLE_ECC))`` in ``tbl_eligible``). ``test=ecc`` failed at the second wave of the barrier double error:

.. code-block:: text

   cycle 61028: register 018 shows the error of command 29
   ERROR at cycle 61079: FREE event 1028020000000000 for a granule acknowledged after the error at cycle 61028
   ERROR at cycle 61111: FREE event 1029020000000000 for a granule acknowledged after the error at cycle 61028

The same change also left that command without an end event, which the bench reported 60,000 cycles later.

ERR_INJECT re-arm
-----------------

The interface note now says what an ERR_INJECT write does when it meets an armed flip or one just taken. Every write replaces the register from the cycle of its ``reg_ack``, and a restore beat takes the value that stands in the cycle of its transfer. A write before the take replaces the flip, and a write one or more cycles after it arms a new one for a later line. Bit 31 reads 0 from the fourth cycle after the take. We kept the cycle of ``reg_ack`` on the side of the new value, because that is when the RTL's register already changes, and moving the boundary would have changed the line that an ordinary arming lands on.

In the RTL before the change the staging control saw the register a cycle late, and its take reached the register port two cycles after that. A write acknowledged one cycle after the take's beat was cleared by that take without landing, and a restore take flipped the bits of the new value. A write two cycles after the beat was also cleared. One three cycles after it left bit 31 set while the staging control still waited for it to fall, which is the injection armed for good. The change adds three registers and one wire (``inj_written``, a write at the last edge):

- the register port drops a take's clear when ERR_INJECT was written in either of the two cycles before it (``pce_reg_port.sv``, ``inj_written``, ``inj_written_before``);
- the staging control may take a freshly written arming while it still waits on the old one, and stops waiting when one is written (``pce_staging_ctrl.sv``, ``inj_written_q`` in ``sv_flip``, ``restore_flip_next`` and ``inj_waiting``);
- a restore flip keeps the mask of the value that it took when the register was written in the cycle of its take, because it reaches the lanes a cycle after the take (the enable of ``flip_lane`` and ``flip_mask``).

The model gives the next line's flip per buffer (``take_flip``) and replays logged writes, beats and reads by the interface note's cycle rule (``replay_restore_injections``). The ERR_INJECT bench (``tb/pce_err_inject_tb.sv``, see the testbench notes) is run by ``make check-err-inject`` and by ``make ci``. Every run below used 2 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - result
     - command
   * - ERR_INJECT bench on the RTL before the change (commit 78dc713, whose RTL is that of de454d2)
     - fails, 40 errors by cycle 4,448, where the bench stops (lines below)
     - ``make check-err-inject INJECT_DESIGN=...`` on a copy of that RTL
   * - ERR_INJECT bench on the changed RTL (commit 1a8aadb)
     - passes with 0 errors in 7,345 cycles, with 473 writes, 203 single and 93 double flips landed and 33 resumes, 22 of them ended by cause 6. The model's replay of 5,570 logged events gives the same flips, the same 24 reads and the same counts. 1.5 s with the compile
     - ``make check-err-inject``
   * - locked bench, before (de454d2) and after (1a8aadb)
     - lock 3 of 3, design 14 of 14 and bench 15 of 15, with save 3,133 cycles and restore latency 6 cycles, in both
     - ``signoff run signoff/rockfish_pce.toml --only lock,design,bench``
   * - port traces of the 12 locked runs (``+trace``), RTL of 78dc713 against 1a8aadb
     - identical, line for line, in all 12 runs (3,799 to 41,244 lines each)
     - Verilator builds of the bench outside make
   * - locked bench in the team's simulator (1a8aadb)
     - 12 of 12 pass in 24.3 s
     - ``make bench-sim``
   * - counter bench (1a8aadb)
     - passes in 1,485,876 cycles, the count of release 1.2
     - ``make check-counters``
   * - model tests and vectors (783bea5 and 1a8aadb)
     - 38 tests pass, 13 of them new, and ``python3 model/gen_vectors.py`` leaves ``tests/cases/vectors`` unchanged
     - ``python3 -m unittest discover model``
   * - synthesis (1a8aadb against 78dc713)
     - 52,935 cells and 18,202 registers against 52,668 and 18,199
     - ``make synth``

The failing run on the RTL of 78dc713 began with these lines. The stream is released in cycle T and the second write is acknowledged in T + offset.

.. code-block:: text

   around the take: offset 0, second write c672000a, first flip replaced, second flip on beat 000000040580
   ERROR at cycle 954: beat 000000040580 lane 1: flipped bits 0000000000000000, expected 0000010000000040
   ERROR at cycle 954: beat 000000040580 lane 6: flipped bits 0004000000000400, expected 0000000000000000
   ERROR at cycle 956: beat 0000000405c0 lane 6: flipped bits 0000000000000000, expected 0004000000000400
   ERROR at cycle 1082: offset 1: the first flip landed 0 times, expected once
   ERROR at cycle 1082: offset 1: the second flip landed 0 times, expected once
   ERROR at cycle 1150: beat 000000040600 lane 6: flipped bits 0000000000000000, expected 0004000000000400
   ERROR at cycle 1276: offset 2: the second flip landed 0 times, expected once
   ERROR at cycle 1346: beat 000000040640 lane 6: flipped bits 0000000000000000, expected 0004000000000400
   ERROR at cycle 1470: offset 3: the second flip landed 0 times, expected once
   ERROR at cycle 1536: beat 000000040580 lane 1: flipped bits 0000000000000000, expected 0000010000000200
   ERROR at cycle 1711: event 2200000000000001 after 2 double flips, expected 3260000000000001

At offset 1 the beat of T carried the second write's bits in lane 6 and the second flip never landed. At offsets 2 and 3 the second flip was lost, and after offset 3 bit 31 stayed set, so the offset 4 trial took neither flip and its resume ended with DONE.

We also planted five faults in copies of the changed RTL, one for each new term, and the bench caught every one on a known beat in the trials around the take: the mask hold removed, ``inj_written_q`` removed from the take conditions, ``!inj_written_q`` removed from ``inj_waiting``, and each of ``!inj_written`` and ``!inj_written_before`` removed from the clear. Sign-off's coverage, mutants and gate runs, and the layout flow, were not run on the changed RTL.

Release 2.0: W FIFO pointers
----------------------------

The W FIFO is cut by word into nine slices, one in each lane and one in lane C, and every slice keeps its own write and read pointer behind a reset register of its own. A pointer that steps apart from the others sends words of another beat with good strobes, and no SEC-DED check follows the FIFO, so nothing in the design would see it. Assertions in the top (``rtl/rockfish_pce.sv``, W FIFO POINTER CHECKS) therefore check at every edge after the AXI manager's reset that:

- every slice's write pointer and read pointer equal lane 0's;
- lane 0's write pointer less its read pointer, modulo 8, equals the AXI manager's ``wfifo_count`` modulo 8.

They are held off by the AXI manager's reset alone, so a slice whose own reset is lost is still compared. We first wrote them as a checker module bound into ``rockfish_pce`` from a new bench file. The bench passed with it, but sign-off's design check failed on the item ``bench/inside`` (``tb/pce_w_fifo_checker.sv:22 bind rockfish_pce``), because the bench must not reach inside the design. The checks are therefore RTL assertions like the units' own. Synthesis drops them: the netlist of commit 89708a4 is byte for byte that of d6d7df8 (51,924 cells, 17,724 registers).

The fault ``w_fifo_read_pointer_offset`` resets lane 5's read pointer to 1. Sign-off caught it in ``test=workload`` on the assertion itself:

.. code-block:: text

   [7000] %Error: rockfish_pce.sv:390: Assertion failed in rockfish_pce_tb.dut.g_w_fifo_check[5]: W FIFO read pointer of lane 5 is 1, lane 0's is 0

Verilator stops at the first failed assertion. The simulator reports it at every edge and goes on, and with the same patch in a copy, ``make bench-sim`` failed all 12 runs on this message, followed by the bench's own errors on word 5 of every record beat (``ERROR at cycle 3637: record beat at 00a12345c080 word 5 is xxxxxxxxxxxxxxxx, expected 0000008210080000``), since lane 5 reads an entry not yet written.

Sign-off's mutants simulate the RTL as Yosys reads it, without assertions, so these checks take no part there. Mutant 7 (lane 3's ``write_ptr[0]`` inverted) was caught by the bench's record check in ``test=partial``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - result
     - command
   * - lock, design and bench (89708a4, 4 threads)
     - 3 of 3, 14 of 14 and 15 of 15; save 3,131 cycles, restore latency 6 cycles
     - ``signoff run ... --only lock,design,bench``
   * - faults (e1411e7, 4 threads)
     - 4 of 11 pass: ``w_fifo_read_pointer_offset``, ``wvalid_after_internal_reset`` and ``table_error_dropped`` by the bench, ``event_valid_without_reset`` by ``make check-reset``. The other 7 ended in errors, because the build folder held no layout, views or route reports
     - ``signoff run ... --only faults``
   * - bench in the simulator (89708a4)
     - 12 of 12 pass in 13.9 s
     - ``make bench-sim``
   * - coverage and mutants (e1411e7, 4 threads)
     - lines 99.6% (1,349 of 1,355), branches 98.4% (607 of 617); mutants 30 of 30 (1 proved equivalent), control logic 18 of 20; survivors 97 (``g_lane[0].u_lane.rst`` stuck at 0) and 102 (``u_reg.inj_written_before`` stuck at 0); 57 s and 441 s
     - ``signoff run ... --only coverage,mutants``
   * - mutant 97 from reset (e1411e7, 4 threads)
     - control differs, mutant 97 equals its own RTL, no answer against the release RTL (see Surviving mutants); 24.5 minutes
     - ``make prove-mutant-97``

Mutant 102 is the re-arm survivor listed under Known gaps: the locked bench never writes ERR_INJECT near a take. ``make check-err-inject`` catches the same change (``!inj_written_before`` removed from the clear, see ERR_INJECT re-arm).

Ports against release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^

The specification no longer claims that the ports are identical cycle for cycle, only that W beats can leave a cycle earlier with their order, contents and handshakes unchanged, and every other port unchanged. We compared the RTL of commit 89708a4 with that of commit c3f9683 (release 1.2 as folded) over the 12 locked runs in Verilator, in two ways. The harnesses were built outside the repository and are not committed.

Side by side, the new RTL drove the bench and the release 1.2 RTL ran beside it on the same inputs, its macros taking the same bench flips. Every output but ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb`` and ``axi_wlast`` was compared at every edge and never differed, in 367,316 cycles. The release 1.2 beats, taken with the same ``axi_wready``, carried the same data, strobes and last flags in the same order in 11 runs, 0 to 6 cycles after the new RTL's. In ``test=reset`` they were the same between one reset and the next, except that in 51 of the 93 stretches that carried W the new RTL sent one more beat, at the edge where ``rst_n`` was first sampled low, which release 1.2, a cycle behind, lost to the reset (6,739 beats against 6,688). Two control runs failed as they must: lane 0's ``sp_wreq_data`` held at 0 in the new RTL differed in all 12 runs, and without the flips passed to the release 1.2 macros ``test=ecc`` differed at ``reg_rdata`` in cycle 54,566.

Each in its own bench, the W beats of the new RTL leave 1 or 2 cycles earlier (``test=workload``). The bench reacts to them with its write responses, and in the runs with random readies with its draws, so from then on the two benches drive different inputs. In every run the first output other than W to differ (an event on ``cmd_rsp`` in 11 runs, an AW in ``test=split_line``) came 7 to 83 cycles after the first input that differed (cycles 3,638 to 8,065). The save ends earlier by:

.. list-table::
   :header-rows: 1

   * - runs
     - saves
     - save end, cycles earlier
   * - ``test=workload``, ``test=partial``
     - 1 each
     - 2 (``FIGURE save_cycles`` 3,131 against 3,133 in ``test=workload``)
   * - ``test=latency``, ``test=stall_read``, ``test=registers``
     - 1, 2 and 8
     - 1 to 4
   * - ``test=split_line``, ``test=big_record``, both ``test=backpressure``, ``test=axi_error``, ``test=ecc``
     - 43
     - from 37 later to 425 earlier

``test=reset`` ended 25 saves with the new RTL against 24, so its saves were not paired. After the first difference the order of later transfers follows the bench's responses, so AW bursts, and their W beats, came in another order in 6 runs, and in ``test=axi_error`` and ``test=reset`` the errors and resets cut the saves at other bursts. In the other 10 runs the same bursts were written, and each carried the same beats.

Outcome of D2 and D6
^^^^^^^^^^^^^^^^^^^^

For D2, the pointer assertions now run in every bench run of sign-off and the simulator and were seen to fail on a read pointer offset by one, and the fault stays in sign-off. The mutant 97 part of the finding does not hold for the RTL as built: each slice has a reset register of its own, so lane 0's pointers do not keep their values through a reset with the mutant, and mutant 97 survives as before. ``make prove-mutant-97`` stays, since the argument for an equivalence still holds, though the checker gives no answer. For D6, no proof from reset against the release 1.2 RTL was tried. The side-by-side comparison found every port other than W identical in every cycle of the 12 runs, and the W beats identical in order but for the last beat before a reset, which only the new RTL gets out.

Save time over record layouts
-----------------------------

The save time of a full compute unit depends on where the records' 4 KB boundaries fall, because they cut the bursts. ``make check-save-sweep`` (``scripts/save_sweep.py``) saves 16 waves of 4 register-file and 4 scratchpad granules at every BASE offset within 4 KB, in steps of 64 bytes, and at every PITCH from 193 to 256, which between them put the boundaries in every place. It does so for two families of waves, with the same 4,096 layouts:

- workload: the waves, granules and state entries of ``test=workload``, which are 16 random wave slots whose granules are spread at random and 9 of which have a barrier;
- contiguous: waves 0 to 15 (mask 0x0000FFFF), in which wave y owns granules 4y to 4y+3 of both spaces (map entry g holds ``0x20 | (g / 4)``) and no wave has a barrier.

The model writes 128 vector files of 32 layouts for each family into ``build/save_sweep``, each layout saved from a reset with the partner settings of the workload, and the bench binary runs the 256 files on 6 threads. The script reports the slowest layout of each family, and the slowest of both as the save time. The check fails above 3,150 cycles in either family, and also when a run fails or a layout has no figure.

.. list-table::
   :header-rows: 1

   * - RTL
     - family
     - slowest layout
     - save cycles over 4,096 layouts
     - result
   * - commit 0fd239d
     - workload
     - 3,131 cycles (BASE 0x00A1_2345_6000, PITCH 193)
     - 3,968 at 3,130 and 128 at 3,131
     - pass
   * - commit 0fd239d
     - contiguous
     - 3,129 cycles (BASE 0x00A1_2345_6840, PITCH 225)
     - 3,835 at 3,126, 258 at 3,127 and 3 at 3,129
     - pass
   * - commit fb74640
     - workload
     - 3,182 cycles (BASE 0x00A1_2345_6D40, PITCH 199)
     - 3,654 from 3,130 to 3,139, 368 from 3,140 to 3,149, and 74 from 3,150 to 3,182, of which 58 over the limit
     - fail
   * - commit fb74640
     - contiguous
     - 3,259 cycles (BASE 0x00A1_2345_6840, PITCH 225)
     - 2,876 from 3,126 to 3,139, 677 from 3,140 to 3,149, and 543 from 3,150 to 3,259, of which 522 over the limit
     - fail

The check took 178 s on the RTL of 0fd239d and 193 s on that of fb74640, both families included, while a layout run used 8 other cores. The save time is 3,131 cycles, from the workload's waves.

On the RTL of fb74640 an engine ended a save wave only after its last write response, so both engines could wait on responses at once and W ran dry. At PITCH 193 the slowest offset for the workload's waves was 0xE40 (3,156 cycles), and the workload now uses it. The contiguous waves went over the limit there in 522 layouts, against 58 for the workload's, and their slowest layout is the same on both RTLs.

Engines on their next wave
--------------------------

Since commit 0fd239d an engine takes its next save wave once the last burst of the current one is granted. Each entry of its free queue keeps its wave slot, which goes with each free and with the next write response, and a bad W beat is named by the slot that its burst carried from the grant. ``test=wave_overlap`` (``make check-wave-overlap``, see the testbench notes) tests these with write responses 40 to 60 cycles late. The model gives every event, map and counter. Where an error ends a save, it cannot say which of the granules acknowledged before the error were freed, so the bench accepts a FREE event only for a granule whose last OKAY came before the first error at the ports, and a map entry that was not freed must read as before. The script then confirms from the port trace that every case met an engine that had already issued an AW for its next wave.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - result
   * - commit 0fd239d
     - passes: the three error responses came 66 to 120 cycles and the three bad beats 18 cycles after their engine's first AW of its next wave, and 56 of 149 FREE events came after it
   * - commit fb74640
     - the bench passes, but no case meets a moved engine, so the check fails
   * - b_slot of the sequencer taken from ``wce_slot[i]``
     - all three ERROR events of causes 1 and 2 name the engine's next wave (``end event 3110090008104224, expected 3110020008104224``)
   * - the bad-beat slot taken from the engine's current slot (the W-length queue holds the engine, the sequencer reads ``wce_slot``)
     - all three ERROR events of cause 5 name the next wave (``ERROR event 31500e0008104224 of cause 5 names wave 14, the failing line's wave is 5``)
   * - a free's map data and FREE event taken from the engine's current slot
     - FREE events name the next wave (``FREE event 1011090000000000, expected 1016090000000000 next for wave 9``), and the bench stops at 30 errors. ``test=workload`` fails too
   * - a free's map data alone taken from the engine's current slot
     - the FREE events pass and the maps fail (``rf map entry 9 reads 0000000e, expected 00000005``)

The broken copies were built from commit 957c04b's tree outside the repository, and their bench binaries ran this tree's vectors.

Known gaps
----------

- Counter saturation is tested on the RTL only, by ``make check-counters``, not on gates and not by sign-off.
- For cause 9 the moment of detection is bounded by a register read, so a FREE event for a granule whose last OKAY came in the few cycles between the detection and that read is not caught.
- The ERR_INJECT bench restores only. On save, re-arming is built by the same logic and specified, but no run writes ERR_INJECT near a save take, and the cycle after which bit 31 reads 0 on save is not checked.
- Sign-off's mutant check runs the locked bench alone, which never writes ERR_INJECT within three cycles of a take. Mutants of the re-arm logic (see ERR_INJECT re-arm) are therefore not caught there, only by ``make check-err-inject``.
- The wait of ``pce_wce`` for the scanner's masks after its state reads was not reached. The scanner serves the lower engine first and the table port the older wave first, and waves go to the engines in ascending order, so we found no order of starts with two engines in which an engine's state reads end before its masks arrive.
- The restore latency is measured on register-file lines only.
- The save sweep covers two choices of waves and granules, the workload's and the contiguous one, both with 16 waves of 4 granules in each space. Fewer waves, waves of other sizes and other granule orders were not swept, and neither the sweep nor ``test=wave_overlap`` was run with ``NUM_WCE`` other than 2.
- The W FIFO pointer assertions are RTL assertions. Sign-off's mutant runs and all gate-level runs go without them, and the lane and slice resets were not checked apart from the AXI manager's.
- The bench's reset checks from a random start run in sign-off's netlist simulations only. In the team's simulator, a start with the whole design random trips RTL assertions at the first edges, because their ``disable iff (rst !== 1'b0)`` holds them off for an unknown ``rst`` but not for one that starts at 0 (see the tools notes). The bench itself passes there.
- Starting the four-state simulation with every macro unknown, a write of one half of a wave or barrier entry leaves the whole entry unknown, because the read-modify-write passes the unknown half through the decoder. The bench therefore runs in four states only from zero, random or all-ones memory contents.
- The scan check exercises shift only, with zero delay. Capture with ``scan_en`` toggling is not simulated, and shift-mode hold is left to timing sign-off.
- The reset check is one short run from an all-unknown start with inputs held low. Reset in mid-traffic and from random states is covered by the bench's ``test=reset``.

No RTL fault was found, so no failing test is kept.
