release-1.3: ECO 2 at 800 and 900 MHz from a clean checkout
===========================================================

Release 1.3 hands over the two ECO 2 revisions, ``callander_bpu_eco2`` at 800 MHz and
``callander_bpu_900_eco2`` at 900 MHz, with the base revision for the core's top-level timing. The
release run built everything from a clean clone of commit 2d6c6ea with an empty build
folder, at 4 threads: ``make eco grade eco2 eco2-source handoff`` (the base, the ECO revision, the
grade, both ECO 2 revisions and the patched RTL's synthesis, then the five hand-off folders; 927 s),
``signoff run --release`` on ``callander_bpu_eco2``, ``callander_bpu_900_eco2``, ``callander_bpu`` and
``callander_bpu_eco``, each into its own folder, two at a time, then the ECO 2 revisions' own checks,
``make check-abstracts``, ``make check-views`` and ``tests/check_faults.sh``.

What the run left out: ``make signoff RECORD=1``, whose five full sign-off runs would have come before
the four ``--release`` runs. Nine full runs at 35 to 50 minutes, two at a time, did not fit in the
time left after ECO 2 was built, so each ``--release`` run compared its figures with the rows committed
in ``runs/signoff.csv``: release 1.1's for the base and ECO revisions, and those of run record eco2-01
(full sign-off runs of the same layouts with ``--record``, in the working build folder) for the two ECO
2 revisions. The grade of release 1.2 was built as the start of its ECO 2 but not signed off again; it
keeps its listed misses in ``signoff/pending``.

Verdicts
--------

::

   SIGNOFF PASS callander_bpu_eco2: 31 passed; not applicable: antenna, rebuilt, levels        (2,495 s)
   SIGNOFF PASS callander_bpu_900_eco2: 31 passed; not applicable: antenna, rebuilt, levels    (2,385 s)
   SIGNOFF PASS callander_bpu_eco: 31 passed; not applicable: antenna, rebuilt, levels         (1,889 s)
   SIGNOFF FAIL callander_bpu (not signed off): 29 passed; failed: faults; not applicable:
     frozen, antenna, rebuilt, levels                                                          (2,510 s)
   SIGNOFF PASS callander_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
     (repeated at 51e183b, 1,838 s; faults 11 of 11)

Each record check passed 18 of 18 items against ``runs/signoff.csv``: the ECO 2 revisions against the
rows of eco2-01, whose figures they gave exactly, and the base and ECO revisions against release 1.1's
rows, unchanged. The frozen checks of the two ECO 2 revisions found no change beyond their listed
registers, and each of their two faults was caught.

The base's first run failed its fault check on a fault of the project's own, not of the design:
"abstract_pin_moved: the command fails without the fault", because ``make check-abstracts`` now reads the
ECO 2 revisions' abstracts and DEFs, which the fault's list of needed files left out, so the clean copy
(over 3 GB, copied without large built files that no fault names) lacked them. Commit 51e183b adds them
to that fault's list and to the grade's like fault; the base's ``--release`` run was then repeated in the
same clone, pulled to 51e183b, with the same build folder.

The ECO 2 revisions' own checks passed in the release clone: floorplan and scan rules, scan shift
through the 9 chains with 0 mismatches, the four-state reset check on the patched RTL and the final
netlist, SLVT at 1.9% and 2.8% (800 MHz, synthesized and final) and 4.5% and 8.5% (900 MHz), and the
equivalence tool's proof of each final netlist against the patched RTL. ``make check-abstracts`` passed
(ABSTRACTS PASS, each ECO 2 abstract equal to its start's in the outline and all 311 pins), and ``make
check-views`` read the timing models of all five revisions back at SS, TT and FF within 0.9 ps of flat
timing on every port (1.1 ps on the fetch input through a register file, an estimate) and 0.5 ps on the
insertion delays (VIEWS PASS). ``tests/check_faults.sh`` caught 15 of 15 faults of the project's own
checks, among them a moved clock buffer in each ECO 2 layout and a moved supply rectangle in the 900 MHz
ECO 2 abstract.

Hand-off
--------

Every hand-off file of the five revisions equals, in size and SHA-256 sum, the one built in the working
build folder from the same sources (run record eco2-01), the GDS included: each GDS is now written with
empty time stamps, so its sum repeats from build to build. The base and ECO revisions' files equal
release 1.1's manifests and the grade's equal release 1.2's, but for the GDS, whose stamps were dates
there; with the dates set to zero (``runs/release-1.2/gds_dates.py``) the base's and the ECO revision's
GDS equal a rebuild of release 1.1's commit c01c52b. The manifests of the two new revisions:

::

   revision eco2
   built from commit 2d6c6ea910e4e8a92c55fa7fda49d424493383de, with a clean working tree

   file  bytes  sha256
   callander_bpu.def  64306654  7d4771257c3093ab2e3995a00e7fcb89f281b22a59a4fed95e738e919305ffce
   callander_bpu.gds  71487064  cd85afe6a7f5def04f3eae695e9b96af44319b657396df2ffecb2248aff44b0d
   callander_bpu.lef  52215  855b6495f3f6c941a6d04dd055cb9dfc6dbe2bed8a69c1cd7272dbd30e247bfc
   callander_bpu.odb  128760058  c414ab9c8bd1b775c7c0fff6c90977bf6d71c33ca9b48d5a5d81ffd3683a7ace
   callander_bpu.spef  52979535  e9bf904faf333509b1c062dcb21024c78ddd0ec0c0ab5ce29740ed6e84792032
   callander_bpu.v  4400279  4cefbb8f379b7b05971ba63517a0f01e5cc42db826c0d1eac973cc2e9a0e099d
   callander_bpu_ff.lib  799319  f8c81990026f1da54eb5730c7550c9b2cdcbfc0d403e3d922d05c8fd6c2c2260
   callander_bpu_ff_reference.txt  214  b8358d011420a15118234b89063ac0948b64aea0e0fde5f131b53b672632e683
   callander_bpu_func.sdc  144524  d7b654de449e1734f8e93e1e62419049f0b7492126d309fca8e724c578b310ce
   callander_bpu_shift.sdc  144803  e2a7819efd6cfee10be7fb260abaf8e9f15fba15fa9542fbccdc87b1a930d4ee
   callander_bpu_ss.lib  799127  d1671b8d76e46179ae462c878c1340da61ca98e4dafccd58c64e47e660033907
   callander_bpu_ss_reference.txt  216  b8c1702d1533d152034d807e979cf766f2e31c1a97c11a211dfe0b07a8f1052c
   callander_bpu_tt.lib  803997  22cb629d87341074cc2886f55610f70d1f8cc0fd3f8a8881d4a6e3b7f7fd5ed8
   callander_bpu_tt_reference.txt  214  4b76aabc5e095a66c29ae37884d28a42255965d3776a1e502f2492eb0cf26a1f
   comparison.txt  795  9303cb4b2d762dc0a190c5c36eeb2a6648528972202f8c000a1281a5918a5cd0

   revision eco2-900
   built from commit 2d6c6ea910e4e8a92c55fa7fda49d424493383de, with a clean working tree

   file  bytes  sha256
   callander_bpu.def  63007186  a75efdb18f2e25b740fba746cf4292673b8cbf37c4804e498eb8b8738b81a71f
   callander_bpu.gds  69718418  7bbc247e21960b4e44d2082253bed5677d66371f0c7d59202c8ac72ce4cf6f93
   callander_bpu.lef  52215  855b6495f3f6c941a6d04dd055cb9dfc6dbe2bed8a69c1cd7272dbd30e247bfc
   callander_bpu.odb  127626845  03c89be550b08664eb41b403d65a7d4804d33ee78f74c0e63a06f3f7488b3be6
   callander_bpu.spef  51972239  8a325cbc343894d64d68445dd611efb1db7c0c294093f39dc0c01657ab68a8bc
   callander_bpu.v  4369523  00695b5f2910464b1b69f4b292a6115aceee758c2bcea7aea9197942813e01c7
   callander_bpu_ff.lib  789899  0330329927012a91e4b9ffe28d977db59474e922290fa5b7c8f406b3adc45f3e
   callander_bpu_ff_reference.txt  224  40163acc3c56250e385b5209bc5e7c9068d994feb4f9152bff39f8951d846db4
   callander_bpu_func.sdc  153186  417cf09ccb1ce39947fe5a072f64800af36c313dea1571c138beac8b726cb9c5
   callander_bpu_shift.sdc  153451  4bf48e33b633205a6b62119ab2fa715c23e5696b74173acae3db17037d8eeb20
   callander_bpu_ss.lib  803765  42e5fed8774aad68df10a775cc89902e294783231a1e17468e0514338161be0c
   callander_bpu_ss_reference.txt  225  e6f1f94459004b84ca09a8a8dedb732130baa613b7d91266a7ba6ee4c8da0855
   callander_bpu_tt.lib  787402  de167594f370c26f0fc1ef3d9878b8b7746794fd55b0e56841170cb9dbb7f6bd
   callander_bpu_tt_reference.txt  224  9778693395f69d5d71183e41f619341d6397a03ad254b5f13fd59c6ad86b5c70
   comparison.txt  805  68f7eab1014780fa8b76913679f442e8fb671649aeac72a154c79710024689df

ECO 2 against its starts
------------------------

Both comparisons equal those of run record eco2-01:

::

   callander_bpu_eco2: clock buffers and gates: 494 in the base, 494 after the ECO; clock tree: unchanged
     added 3, removed 0, resized 0, moved 0, rewired 2; touched: 5 of 1315 allowed (0.02% against 4%)
     pins: 311 in the base, 0 added, removed or moved
   callander_bpu_900_eco2: clock buffers and gates: 481 in the base, 481 after the ECO; clock tree: unchanged
     added 3, removed 0, resized 0, moved 0, rewired 2; touched: 5 of 1305 allowed (0.02% against 4%)
     pins: 311 in the base, 0 added, removed or moved

   added eco2_busy_reset OR2x2_ASAP7_75t_R
   added eco2_flush_xor XOR2x1_ASAP7_75t_R
   added eco2_status_gate_true OR2x2_ASAP7_75t_R
   rewired _43365_ B _22787_ eco2_status_busy_true               (_42562_ in the grade)
   rewired ring.busy_copy$_SDFFE_PP1P_ D _28380_ eco2_busy_next  (_28405_ in the grade)

Timing before and after
-----------------------

Sign-off figures of the ``--release`` runs, in ps. The starts' figures are those of release 1.2's runs
of the ECO revision (equal to release 1.1's) and of the grade; this release run gave each ECO 2
revision the figures of run record eco2-01 exactly.

=====================================  ======================  ======================  ======================  ======================
Figure                                 ECO revision            ``callander_bpu_eco2``  900 MHz grade           ``_900_eco2``
=====================================  ======================  ======================  ======================  ======================
setup WNS at SS, TT, FF                +30.7, +124.8, +176.9   +30.7, +124.8, +176.9   +14.7, +96.4, +138.3    +13.3, +96.4, +137.5
hold WNS at SS, TT, FF                 +26.0, +20.5, +10.3     +26.0, +20.5, +10.3     +28.8, +17.8, +7.3      +28.8, +17.8, +6.4
setup WNS in shift mode at SS          +144.2                  +144.0                  +242.2                  +242.2
static drop, worst rail                1.10% (7.68 mV)         1.10% (7.68 mV)         1.23% (8.62 mV)         1.23% (8.62 mV)
power on the workload, TT              143.2 mW                143.2 mW                160.7 mW                160.8 mW
=====================================  ======================  ======================  ======================  ======================

The worst setup paths at SS are those of the starts: ``pred_ready`` to a target buffer register file's
read address at 800 MHz, and ``pred_ready`` to ``btb.held_row_q[1]`` at 900 MHz. The worst hold paths at
FF are ``hash.folds_q[7]`` to ``update.older_q[93]`` at 800 MHz and ``pred_ready`` to a direction
table's read address at 900 MHz. The grade's input paths lost 1.4 ps of setup and 0.8 ps of hold
because the register that the constraints pick as the reference of the input budgets changed; the
paths are unchanged (run record eco2-01).

Testbench on the frozen and the patched RTL
-------------------------------------------

Run record ring-01 gives the runs of the patched testbench on both RTLs: on the frozen RTL only
``ring_reset`` fails, at 1.25 and at 1.111 ns, with 14 errors each through the four F1 and three F2
cases, such as::

   two flush requests 2 ring cycles after a ring reset of 2 cycles: STATUS[0] read 0 at 22408.3 ns
     behind a flush request after a ring reset
   ring reset 2 ring cycles after a flush request's data high flit: STATUS[0] read 0 at 38478.3 ns
     in the first flit after a ring reset

In this release run the RTL patch taken back on the copy, a fault of both ECO 2 configurations, was
caught in the same way ("caught by bench:run/test=ring_reset,seed=11: BENCH FAIL 14 errors"
in both runs).

Mutants and coverage on the patched copy
----------------------------------------

Both ECO 2 runs measured coverage and mutants on the patched copy with the patched testbench: 566 of
566 lines and 291 of 292 branches (the branch at ``rtl/bpu_update.sv:434``, argued unreachable in run
record release-1.0), and 28 of 30 mutants and 20 of 20 in control logic caught, at both periods. The
two survivors are the two that release-1.0 argues equivalent at the ports (6, a constant bit of a
tagged table's flush write, and 23, the return-stack pointer's reset value); neither lies in the ring
node, and each of the six mutants drawn in the ring node's two files was caught.

CI
--

A trial of ``.ci/run`` from a clean clone of commit 333a482 with an empty HOME passed in 1,116 s, with
the release run's build beside it on the machine; at release 1.2 it took 828 s on an idle machine. The
new step, the sign-off command's design and bench checks on ``callander_bpu_eco2``, builds the patched
copy and its bench.
