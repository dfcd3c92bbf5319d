history-opening: the history run on a faulted leaving-pair pointer
==================================================================

The hash unit keeps one leaving-pair pointer for each history length, which reads the pair that
leaves the fold at the next append. A core reset and a start redirect set each pointer to its length
in pairs behind the history pointer, and a restore sets it from the checkpoint's history pointer.
With the reset value at a third of each length instead of half (``rtl/bpu_hash.sv``, the reset branch
of the fold registers), every run of the testbench passed at commit 7cdae36, and the history run gave
the same summary as on the RTL.

Cause
-----

The reset value matters only from a start until the first restore. A pointer reset a third of the
length back reads zeros, as the right one does, until it reaches the first pair appended after the
start, at the sixth append for L1 and the target buffer's fold (the 17th, 54th and 171st for L2 to
L4). So the fault shows only where more than five blocks follow a start with no redirect. The random
part of each exactly compared run starts once, from empty tables, and the history run's program had
its first branch within three windows of its entry, whose mispredict restored the right pointers
before the fault changed a fold. The other starts are in directed cases of a few blocks and in
port-level runs, which do not compare predictions.

Fix of the test
---------------

The history style's program now opens with 264 windows of straight code at its entry, eight more
than the longest history's 256 pairs, and its closing jump goes to the code after them, so they run
once, right after the start. They are predicted as sequential blocks with no redirect, so every fold,
the target buffer's included, fills and loses its first pairs by appends alone, and the checkpoints
taken in the opening carry those folds into the rest of the run, which compares every prediction
with the model. The program is built in ``model/bpu_ref.sv``, which the bench of every configuration
reads, so the ECO 2 bench has the opening without a change to its patch. The RTL is unchanged.

Runs
----

``runs/history-opening/fault_runs.sh`` makes each faulted copy of the hash unit in the build folder
and runs the bench on it through make's bench target. Its output is
``runs/history-opening/fault_runs.txt``, from commit a643ef7.

==============================================  ==================  =====================================
Case                                            Runs that pass      History run
==============================================  ==================  =====================================
RTL                                             12 of 12            pass, 18,716 blocks
RTL, model of commit 7cdae36                    \-                  pass, 18,788 blocks
pointer at a third, model of commit 7cdae36     12 of 12            pass, 18,788 blocks
pointer at a third                              11 of 12            fail, 1,467 errors from cycle 1,703
pointer at a third, ECO 2 copy at 1.25 ns       \-                  fail, 1,634 errors from cycle 1,692
pointer at a third, ECO 2 copy at 1.111 ns      \-                  fail, 1,721 errors from cycle 1,646
L1 pointer one pair late                        \-                  fail, 1,467 errors from cycle 1,703
L2 pointer one pair late                        \-                  fail, 1,652 errors from cycle 2,982
L3 pointer one pair late                        \-                  fail, 47 errors from cycle 4,350
L4 pointer one pair late                        \-                  fail, 41 errors from cycle 8,831
==============================================  ==================  =====================================

The first error of the faulted run, at a block for which the model found a tagged entry::

   ERROR 2128750 cycle 1703: block cf1a12b0b1f3: length 24 kind 1 taken 0 source 1 confidence 2,
   expected 24 1 1 2 0

The unit predicted the conditional exit from the base table instead. The folds that the faulted
pointer left in the opening's checkpoints are loaded again by every restore, so the unit's tagged
indices and tags differ from the model's for the rest of the run.

Sign-off checks
---------------

With the opening, on the same tree, the base's lock, design, bench, coverage and mutant checks passed
in the CI target (``make ci``, 11 min 13 s on this machine): 12 of 12 runs, 566 of 566 lines, 291 of 292
branches, 28 of 30 mutants and 20 of 20 in control logic, with the survivors of release 1.5 (a constant bit
of a tagged table's cleared write value and the return stack pointer's reset value), and the
workload's 17,114 cycles. The ECO 2 bench passed its 12 runs in the same target. The design, bench,
coverage and mutant checks (``--only``) of ``callander_bpu_eco2``, ``callander_bpu_900_eco2``,
``callander_bpu_compact`` and ``callander_bpu_low_power`` passed, each with 12 of 12 runs, 572 of 572
lines, 294 of 295 branches and 20 of 20 control mutants, and 28 of 30 mutants in all (27 of 30 in the
low-power revision), the figures of run record fixes-01.

Not run
-------

Gate-level runs of the bench and whole sign-off runs were not made with the opening, because they
need the routed layouts, which this build folder did not hold. The faults were simulated by the
record's script and are not planted faults of a sign-off configuration.
