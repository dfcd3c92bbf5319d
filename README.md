# Callander-BPU

Callander-BPU is the two-ahead branch prediction unit of a wide server core. Every cycle it hands fetch
one block of up to 32 bytes, with its start address, length and exit, and it reads its tables with the
index of block n to describe block n+2, so that the two-cycle register-file access overlaps the block in
between. It holds a 1,024-entry target buffer tagged with the path through the intermediate block, a
bimodal base and four tagged direction tables over a 512-bit global history, a side lookup that recovers
the first two blocks after a redirect, a 48-entry return stack, and history checkpoints for 32 blocks in
flight. It is implemented as one flat level, `callander_bpu`, in ASAP7 at 800 MHz, with 22 register-file
macros, in a base and an ECO revision, and as a 900 MHz speed grade, `callander_bpu_900`, in the ECO
revision's outline and pins; ECO 2 corrects the ring status on both the ECO revision and the grade
(`callander_bpu_eco2`, `callander_bpu_900_eco2`). The compact derivative, `callander_bpu_compact`, is the
ECO 2 function built again at 800 MHz in the smallest outline that the floorplan rules allow, and the
low-power revision, `callander_bpu_low_power`, is the compact derivative with its register-file clocks
gated by the macros' own enables. The two ECO 2 revisions, the compact derivative and the low-power
revision also carry the training and snapshot fixes below. The specification is in `doc/`
(`doc/specification.rst`, `doc/interface.rst`).

![Routed compact derivative (left) and low-power revision (right) at one scale: target buffer along the
north edge, direction tables in a split second row, side lookup and checkpoint in the south-west
corner](runs/low-power-01.png)

## Training and snapshot fixes

Three faults were in the RTL that every revision shares: updates waiting in the queue when a flush sweep
began were trained if they read their checkpoints after it ended, a target buffer entry whose branch had
gone was never removed, and a core reset loaded the counter snapshot outside the request and acknowledge
loop, so that a counter read near a core reset could return a torn value. `eco/training_snapshot.patch`,
which make applies after the ECO 2 patch, fixes them in the parts that a core is built with: the two ECO 2
revisions, by `eco/mend.tcl` on their ECO 2 routed databases (stage `build/<revision>/mend`), and the
compact derivative and the low-power revision, built again by the whole flow. The frozen RTL stays as it
is, so the base revision, the ECO revision and the 1.2 grade carry the faults, which the interface
document lists under Errata. The rules are in `doc/interface.rst` (Training, Flush sweep, Control
registers, Ring reset alone), the fix and its ECO in `doc/specification.rst` (section ECO 2), and the
runs in run record fixes-01. No ECO script or patch became unneeded by the new layouts.

Status, from run record fixes-01 (record runs in the working build folder on the tree of commit 59e749e;
no release run yet):

- `callander_bpu_eco2`, `callander_bpu_900_eco2` and `callander_bpu_compact` give SIGNOFF PASS (30, 30
  and 29 passed), and so does `callander_bpu_low_power` (29 passed, 99.0 mW on the workload against the
  goal of at most 115 mW). Their rows of `runs/signoff.csv` are renewed: setup at SS +30.6, +14.5, +29.4
  and +4.9 ps, hold at FF +10.3, +6.4, +9.6 and +10.4 ps.
- The two ECO 2 revisions' routed netlists are proved equal to the fixed RTL. Against their starts they add
  578 and 576 cells and rewire 336 and 321 (2.78% and 2.75% of the 4% allowed), keep the clock tree, and
  put their four new flip-flops on an existing leaf and scan chain.
- The testbench's limit and training runs carry a sweep case and a removal case, and the ring core an
  assertion that the snapshot changes only in an exchange. All three fail on the RTL without the fix and
  pass with it; the 12 runs pass at 1.25 and 1.111 ns. The bench also holds `STATUS[0]` at 1, and counters
  at 0, until the node's second exchange after a ring reset, which two control mutants of the record runs
  had shown unchecked. With it the design, bench, coverage, mutant and gate-level checks of the four
  configurations were run again (`--only`, commit 4f1c93b): all pass, 20 of 20 control mutants caught.
- The route stage repairs once more where its limit report still lists a violation, which removed a slew
  violation of a hold buffer in both re-flowed parts; the base rebuilds byte for byte.
- `make check-abstracts` and `make check-views` pass on the new hand-off, and `tests/check_faults.sh`
  caught 22 of 22 faults of the project's own checks.

What stays open:

- No release run was made after the fix: no whole `make signoff` from a clean clone and no `--release`
  run. The hand-off files of the four fixed revisions differ from release 1.5's manifests. The whole
  record runs used the bench before commit 4f1c93b; with that bench, and with the history run's opening
  below, only the function checks ran again.
- The measured figures in `doc/specification.rst` and `doc/integration.rst` for these four revisions are
  still those of their earlier runs, which those sections name; run record fixes-01 has the new ones.
- The low-power revision's setup margin at SS fell from +31.8 ps to +4.9 ps in the new layout (`pred_ready`
  to `select.block_q[84]`); it meets the target, but the path was not looked into.
- A four-state netlist simulation with the ring reset held for the minimum of two periods carries an
  unknown round the request and acknowledge loop, because the acknowledge has no reset (design review T2;
  silicon and the project's 30 ns reset check are not affected). A row that holds one block in two ways
  needs a mispredict for each (T3).
- The open items of release 1.5 below stay.

## History run

The testbench's history run opens, right after its start redirect, with 264 windows of straight code,
more than the longest history, so that every folded history fills and loses its first pairs by appends
alone before any redirect. The run fails on a hash unit whose leaving-pair pointers are reset to a third
of their history lengths, at 1.25 ns and on the ECO 2 copy at 1.111 ns, and on each table's pointer reset
one pair late, while the RTL passes all 12 runs (run record history-opening, commit a643ef7). With the
opening, the base's lock, design, bench, coverage and mutant checks pass (12 of 12 runs, 566 of 566 lines,
291 of 292 branches, 28 of 30 and 20 of 20 mutants), and the design, bench, coverage and mutant checks of
the two ECO 2 revisions, the compact derivative and the low-power revision give the figures of run
record fixes-01. Gate-level runs and whole sign-off runs were not made with it.

## Release 1.5

Release 1.5 adds the low-power revision, `callander_bpu_low_power`: the compact derivative's function,
outline and every pin, so that a core swaps it for the compact part in one slot, at 99.0 mW on the
workload against the compact part's 143.1 mW (44.1 mW, 30.8% less; the goal is at most 115 mW). The
compact part's register files charge both clock pins in every cycle. `eco/low_power.patch`, which make
applies to copies after the ECO 2 patch (`make low-power-source`, `build/low_power`,
`design_low_power.json`, `make low-power-X`), puts a clock gate enabled by the macro's own enable on the
write clocks of the target buffer, the direction tables and the side lookup, and on the side lookup's
read clocks. The checkpoint's clocks and the loop's read clocks stay ungated. On the workload the gated
write enables are high in 2.3% to 5.8% of the cycles and the checkpoint's in 77% (`make
low-power-duty`). The clock-tree stage puts each gate where the macro's clock buffer was and gives an
ungated pin of a gated macro a buffer of the same size and threshold voltage, so each macro's two pins
stay within 2.7 ps of each other (the specification's bound is 8 ps) and its write registers' clock
within 16 ps; the write inputs hold 286 hold buffers against the compact part's 354. How a core swaps
the parts is in `doc/integration.rst`, the power budget, gating and clock balance in
`doc/specification.rst`, and the trials in run records low-power-duty, low-power-place-01,
low-power-route-01 and low-power-01.

The parts handed over are the base revision, for the core's top-level timing, the two ECO 2 revisions,
the compact derivative and the low-power revision. All seven configurations are built by `make signoff`
and handed over in `build/handoff/` (`base`, `eco`, `900`, `eco2`, `eco2-900`, `compact`, `low_power`),
each with its routed database, DEF, GDS, LEF abstract, timing models at SS, TT and FF with their
reference arrivals, routed netlist, SPEF, the constraints of both modes and a manifest.

Status, from the release run release-1.5: a clean clone of commit f3940a7 with an empty build folder for
the build and the record runs, and the release bars in the same clone at commit 1605284, which adds two
files to three faults' lists of needed files and changes nothing that is built:

- `callander_bpu_low_power` gives SIGNOFF PASS with the release bars (30 passed, nothing pending, record
  18 of 18, faults 3 of 3, the locked limits compared), power 99.0 mW against the goal of at most 115 mW,
  setup +31.8 ps at SS, hold +7.3 ps at FF, insertion delay 237.6 ps, drop 0.99% (6.95 mV), and so do
  the compact derivative (30 passed, faults 2 of 2), `callander_bpu_eco2` and `callander_bpu_900_eco2`
  (31 passed each, frozen 8 of 8) and the base revision (30 passed, faults 11 of 11).
- The record pass, one `make signoff RECORD=1 SIGNOFF_JOBS=3` of all seven configurations (2 h 49 min),
  left every row of `runs/signoff.csv` unchanged, so the six released configurations give their released
  figures and the low-power revision those of run record low-power-01. It gave SIGNOFF PASS for the
  low-power revision, the ECO revision and both ECO 2 revisions, and SIGNOFF FAIL for the base, the grade
  and the compact derivative on one fault each, whose list of needed files lacked the low-power
  revision's LEF and DEF (below). Made again at 1605284, those three record runs gave SIGNOFF PASS for
  the base and the compact derivative (29 passed each) and SIGNOFF OPEN for the grade with exactly its
  listed misses of release 1.2, all faults passing and the rows unchanged.
- The floorplan and scan rules, scan shift through the 9 chains (0 mismatches), the four-state reset
  check and the SLVT share passed on all seven final netlists; `make check-views` read all seven
  revisions' timing models back within 1.1 ps of flat timing at SS, TT and FF, `make check-abstracts`
  passed with the low-power abstract byte-equal to the compact one, and `tests/check_faults.sh` caught
  20 of 20 faults of the project's own checks.
- Every hand-off file of the seven revisions equals the working build's manifests of run record
  low-power-01; the compact derivative's equal release 1.4's and the ECO 2 revisions' release 1.3's, and
  the base, ECO and grade revisions' files equal their releases' but for the GDS stamps that those
  releases wrote. Run record release-1.5 lists the new sums.

What stays open:

- The release's record pass gave SIGNOFF FAIL for the base, the grade and the compact derivative on one
  fault each: their abstract faults did not copy the low-power revision's LEF and DEF, which `make
  check-abstracts` reads since the revision was added. Commit 1605284 lists them; the release bars and
  the three record runs made again at that commit passed, but no second whole `make signoff` was made
  (run record release-1.5). The first record runs of the low-power and 900 MHz ECO 2 revisions found no
  locked limits to compare; their release bars compared them.
- A third mutant survives on the low-power copy (number 15, a target buffer way's `wen_in` held at 1, which
  its gated `wclk` makes unobservable in the functional mode): argued equivalent, not proved, like
  numbers 6 and 23.
- The west edge channel of the north row holds 36.3 hold buffers where it was sized for 34, and the feed of
  each register file's clock is still chosen by its write registers alone, with no bound on its wire to the
  macro (run record low-power-place-01).
- The testbench gaps of release 1.3 stay: counters 4 and 5 after a second sweep with updates in flight
  are stated but not reached, and no directed case sends a flush request in the eight-cycle window after
  a ring reset.
- The standing estimates: typical-only register-file views (timing through them, power and drop), LVS
  with the register files as black boxes, stock-class DRC markers not judged (42,078 in the low-power
  revision), no dynamic drop. The 1.2 grade keeps its listed misses in `signoff/pending`; its ECO 2
  revision replaces it.

## Earlier releases

### Release 1.4

Release 1.4 adds the compact derivative, `callander_bpu_compact`: the function, clocks and budgets of
`callander_bpu_eco2` (the frozen RTL with `eco/ring_status.patch`, held to the locked testbench with
`eco/bench.patch`), implemented again from synthesis on in its own build folder (`build/compact`,
`design_compact.json`, `make compact-X`) in a die of 163.998 x 109.350 um, 14.1% smaller than the other
800 MHz revisions'. Each core holds one unit and a die 96 cores, so the part saves 2,952 um2 a core and
0.283 mm2 a die. The floorplan script finds the outline: it stacks the rows from the macro heights up and
takes the first row count at which every rule of the arrangement holds; the gap over the checkpoint binds
(9.1 um at 388 rows against the 9.5 um that its nets need). The channels are sized from what release 1.1's
base placed in them and the hold buffers that it put at their write inputs, there is no ECO reserve and no
spare cell, and every pin keeps the ECO revision's edge and its order along the edge. How a core places it
is in `doc/integration.rst`, its floorplan and derivation in `doc/specification.rst`.

The parts handed over are the base revision, for the core's top-level timing, the two ECO 2 revisions and
the compact derivative. All six configurations are built by `make signoff` and handed over in
`build/handoff/` (`base`, `eco`, `900`, `eco2`, `eco2-900`, `compact`), each with its routed database,
DEF, GDS, LEF abstract, timing models at SS, TT and FF with their reference arrivals, routed netlist, SPEF,
the constraints of both modes and a manifest.

Status, from the release run release-1.4 on commit 43495bd (a clean clone with an empty build folder):

- `callander_bpu_compact` gives SIGNOFF PASS with the release bars (30 passed, nothing pending, record
  18 of 18, faults 2 of 2), die 17,933.2 um2 against the goal of at most 18,000, and so do
  `callander_bpu_eco2` (31 passed), `callander_bpu_900_eco2` (31 passed) and the base revision
  (30 passed, faults 11 of 11). The record runs of `make signoff RECORD=1` gave SIGNOFF PASS for the base, the ECO
  revision and both ECO 2 revisions with their rows of `runs/signoff.csv` unchanged, so those revisions
  give their released figures. Two record runs, the compact derivative's and the grade's, were killed
  by the kernel when a CI trial beside three sign-off runs took the memory; each was started again by its
  own make target in the same clone: the compact derivative's passed with its rows unchanged, and the
  grade's, at its third start, gave SIGNOFF OPEN with exactly its listed misses of release 1.2 and its
  rows unchanged (it hands nothing over).
- The floorplan and scan rules, scan shift through the 9 chains (0 mismatches), the four-state reset
  check and the SLVT share passed on all six final netlists, `make check-abstracts` passed (the compact
  abstract's 309 signal pins on the ECO revision's edges and in its order), `make check-views` read all
  six revisions' timing models back within 0.9 ps of flat timing at SS, TT and FF, and
  `tests/check_faults.sh` caught 19 of 19 faults of the project's own checks.
- Every hand-off file of the base, ECO, grade and ECO 2 revisions equals release 1.3's manifests, and the
  compact derivative's equal the working build's (run record compact-01), GDS included.
- The compact part is the first routed trial's arrangement with two changes that the trials' reports
  showed the need for: a placement density that lets the next-block loop's logic cluster in rows that are
  55% full (the placed loop had missed by 84 ps), and the checkpoint's own grid over the side lookup's
  register files, one of which stood between two M7 straps and had the worst drop (1.37%, now 0.43%)
  (run records compact-place-01, compact-route-01, compact-closure).

![Congestion of the compact derivative's first global route, 0 to 120% of each gcell's adjusted
capacity, with the select region in magenta](runs/compact-closure-congestion.png)

What stays open:

- The release's record pass was one `make signoff RECORD=1` only in part (two runs killed and run again,
  above), and the release bars came in separate `signoff run --release` runs, since the command takes
  `--release` and `--record` only in separate runs (run record release-1.4).
- Sign-off's power and drop analysis needs routed parasitics, so the drop at the first placement could not
  be taken as planned; it was measured at the first routed trial, whose grid and macros were the same
  (run record compact-place-01).
- The congestion map's own capacity model read 3 to 11% more room than the router's, and counted 11 edges
  over capacity at the compact part's first global route where the router counts 23 (run record
  compact-closure); since release 1.4 the map takes the router's own capacity (above). Detailed routing
  left no violation.
- In the final placement the loop missed by 79.8 ps before the clock tree (the grid's straps moved the
  placement), and repair after the tree closed it; the compact part signs off 6.6 ps below the ECO 2
  revision at SS (+24.1 ps, `pred_ready` to a direction table's held row). One channel, at the east end of
  the north row, holds 84 hold buffers where it was sized for 34, and is 16% full.
- The own measure of the port registers' arrivals (`make tree-report`) takes the mean of the early and
  late arrival, and gives 11.3 ps from the mean where the sign-off command's port skew is 13.8 ps.
- The testbench gaps of release 1.3 stay: counters 4 and 5 after a second sweep with updates in flight
  are stated but not reached, and no directed case sends a flush request in the eight-cycle window after
  a ring reset.
- The standing estimates: typical-only register-file views (timing through them, power and drop), LVS
  with the register files as black boxes, stock-class DRC markers not judged (40,340 in the compact part),
  no dynamic drop, and the two surviving mutants argued equivalent in release 1.0, not proved. The 1.2
  grade keeps its listed misses in `signoff/pending`; its ECO 2 revision replaces it.

### Release 1.3

Release 1.3 handed over the two ECO 2 revisions, `callander_bpu_eco2` at 800 MHz and
`callander_bpu_900_eco2` at 900 MHz, the parts to build a core with, and the base revision, which stays
as released for top-level timing. ECO 2 corrects the ring node's `STATUS[0]` after a ring reset, which in
every earlier revision can read 0 while a requested flush sweep still runs (an erratum, given with its
workaround in `doc/interface.rst` and `doc/integration.rst`). It is made as the update-bus ECO was: the
frozen RTL and testbench stay, `eco/ring_status.patch` (three gates' worth of logic in `rtl/bpu_ring.sv`)
and `eco/bench.patch` are applied by make to copies, and `eco/eco2.tcl` edits the routed databases of the
ECO revision and of the 900 MHz grade by query. The ECO revision and the grade stay buildable as the
starts. The interface document now states the flush window (a request whose header arrives in the last
four `ring_clk` cycles of a running sweep may be served by one second sweep) and `STATUS[0]` after a ring
reset. The patched testbench runs the clock exactly at 1.111 ns, which the locked testbench could not, so
the 900 MHz part is signed off.

All five revisions are handed over in `build/handoff/` (`base`, `eco`, `900`, `eco2`, `eco2-900`), each
with its routed database, DEF, GDS, LEF abstract, timing models at SS, TT and FF with their reference
arrivals, routed netlist, SPEF, the constraints of both modes and a manifest, and the ECOs with their
comparison against their start.

Status, from the release run release-1.3 on commit 2d6c6ea (a clean clone with an empty build folder; the
base's `--release` run repeated at 51e183b):

- `callander_bpu_eco2` and `callander_bpu_900_eco2` give SIGNOFF PASS with the release bars (31 passed,
  nothing pending, record 18 of 18), and so do the ECO revision (31 passed) and the base revision (30
  passed, after a fault's list of needed files was completed at 51e183b and its run repeated). Every
  figure of the ECO 2 revisions equals that of run record eco2-01, and the base and ECO revisions gave
  release 1.1's figures (their rows of `runs/signoff.csv` unchanged).
- The ECO 2 revisions' own checks (floorplan and scan rules, scan shift, four-state reset, SLVT,
  equivalence), `make check-abstracts`, `make check-views` and 15 of 15 own faults passed in the same
  clone.
- ECO 2 adds three gates to each start (OR2, XOR2, OR2, all RVT) and rewires two pins; no cell moved or
  resized, the clock buffers and gates are unchanged (494 and 481), every pin and the outline are where
  the start has them, and 5 standard cells are touched of the 1,315 and 1,305 allowed (0.02% against
  4%). The equivalence tool proves both routed netlists equal to the patched RTL.
- On the patched RTL every run of the patched testbench passes at 1.25 and 1.111 ns, with coverage
  (566 of 566 lines, 291 of 292 branches), mutants (28 of 30, 20 of 20 in control logic) and gate-level
  runs on both ECO 2 configurations. On the frozen RTL the new status cases of `ring_reset` fail at both
  periods (14 errors each, run record ring-01), and the RTL patch taken back is a planted fault of both
  configurations, caught by that run.
- Timing of the parts: setup +30.7 ps and hold +10.3 ps (FF) at 800 MHz, as in the ECO revision; setup
  +13.3 ps and hold +6.4 ps (FF) at 900 MHz, 1.4 and 0.8 ps below the grade because the register that
  the input budgets count from changed (run record eco2-01).
- Every hand-off file of the five revisions repeats from build to build, the GDS included, which is now
  written with empty time stamps; the base and ECO revisions' files equal release 1.1's and the grade's
  release 1.2's, but for the GDS stamps.

![The three gates that ECO 2 adds (red) in the routed 800 MHz layout, round the ring node](runs/eco2-01.png)

What stays open:

- The release run did not run `make signoff RECORD=1` before its `--release` runs: its five full
  sign-off runs and the four `--release` runs did not fit together in the time left after the ECO. The
  `--release` runs therefore compared their figures with the rows committed in `runs/signoff.csv`,
  release 1.1's for the base and ECO revisions and those of run record eco2-01 (full sign-off runs of the
  same layouts, with `--record`, in the working build folder) for the two ECO 2 revisions, and the grade of
  release 1.2 was built as a start but not signed off again.
- The testbench holds updates back while the outcome of a flush request near the end of a sweep is open,
  so the ranges that the interface document gives for counters 4 and 5 after a second sweep with updates
  in flight are stated but not reached, and no directed case sends a request in the eight-cycle window
  that follows a ring reset (run record ring-01).
- The standing estimates of release 1.2 below (typical-only register-file views, black-box LVS, stock DRC
  classes unjudged, no dynamic drop, the two surviving mutants argued equivalent) hold for ECO 2 too. The
  900 MHz grade of release 1.2 keeps its listed misses in `signoff/pending`; its ECO 2 revision replaces it.

### Release 1.2

As released. Release 1.3 has since stated the flush window in the interface document and writes each
GDS with empty time stamps, so two of the open points below are settled there.

Release 1.2 adds a third configuration, the 900 MHz speed grade `callander_bpu_900`: the frozen RTL
(`RAS_DEPTH` 48) built again by the whole flow at 1.111 ns, from synthesis on, in its own build folder
(`build/grade_900`, `design_900.json`), in the outline and with every signal and supply pin of release
1.1's ECO revision, so that a core's floorplan takes its abstract in the ECO revision's slot unchanged.
The base and ECO revisions at 800 MHz are those of release 1.1 and rebuild as released: every hand-off
file equals release 1.1's, the GDS in all but the dates that its writer stamps in its headers.
All three are handed over in `build/handoff/base`, `build/handoff/eco` and `build/handoff/900`, each with
its routed database, DEF, GDS, LEF abstract, timing models at SS, TT and FF with their reference
arrivals, routed netlist, SPEF, constraints of both modes and manifest. How a core reads the grade, and
what differs from the ECO revision, is in `doc/integration.rst`.

Status, from the release run release-1.2 on commit 4fff97b:

- The base and ECO revisions give SIGNOFF PASS with nothing pending, with the release bars, and their
  figures are those of release 1.1 (`runs/signoff.csv` unchanged in their rows).
- **The speed grade is not signed off.** Its layout, timing at every corner and mode, clocks, crossings,
  equivalence, power, static drop, DRC, LVS, goals, fault, record and the project's own checks pass,
  and `make check-views` and `make check-abstracts` pass on its views. Its verdict is SIGNOFF OPEN, and
  SIGNOFF FAIL with the release bars, which allow nothing open: one run of the locked testbench, the ring
  run, fails at 1.111 ns, and its `bench`, `coverage`, `mutants` and `gatesim` items stand in
  `signoff/pending`; nothing else fails. The cause lies in the testbench: its 1 ps time
  precision runs its clock at 1.112 ns while its model counts at 1.111 ns, and a copy at 1 fs precision
  passes the run at 1.111 and at 1.112 ns (run record grade-01). The locked testbench can't be changed
  here, so this limit misstates the specification's period for the grade, and the items stay open.
- The grade met every group of paths that the plan named in its first routed trial, without a change to
  the RTL, the floorplan or the clock tree: the flow's repairs moved the critical paths' cells to the
  faster threshold voltages, 8.5% SLVT in all (run record grade-01).

![Routed speed grade: the macros where the 800 MHz revisions have them, the update pins on the east edge
near the south-east corner](runs/grade-01.png)

What changed from release 1.1:

- The constraints are one shared body (`constraints/block.sdc` and the files by clock and interface),
  with a small top file per configuration that gives the period and budgets. The grade keeps fetch at
  65% of its period (722.15 ps); redirect (685 ps) and update (625 ps) are absolute times and stay. The
  bound between the two clocks is set per mode: one functional period in `func`, 1.25 ns in `shift`,
  where `scan_en`, given against `ring_clk`, reaches the `clk` scan flip-flops.
- `flow/grade.mk` runs the base's stages for the grade (`make grade-X` makes X for it), and
  `flow/floorplan_900.toml` gives its outline and every pin from a table of release 1.1's ECO abstract.
- `make check-abstracts` holds the grade's outline and all 311 pins, the supply pins included, to the
  ECO revision's abstract, and the revisions' signal pins to release 1.0's, which are now kept as
  generated tables of outline and pin rectangles with the abstracts' SHA-256 sums from release 1.0's
  manifests (`checks/release-1.0`, rebuilt by `make previous-abstracts`).
- `pred_valid`'s output setup of release 1.1 is traced (run record timing-02): the repair after global
  routing started from 3.7 ps because the heavier loads of the nets that the repair after the clock tree
  had built slowed their drivers by 79 ps, and it then moved 1,254 cells to a slower threshold voltage,
  `pred_valid`'s four among them; with release 1.0's masters on the same wires the path would have
  +148.1 ps. In the grade the output has +121.7 ps.

What stays open or rests on estimates:

- The speed grade's ring run of the locked testbench, above, and so its sign-off.
- A flush request whose header arrives in the last 6 to 27 ns of a running sweep reaches the core after
  the sweep has ended and starts a second sweep, in all three configurations; the interface document
  says that it starts none (run record grade-01). The RTL is frozen for this release.
- The register files have typical-only timing views, so every timing figure through them, the power
  and the static drop are estimates (a 10% derate stands in for their corners).
- LVS treats the register files as black boxes on their LEF pins, and ASAP7 has no device-level deck.
  DRC markers of the rule classes that stock blocks also break are not judged, as the sign-off command
  allows for ASAP7: 47,928 in the base revision, 46,924 in the grade, most of them V7.M8.AUX.2 at the
  M7 to M8 via arrays under the supply pins.
- Hold at FF is +10.3 ps in the 800 MHz revisions and +7.3 ps in the grade, held by a 10 ps repair
  margin; the grade's worst is `pred_ready` to a direction table's read address.
- The drop was measured at the workload's activity only; dynamic drop is not analysed.
- Each build's GDS carries the time of writing in its headers, so its SHA-256 sum differs from build to
  build although its content does not (`runs/release-1.2/gds_dates.py` compares GDS without the dates).
- Two mutants survive the testbench at 800 MHz (a flush write bit of an invalid tagged entry, and the
  return-stack pointer's reset value), each argued equivalent at the ports in run record release-1.0
  and not proved so by a tool, and one branch in `rtl/bpu_update.sv` (line 434) is not covered, argued
  unreachable in the same record. At 900 MHz coverage and mutants are not measured (above).

### Release 1.1

Release 1.1 (run record release-1.1, commit c01c52b) rebuilt both 800 MHz revisions on a new power grid,
with which the block takes at most 1.5% of the supply in static drop on each rail: 1.04% (7.26 mV) on VDD
and 1.10% (7.68 mV) on VSS, where release 1.0 took 2.87% and 2.44% (run record grid-01). Its supply pins
stand every 5.4 um on M8 (21 on VDD, 22 on VSS), and the checkpoint register files have a grid of their
own. The RTL, outline, macros and every signal pin are those of release 1.0. It also timed `scan_en` in
the shift mode as an input on its 500 ps budget, read back the TT timing models, and traced the fall of
`pred_valid`'s output setup between signoff-05 and signoff-06 (run record timing-01). The base revision
serves the core's top-level timing; the ECO revision, built by a script on the base's routed database
(`make eco`), moves the update bus to the east edge in the same bit order and takes the tighter budgets
(redirect 685 ps, update 625 ps).

## Targets and results

### Low-power revision, 800 MHz

The revision was built again with the training and snapshot fixes. The power total, timing, drop, cell, scan
and SLVT rows give the record run of run record fixes-01 (tree of commit 59e749e), the column against
`callander_bpu_compact` that part's run of the same record; the power split and the clock balance
rows are release 1.5's (run record low-power-01), which the new layout was not measured for
again. The targets are the compact part's locked limits with a power goal of at most 115 mW.

| Target | Measured | Against `callander_bpu_compact` |
|---|---|---|
| Power on the workload at most 115 mW | 99.0 mW (release 1.5: 49.5 mW in the 23 clock pins that run every cycle, 1.3 mW in the 21 gated ones, 38.8 mW stated register-file power, 2.8 mW their leakage, 6.2 mW the cells) | 143.1 mW (94.7 mW in 44 clock pins) |
| The compact part's outline and every pin | 163.998 x 109.350 um, all 311 pins equal the compact abstract (`make check-abstracts`) | the same |
| Core clock 800 MHz, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | +4.9 ps (`pred_ready` to `select.block_q[84]`); +113.1 ps at TT, +170.8 ps at FF | +29.4, +123.6, +174.3 ps |
| Hold at SS and FF, 8 ps uncertainty | +31.3 ps at SS, +10.4 ps at FF (+19.8 ps at TT) | +25.4, +9.6 ps |
| A register file's two clock pins within 8 ps at SS, TT and FF (specification) | within 2.7, 2.3 and 1.6 ps; write registers' mean clock 15.2 ps before to 15.9 ps after `wclk` at SS (`make tree-report`) | 0.6 ps (one net); 8.1 before to 25.8 after |
| Insertion delay at most 350 ps | 268.0 ps (sign-off's clock latency at SS) | 235.0 ps |
| Budgets: fetch 810 ps, redirect 685 ps, update 625 ps, ring 4 ns | met in both modes at every corner; port-register skew 15.2 ps | 13.8 ps |
| Full scan in 9 chains, four-state reset | 9 chains, 6,221 flops, 0 mismatches; reset passed | the same |
| SLVT at most 28% | 1.5% of the final netlist (2.2% synthesized) | 2.1% |
| Static drop, the block's 1.5% per rail | 0.99% (6.95 mV), worst rail | 1.09% |
| One block per cycle, redirect within 7 cycles, the ECO 2 testbench | 1.0 blocks per cycle, 3 cycles; 12 of 12 runs; 572/572 lines, 294/295 branches; 27 of 30 and 20 of 20 mutants | 28 of 30 and 20 of 20 |
| Cells | 27,083 synthesized, 32,748 placed; wire 313,803 um | 26,785, 32,050; 311,171 um |

### Compact derivative, 800 MHz

The derivative was built again with the training and snapshot fixes. The timing, drop, cell, scan, SLVT and
testbench rows give the record run of run record fixes-01 (tree of commit 9bad66b), the column against
`callander_bpu_eco2` that revision's run of the same record; the port-register skew and the views rows are
release 1.4's (run record compact-01), which the new layout was not measured for again. The targets are the ECO revision's, in the locked limits that the configuration includes, with
the outline goal of at most 18,000 um2.

| Target | Measured | Against `callander_bpu_eco2` |
|---|---|---|
| Smallest 3:2 outline at which the floorplan rules hold, found by the script; die at most 18,000 um2 | 163.998 x 109.350 um, 17,933.2 um2, 389 rows; the gap over the checkpoint binds | 20,885.6 um2: 2,952 um2 (14.1%) less a core, 0.283 mm2 a die of 96 cores |
| Utilization counted as in the specification | 60.91% at the floorplan, 62.3% placed | 52.04%, 54.9% |
| Core clock 800 MHz, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | +29.4 ps; +123.6 ps at TT, +174.3 ps at FF | +30.6, +126.5, +175.8 ps |
| Hold at SS and FF, 8 ps uncertainty | +25.4 ps at SS, +9.6 ps at FF (+17.3 ps at TT) | +26.1, +10.3 ps |
| Budgets: fetch 810 ps in and out, redirect 685 ps, update 625 ps, ring 4 ns | met in both modes at every corner; port-register skew 13.8 ps | 24.6 ps |
| Insertion delay at most 350 ps | 235.0 ps (sign-off's clock latency at SS) | 269.9 ps |
| Pins: the ECO revision's edges and order; supply pins on M8 | all 309 signal pins on the ECO's edges in its order along each edge (`make check-abstracts`); 19 VDD and 20 VSS straps every 5.4 um | the ECO's places |
| Full scan in 9 chains, four-state reset | 9 chains, 6,221 flops, 0 mismatches in the shift simulation; reset passed | the same |
| SLVT at most 28% | 2.1% of the final netlist (2.1% synthesized) | 2.7% |
| Static drop, the block's 1.5% per rail | 1.09% (7.63 mV), worst rail, at 143.1 mW | 1.10% (7.68 mV), 143.2 mW |
| Signals on M1 to M7 | M2 to M7 used | the same |
| One block per cycle, redirect within 7 cycles, the ECO 2 testbench | 1.0 blocks per cycle, 3 cycles; 12 of 12 runs, 572/572 lines, 294/295 branches, 28/30 and 20/20 mutants | the same |
| Cells | 26,785 synthesized, 32,050 placed; wire 311,171 um | 26,843, 33,452; 336,929 um |
| Hand-off views true to the layout | timing models within 0.9 ps of flat timing at SS, TT and FF | 0.9 ps |

### ECO 2, 800 and 900 MHz

Figures of the record runs of run record fixes-01 (tree of commit 59e749e), with ECO 2's ring status fix and
its training and snapshot fixes; the ring status fix alone gave those of run record eco2-01. ECO 2's
targets are those of the first ECO, against its start; every other target is its start's, in the
locked limits that its configuration includes.

| Target | `callander_bpu_eco2` (800 MHz) | `callander_bpu_900_eco2` (900 MHz) |
|---|---|---|
| `STATUS[0]` reads 1 while a requested sweep runs, also after a ring reset (design review F1, F2); the training and snapshot fixes | all 12 runs of the patched testbench pass; its F1 and F2 cases fail on the frozen RTL, its sweep and removal cases and the snapshot assertion on the RTL without the fixes | the same at 1.111 ns |
| No clock buffer or gate added, removed, resized or moved | 494, unchanged | 481, unchanged |
| New flip-flops on an existing leaf and chain | 4 (the stale count and its flag) on `clknet_leaf_73_clk`, in chain 2 after `update.count_q[0]` | 4 on `clknet_leaf_44_clk`, in the same place of the chain |
| Macros, outline, every signal and supply pin in place | all 311 pins and the outline equal the start's (`make check-abstracts`, comparison) | the same |
| At most 4% of standard cells added or moved | 578 added, 0 moved, 0 resized, 336 rewired: 914 of 1,315 (2.78%) | 576, 0, 0, 321: 897 of 1,305 (2.75%) |
| Final netlist equal to the patched RTL | proved (equivalence tool; sign-off equiv and rtl) | proved |
| Setup at SS with 5% OCV, hold at SS and FF | +30.6 ps; +26.1 and +10.3 ps | +14.5 ps; +28.8 and +6.4 ps |
| Port budgets of the start | redirect 685 ps, update 625 ps, fetch 810 ps: met | fetch 722.15 ps, redirect 685, update 625: met |
| SLVT at most 28% | 2.7% of the final netlist | 8.4% |
| Static drop, the block's 1.5% per rail | 1.10% (7.68 mV), worst rail | 1.23% (8.62 mV) |
| Scan shift through every chain, four-state reset | 9 chains, 6,221 flops, 0 mismatches; reset passed | the same |
| Coverage and mutants on the patched copy | 572/572 lines, 294/295 branches; 28/30 and 20/20 mutants | the same |

### Speed grade, 900 MHz

Figures are from the release run release-1.2 on commit 4fff97b, which rebuilt the layout of the trial
grade-01 with the same DEF, netlist and SPEF. The grade's targets are the specification's at 1.111 ns,
in its locked limits and its own configuration.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 900 MHz (1.111 ns), setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | WNS +14.7 ps (`pred_ready` to `btb.held_row_q[1]`), +15.3 ps to a target buffer read address, +17.0 ps to a direction table's; +96.4 ps at TT, +138.3 ps at FF | release-1.2 |
| Hold at SS and FF, 8 ps uncertainty | +28.8 ps at SS, +7.3 ps at FF (+17.8 ps at TT) | release-1.2 |
| Insertion delay at most 350 ps (goal) | 251 ps mean clock arrival at SS | release-1.2 |
| Port budgets: fetch 65% of the period (722.15 ps), redirect 685 ps, update 625 ps, ring 4 ns | met in both modes at every corner; output setup +105.8 ps, `pred_valid` +121.7 ps; port-register skew 7.9 ps (at most 55.6 ps) | release-1.2 |
| Crossing bound per mode; `scan_en` in shift mode under the shift mode's bound | shift-mode setup +242.2 ps at SS (`scan_en` to a scan select, 1.25 ns bound); functional bound 1.111 ns | release-1.2 |
| Outline, signal and supply pins of the ECO revision; die 20,885 to 20,886 um2 | die 177.012 x 117.990 um (20,885.6 um2); all 311 pins equal the ECO's abstract (`make check-abstracts`) | release-1.2 |
| Utilization held to the floorplan check's band (52 +- 1%) | 52.15% at the floorplan, 54.91% routed | release-1.2 |
| Planned size: the locked limits' `cells` is 54,000 | 26,923 synthesized (26,912 as the size check counts them); 32,637 placed with the clock tree and 1,469 hold buffers | release-1.2 |
| SLVT at most 28% of cells | 8.5% of the final netlist, 3.9% of the synthesized one | release-1.2 |
| Static IR drop: the block's 1.5% per rail, with the macros' power scaled to 900 MHz (2.25, 1.35, 0.9 mW) | 1.16% (8.12 mV) on VDD, 1.23% (8.62 mV) on VSS, at 160.7 mW on the workload | release-1.2 |
| Signals on M1 to M7 | M2 to M7 used, none above M7 | release-1.2 |
| One block per cycle, redirect within 7 cycles, from the same locked testbench | 1.0 blocks per cycle, 3 cycles; 11 of the 12 runs pass, the ring run fails for a cause in the testbench (pending) | release-1.2, grade-01 |
| Coverage, mutants, gate-level runs | not measured: each needs the ring run to pass (pending) | release-1.2 |
| Scan shift and four-state reset on the final netlist | 9 chains, 6,217 scan flops, 0 mismatches; reset check passed | release-1.2 |
| Hand-off views true to the layout | timing models within 1.1 ps of flat timing at SS, TT and FF for every port | release-1.2 |

### Base and ECO revisions, 800 MHz

Figures are from the release run release-1.1 (both revisions) on commit c01c52b unless a row names another
run; the release run release-1.2 gave the same figures. RTL freeze is declared at commit 60b77df.
Synthesis gives 26,871 standard cells (6,217 registers) of 4,088 um2 and 5,550 um2 of macros, and at 52%
starting utilization the core is 172.692 x 113.670 um and the die 177.012 x 117.990 um.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | WNS +30.1 ps (`pred_ready` to a target buffer register file's read address) | release-1.1 |
| Hold at SS and FF, 8 ps uncertainty | +26.0 ps at SS, +10.3 ps at FF (+20.5 ps at TT) | release-1.1 |
| Insertion delay at most 350 ps | 269 ps mean clock arrival at SS | release-1.1 |
| Port budgets: fetch 810 ps, redirect 560 ps, update 500 ps, ring 4 ns | met in both modes at every corner; port-register skew 24.6 ps | release-1.1 |
| `scan_en` on its 500 ps budget in shift mode | setup +143.5 ps at SS; hold +42.8 ps at SS and +20.8 ps at FF (`make scan-enable-report`) | release-1.1 |
| ECO: update on the east edge, redirect 685 ps, update 625 ps, frozen tree, at most 4% of instances | update setup +341.9 ps, redirect +273.3 ps at SS, hold met at every corner; tree unchanged (494 clock buffers and gates); 109 cells moved, 1 resized, none added (0.33%) | release-1.1 |
| Outline 3:2, long side north, 52% starting utilization; outline goal 20,886 um2 | die 177.012 x 117.990 um (20,886 um2), 52.04% at the floorplan, 54.88% routed | release-1.1 |
| Planned size: the specified function at `RAS_DEPTH` 48; the locked limits' `cells` is 54,000, twice it | 26,871 synthesized (26,860 as the size check counts them); 32,874 placed with the clock tree and 1,693 hold buffers | release-1.1 |
| SLVT at most 28% of cells | 2.8% of the final netlist | release-1.1 |
| Static IR drop: 3% per rail from the bumps to the cells, of which the block takes at most 1.5%, with the macros' power | 1.04% (7.26 mV) on VDD, 1.10% (7.68 mV) on VSS, at 143.2 mW on the workload | release-1.1 |
| Signals on M1 to M7 | M2 to M7 used, none above M7 | release-1.1 |
| One block per cycle | 1.0 blocks per cycle in the workload run | release-1.1 |
| Redirect reaches fetch in at most 7 cycles | 3 cycles | release-1.1 |
| Functional and scan-shift modes, full scan, clock gating | both modes timed; 9 chains, 6,217 scan flops, shift simulation with 0 mismatches | release-1.1 |
| Testbench, coverage and mutants | 12 runs pass; 566 of 566 lines, 291 of 292 branches; 28 of 30 mutants, 20 of 20 in control logic | release-1.1 |
| Hand-off views true to the layout | timing models within 0.8 ps of flat timing at SS, TT and FF for every port; abstracts equal to the routed pins, their signal pins equal to release 1.0's | release-1.1 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the base
configuration, synthesis, the layout flow through placement, the placed-design checks, the equivalence
proof of the placed netlist against the RTL, the sign-off command's early checks on the placed DEF, the
floorplan and scan check, and the project's own scan, reset and SLVT checks; then, for the speed grade,
synthesis at 1.111 ns, placement, the placed-design checks, the sign-off command's early checks on the
grade's placed DEF (`make grade-early`), and the floorplan and scan check; beside those, the same
steps for the compact derivative (`make compact-synth`, `compact-place`, `compact-check-place`,
`compact-early`, `compact-check-floorplan`) and for the low-power revision (`make low-power-synth`,
`low-power-place`, `low-power-check-place`, `low-power-early`, `low-power-check-floorplan`); and the
sign-off command's design and bench checks on
`callander_bpu_eco2`, the patched RTL and testbench that `make eco2-source` writes, which run beside the
base's flow. The speed grade's, the compact derivative's and the low-power revision's steps run side by
side. A trial of `.ci/run` from a clean clone of commit 7a37a96 (the training and snapshot fixes), with an
empty HOME, on an idle machine, passed in 940 s, and one of commit 9ae46d7 beside sign-off runs in 947 s. One of commit f4cff40 (release 1.5), with an empty
HOME, on an idle machine, passed in 1,043 s, and one of commit 9bab071 in 920 s; with the ECO 2 testbench after the base's flow it took 1,263 s at 25f1f85 (1,409 s at
377b8e2 beside a sign-off run). A trial
from a clean clone of commit cfe5d9a on an idle machine passed in 1,018 s before the low-power steps; it
took 1,116 s at release 1.3 (commit 333a482), 828 s before the ECO 2 step and 597 s before the grade's
steps.

Other targets:
`make lint`, `make bench`, `make synth`, `make floorplan`, `make place`, `make equivalence`,
`make early`, `make check-floorplan`, `make checks`, `make cts`, `make route`, `make final`,
`make views`, `make handoff` (the hand-off folders of all seven configurations), `make check-views` and
`make check-abstracts` (the read-back of the timing models and abstracts against the routed layouts, of
the revisions' signal pins against release 1.0's tables in `checks/release-1.0`, and of the grade's
outline and every pin against the ECO revision's abstract, and of the compact derivative's signal pins
against the ECO revision's edges and order, and of the low-power revision's outline and every pin
against the compact derivative's abstract; `make previous-abstracts` rebuilds the tables of releases
1.0, 1.1 and 1.4 from their commits), `make low-power-duty` (the register files' enable duty on the
workload),
`make tree-report`, `make hold-report`, `make scan-enable-report`, `make group-report` and
`make drop-report` (the clock trees with every register file's two clock pins and its write registers'
clock at SS, TT and FF, held to the specification's 8 ps, the hold buffers by the endpoints that they serve, the endpoints of
`scan_en` in shift mode with their slack, the worst path of each group of paths, and the static drop of
the last sign-off run by place, register file and supply pin, with its map), `make congestion-map` (the
first global route of the clocked design by gcell and layer on the router's own adjusted capacity, with
its map), `make signoff` (builds the seven configurations and the hand-off, then runs the full sign-off of
each, the own checks on their final netlists and the read-back, outside CI; `RECORD=1` renews
`runs/signoff.csv`, and `RELEASE=1` gives the base, the two ECO 2 revisions, the compact derivative and
the low-power revision the release bars; the sign-off command takes the two in separate runs), for the ECO revision
`make eco`, `make eco-except` (rewrites the frozen check's exceptions from the comparison after the base
changes) and `make eco-signoff`, for the speed grade `make grade-layout`, `make grade-signoff` and
`make grade-X`, which makes the base's target X for the grade in `build/grade_900`, and for ECO 2
`make eco2` (both revisions' layouts and the patched RTL's synthesis), `make eco2-source` (the patched
copies in `build/eco2/source`), and for each revision R of `eco2` and `eco2_900` `make R-compare`,
`R-except`, `R-equivalence`, `R-checks`, `R-check-floorplan`, `R-picture` and `R-signoff`, for the
compact derivative `make compact` (its layout and views), `make compact-signoff`, `make compact-X`, which
makes the base's target X for it in `build/compact`, and `make compact-channels` (the table of release
1.1's channel contents that sizes its channels);
`make signoff SIGNOFF_JOBS=2` runs two configurations' sign-off at a time.
`tests/check_faults.sh` plants each fault of the project's own checks in a copy and shows the check
failing on it.

`build/` holds every result and is rebuilt by make from committed files; a stage is redone when the
content of its inputs changes.

## Tools

The project needs the installed sign-off command, `signoff`, whose verdict is the only sign-off: the
design is signed off when a full run gives SIGNOFF PASS and the project's own checks pass. It also needs
the ASAP7 platform of the OpenROAD flow scripts (`FLOW_HOME`), OpenROAD, Verilator and Python 3.
Synthesis, placement and routing, simulation and the equivalence check use the tools that `tools/`
names; `tools/README.rst` gives their versions and the step that each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register files' simulation models |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | SDC by clock and interface, modes `func` and `shift`, with one top file per configuration that gives its period and budgets |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, final and hand-off scripts, the floorplan check, the tree, hold, group, drop and congestion reports, the speed grade's stages and pin table, and the compact derivative's stages, targets and channel table |
| `eco/` | the ECO revision: its script on the base's routed database, the comparison with the base, its pin targets; ECO 2: the RTL and testbench patches, its script on the routed databases of the ECO revision and the grade, its make rules and picture |
| `checks/` | the project's own scan shift, four-state reset and SLVT share checks, the read-back of the hand-off views and abstracts, the count of the register files' enable duty, and the abstracts of releases 1.0, 1.1 and 1.4 as generated tables |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the base, the ECO revision, the speed grade, the two ECO 2 revisions, the compact derivative and the low-power revision, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records, with the probe and trace scripts of run records grade-01, timing-02 and ring-01 and the fault runs of run record history-opening |
| `tests/` | test inputs that the project writes (`tests/cases/`), the faults planted for its own checks among them, and the script that runs those faults; no test input is taken from elsewhere, so there is no `tests/fixtures/` |
