release-1.4: the compact derivative, and every configuration from a clean checkout
==================================================================================

Release 1.4 hands over the compact derivative, ``callander_bpu_compact``, with the two ECO 2 revisions
and the base revision. The release run took a clean clone of commit 43495bd with an empty build folder
and ran ``make signoff RECORD=1 SIGNOFF_JOBS=3``: it built the base, the ECO revision, the grade, both
ECO 2 revisions, the patched RTL's synthesis, the compact derivative and the six hand-off folders
(about 24 minutes), then ran the whole sign-off of the six configurations with ``--record``, three at a time,
with the project's own checks after each, and ``make check-views`` and ``make check-abstracts``. The
release bars followed, ``signoff run --release`` on the four parts handed over, each into its own
folder, then ``tests/check_faults.sh`` and ``make handoff``. The sign-off command does not take
``--release`` and ``--record`` in one run ("CI and releases compare figures with the record; write it in
a run of your own"), so make's ``RELEASE=1`` cannot fold the release bars into the record runs, and the
release bars came in runs of their own.

What did not go as planned
--------------------------

Twenty minutes into the record runs, a trial of ``.ci/run`` started in another clone beside the three
sign-off runs took the machine's memory (45 of 47 GB in use), and the kernel killed two of the three:
the compact derivative's and the grade's record runs (``Killed``, make error 137). The trial was
stopped at once, and the base's record run and the rest went on. The own checks that follow each run in
make (floorplan and scan rules, scan shift, four-state reset, SLVT) still ran for both, and passed.

Each killed run was started again in the same clone with its own make target and ``RECORD=1``, once
memory allowed. The compact derivative's passed (``make compact-signoff RECORD=1``) and left its
rows unchanged. The grade's second start was killed again, at four runs in flight and marked to go first
(``oom_score_adj`` 1000), and its third start, beside the last release run and the own faults, gave SIGNOFF OPEN callander_bpu_900 (not signed off):
25 passed; open: bench, coverage, mutants, gatesim, exactly its listed misses of release 1.2, with its rows
unchanged.

Later, with four runs at once, 41 GB were in use again, so the base's release run was stopped by hand
six minutes after its start and started again once two runs were left.

Verdicts
--------

Record runs of ``make signoff RECORD=1`` (each wrote its figures, so the record item is not applicable):

::

   SIGNOFF PASS callander_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_900_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   callander_bpu_compact: killed by the kernel (out of memory)
   callander_bpu_900: killed by the kernel (out of memory)

   run again by their own make targets in the same clone:
   SIGNOFF PASS callander_bpu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   callander_bpu_900: killed by the kernel again (second start)
   SIGNOFF OPEN callander_bpu_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, record (third start)

Release bars (``signoff run --release``, nothing may be open, each figure within 2% of
``runs/signoff.csv``):

::

   SIGNOFF PASS callander_bpu_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS callander_bpu_900_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS callander_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS callander_bpu_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The record runs left the rows of the base, ECO and both ECO 2 revisions in ``runs/signoff.csv``
unchanged: every figure equalled its released one, so those revisions give their released figures. Each
release run passed its record check, 18 of 18, against the committed rows: the base's of release 1.1,
the ECO 2 revisions' of run record eco2-01, and the compact derivative's of run record compact-01 (its
whole run with ``--record`` in the working build folder on the same layout, byte-equal DEF and GDS).
Their faults passed: 11 of 11 in the base, 2 of 2 in each ECO 2 revision and in the compact derivative
(the RTL patch taken back, which the testbench catches, and a pin of its abstract out of order, which
``make check-abstracts`` catches). The frozen checks of the ECO 2 revisions passed, 8 of 8.

Own checks and read-back
------------------------

The own checks that make runs after each record run passed on all six final netlists, the killed runs'
included: the floorplan and scan rules (the compact derivative's 34 items, with the utilization at
60.94% in its band of 61 +- 1%, the die of 163.998 x 109.350 um within the goal, the pins in the ECO
revision's order on every edge), scan shift through the 9 chains with 0 mismatches, the four-state
reset check on the RTL and the final netlist, and the SLVT share (compact 2.0% synthesized, 4.3%
final). ``make check-views`` read the timing models of all six revisions back at SS, TT and FF within
0.9 ps of flat timing on every port and 0.5 ps on the insertion delays (VIEWS PASS), and ``make
check-abstracts`` passed (ABSTRACTS PASS), with the compact abstract's 68, 59, 125 and 57 signal pins of
the north, south, east and west edges in the ECO revision's order. ``tests/check_faults.sh`` caught 19 of 19 faults of the project's own checks, the four of the compact
derivative among them (its abstract with two pins of the south edge swapped, its placed DEF with the same
swap, an ECO reserve along its east edge, and its die grown past the goal).

Hand-off
--------

Every hand-off file of the base, ECO, grade and both ECO 2 revisions equals, in size and SHA-256 sum,
the manifests of release 1.3, the GDS included. The compact derivative's files equal those built in the
working build folder from the same sources. Its manifest:

::

   revision compact
   built from commit 43495bdd7e831ac39f76f38f01108ba32e824f78, with a clean working tree

   file  bytes  sha256
   callander_bpu.def  55322933  bf1c24e594be35b140bc9b8d96c1b615d0ab06f6bae4170367db8781f6e836f3
   callander_bpu.gds  63855034  fe4263d58ef6b661fe948fb2761b58bcd33da8c68059d7f890edbef01a78b3bd
   callander_bpu.lef  52065  5d856ecc8a1e90b82ae0b1534f2d00c218fa129ad5fddc89469e9463729771b6
   callander_bpu.odb  105405954  c29503350e229406049f536cc5b1a693c683d8cd73b56c5c6f291bf627a7ef83
   callander_bpu.spef  52636720  cd825eb0a574c1e7d6fc51cf8fd678492f2103ad4a4b5275507c63c76056e858
   callander_bpu.v  4329384  e58dc13e294ab2224a84ec5305081e41eb87d06b604ab93635afcfc1425c92fc
   callander_bpu_ff.lib  809486  c1acbd1a86585e7c30515307c40a6d2bc4766d7dbf459ee4267204a016643897
   callander_bpu_ss.lib  816584  45f9915ea4cec1c01f13f2d608caeed128c2cd10f09a66905c9b3e45bb909eb2
   callander_bpu_tt.lib  802357  599e95772b2343552e109d665108af3f70bfb10732ddce55ed9d2f5e77d96c08
   callander_bpu_func.sdc  141284  bee1921fb80f962b878a3bb87112ec19aeb1cc526a0a956e035cd82483dd5703
   callander_bpu_shift.sdc  141563  56f1886d34911e784e5b9362755d6dab6dc2f93ea877c279de97e011a1d92c44

The compact derivative against its limits
-----------------------------------------

=================================================  ====================  ==========================
Limit or goal (the specification's)                Bound                 Measured
=================================================  ====================  ==========================
die area                                           at most 18,000 um2    17,933.2 um2
setup slack, every mode and corner                 0 ps                  +24.1 ps (SS)
hold slack, every mode and corner                  0 ps                  +9.3 ps (FF)
clock insertion delay                              at most 350 ps        258.5 ps
static drop, each rail                             1.5%                  1.09% (7.62 mV)
blocks per cycle on the workload                   at least 1.0          1.0
redirect to fetch                                  at most 7 cycles      3 cycles
signals above M7                                   none                  none
planned cells (the locked ``cells``, 54,000)       1.5 times             26,819 synthesized
=================================================  ====================  ==========================

These are the figures of the release run, equal to those of run record compact-01.

What was not run
----------------

- The record pass is one ``make signoff RECORD=1`` only in part: two of its six runs were killed by the
  kernel and run again by their own make targets in the same clone, as above.
- The release bars came in separate ``signoff run --release`` runs into their own folders rather than
  through make's ``RELEASE=1``, so that the record runs' folders stayed for this record; the own checks
  that make runs after each sign-off ran once, after the record runs.
- A trial of ``.ci/run`` on commit 2c2093f was stopped when it took the memory of the release run. After
  the release run, a trial on commit cfe5d9a (this record's first commit) passed in 1,018 s from a clean
  clone with an empty HOME.
- The 1.2 grade keeps its listed misses in ``signoff/pending``; it hands nothing over.
