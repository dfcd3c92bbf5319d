release-1.5: the low-power revision, and every configuration from a clean checkout
===================================================================================

Release 1.5 hands over the low-power revision, ``callander_bpu_low_power``, with the compact derivative,
the two ECO 2 revisions and the base revision. The release run took a clean clone of commit f3940a7 with
an empty build folder and ran ``make signoff RECORD=1 SIGNOFF_JOBS=3``, with nothing else on the machine:
it built the base, the ECO revision, the grade, both ECO 2 revisions, the patched RTL's synthesis, the
compact derivative, the low-power revision and the seven hand-off folders (about 23 minutes), then the
whole sign-off of the seven configurations with ``--record``, three at a time, with the project's own
checks after each, and ``make check-views`` and ``make check-abstracts`` (2 h 49 min in all). The
release bars followed in the same clone, each ``signoff run --release`` into its own folder, at most
three sign-off runs at once. The sign-off command does not take ``--release`` and ``--record`` in one run,
so the release bars come in runs of their own, as in release 1.4.

.. image:: low-power-01.png
   :alt: the routed compact derivative (left) and the routed low-power revision (right) at one scale, as
         run record low-power-01 drew them; the release run's DEF and GDS of both are byte-equal to those
         of that record's working build

``SIGNOFF_JOBS`` is 3 from the measured peak of one sign-off run, 15.3 GB resident over its processes
(run record low-power-01), against the machine's 47 GB. The machine's use, sampled every 30 seconds,
peaked at 45.5 GB about ten minutes after the first three sign-off runs started together, and at 43.4 GB
when two runs started within eight minutes of each other beside a third. No run was killed. The release
bars were therefore started at least six minutes apart, and the machine's use stayed at or under 38.0 GB
while they ran (18:39 to 20:09 UTC; the record pass ran from 16:28 to 19:17).

What did not go as planned
--------------------------

The planted faults of three configurations failed in their clean run. The base's ``abstract_pin_moved``,
the grade's ``grade_supply_pin_moved`` and the compact derivative's ``compact_pin_order_swapped`` run
``make check-abstracts``, which reads the low-power revision's LEF and DEF since commit 377b8e2. The
sign-off command runs a fault in a copy of the project that lacks large built files unless the fault's
``needs`` list names them, and those three lists did not name the low-power files (``abstract_pins: no
file build/handoff/low_power/callander_bpu.def``). So the record runs of the base, the grade and the
compact derivative gave SIGNOFF FAIL on their faults alone. The working build had signed off the
low-power revision with ``--release``, whose own fault lists those files, but had not run the other
configurations' faults after the change. Commit 1605284 adds the two files to the three lists and changes
nothing else. The clone was fast-forwarded to it after those three record runs had ended, and every release
bar ran at 1605284; the grade, which hands nothing over, had its faults run again with ``--only faults``.
After the release bars, the three record runs were made again in the same clone at 1605284, each by its
own make target with ``RECORD=1``, started six minutes apart (peak 36.7 GB), and gave the verdicts below.
No built file depends on the sign-off configurations, so the clone's builds and hand-off files stood.

The first four record runs to start (the grade, the compact derivative, the low-power revision and the
900 MHz ECO 2 revision) found no copy of the specification's locked limits beside the clone, so their
``lock`` item was not applicable ("nothing was compared"). The locked limits were made readable to the
clone before the base's, the ECO revision's and the 800 MHz ECO 2 revision's record runs began, and those
three runs and every release bar compared them (``lock`` passed: 3 of 3 items, 2 of 2 in the ECO 2
revisions).

The hand-off manifests written by the record pass said "with uncommitted changes in the working tree":
the run's own log lay in the clone as an untracked file. The logs were moved out of the clone, and
``make handoff`` at 1605284 after the release bars wrote the manifests again, from a clean working tree.
The files and their sums did not change.

Verdicts
--------

Record runs of ``make signoff RECORD=1`` (each wrote its figures, so the record item is not applicable):

::

   SIGNOFF FAIL callander_bpu_900 (not signed off): 23 passed; failed: faults; open: bench, coverage,
     mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL callander_bpu_compact (not signed off): 27 passed; failed: faults; not applicable: lock,
     frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_low_power: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
     record
   SIGNOFF PASS callander_bpu_900_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL callander_bpu (not signed off): 28 passed; failed: faults; not applicable: frozen,
     antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

   the three failed faults, each: "the command fails without the fault: make[2]: *** [flow/handoff.mk:179:
   check-abstracts] Error 1"

Release bars at commit 1605284 (``signoff run --release``, nothing may be open, each figure within 2% of
``runs/signoff.csv``):

::

   SIGNOFF PASS callander_bpu_low_power: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS callander_bpu_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS callander_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS callander_bpu_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS callander_bpu_900_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The three record runs made again at 1605284 (``make base-signoff RECORD=1``, ``make grade-signoff
RECORD=1``, ``make compact-signoff RECORD=1``, 20:36 to 21:24 UTC), each with its own checks after it
(floorplan and scan rules, scan shift, four-state reset and SLVT, all passed), the locked limits compared
(3 of 3) and its faults passing (11 of 11, 1 of 1, 2 of 2); ``runs/signoff.csv`` stayed unchanged:

::

   SIGNOFF PASS callander_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN callander_bpu_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The grade's open items are exactly its listed misses of release 1.2. Before them, the grade's faults at
1605284 alone (``signoff run signoff/callander_bpu_900.toml --only faults``):

::

   PASS  faults       1 of 1 items passed, 19 s
   SIGNOFF PARTIAL callander_bpu_900 (not signed off): 1 passed; not run: lock, design, ... (every other
     check)

After the record runs, ``git status`` in the clone showed ``runs/signoff.csv`` unchanged: every figure of
the seven configurations equalled its committed one, so the six released configurations give their
released figures and the low-power revision those of run record low-power-01. Each release bar passed
its record check, 18 of 18, and its faults: 3 of 3 in the low-power revision, 2 of 2 in the compact
derivative, 11 of 11 in the base and 2 of 2 in each ECO 2 revision, whose frozen checks passed, 8 of 8.

Own checks and read-back
------------------------

The own checks that make runs after each record run passed on all seven final netlists, the three whose
faults failed included: the floorplan and scan rules ("all passed", 7 of 7), scan shift through the 9
chains with 0 mismatches (7 of 7), the four-state reset check on the RTL and the final netlist (14 of
14), the SLVT share (7 of 7; the low-power revision 2.6% synthesized, 1.9% final) and the
comparisons of the ECO revision and both ECO 2 revisions with their starts (COMPARISON PASS, each twice:
for the hand-off and after its sign-off). ``make check-views`` read the timing models of all seven revisions back at SS, TT
and FF within 1.1 ps of flat timing on every interface (the low-power revision's within 0.7 ps; VIEWS
PASS), and ``make check-abstracts`` passed (ABSTRACTS PASS), with the low-power abstract's outline and
all 311 pins equal to the compact abstract's. ``tests/check_faults.sh``, run in the clone after the
release bars, caught 20 of 20 faults of the project's own checks ("faults: 0 missed", 5 minutes), one
``wclk`` moved to the clock port's net among them ("TREE FAIL: ... rclk and wclk 265.7 ps apart at SS,
over 8 ps").

Hand-off
--------

Every hand-off file of the seven revisions equals, in size and SHA-256 sum, the manifests of the working
build at commit 804bfad (run record low-power-01). Against the releases' own records: the compact
derivative's 11 listed files equal run record release-1.4's, the ECO 2 revisions' 14 files run record
release-1.3's, and the base, ECO and grade revisions' files run records release-1.1's and release-1.2's
but for the GDS, whose stamps those releases still wrote; since release 1.3 the GDS carries empty time
stamps and its sums repeat from build to build, and release 1.4 found them equal to release 1.3's builds
without listing them. This record lists them:

::

   revision  file               bytes     sha256
   base      callander_bpu.gds  71455550  60873ac7548fc7bd3991898fb1d5ff6bb79e0778e3d6f8b77f64cad5552b6490
   eco       callander_bpu.gds  71485486  0d9422fd511d8b62ee2d54aed2971de306d2da1f229a2970ad4f6c0c99a7c57d
   900       callander_bpu.gds  69716406  b85e5d249dd5b84245658ea93e5051b33aab43da9b75d97588aa73ad0e2ec5cf

The low-power revision's manifest:

::

   revision low_power
   built from commit 1605284cec852403ee7f310335b02cb2bac1c5ef, with a clean working tree

   file  bytes  sha256
   callander_bpu.def  55680929  03dd343a861704c3fadda243e23e6ed2399d1b473da4ad3400ad0213f2214e0c
   callander_bpu.gds  64593620  d0c7c9f90cf2083139b9dd0c4772a5838e655a0789acdf6daf458113fc7bdd0b
   callander_bpu.lef  52065  5d856ecc8a1e90b82ae0b1534f2d00c218fa129ad5fddc89469e9463729771b6
   callander_bpu.odb  105749466  40717ff491455d736280ef93865c9a923d1ea358e445de266d6f035f9c8cd2c2
   callander_bpu.spef  52666323  16ad7bfa04e053ab4f22e913c1e692271b22f59b90ae6f0c3fb50e5e08583d0b
   callander_bpu.v  4396834  2a966cdd87b77f62349c3952f8aa74f481ef58d1027596ee4f91a5c33ac29ab0
   callander_bpu_ff.lib  800922  8062cf55146a4fdd2a31a236feff404f2bf65cb7a782ce56125092c0cde40e54
   callander_bpu_ff_reference.txt  205  f7be9639bd0cb8174230281a5f72df68464951852a28dc0ad40b6abe3c0aa77d
   callander_bpu_func.sdc  143392  af832a50742994d422a761d6936037ef3fa449c6469b3aec5e3d1674e75a8918
   callander_bpu_shift.sdc  143655  2c358cb2229e5fe8aec26c6a58bf887c7f91a28795f16258fb1546d7362ae25a
   callander_bpu_ss.lib  796220  c21d7bad14371ca26d5314ca4b84c743bd8e77fc602a0f089447d39d84e086c9
   callander_bpu_ss_reference.txt  206  4474ee493fb38f3829fa28449d08602ec3cacf868e70fc648490bde429352004
   callander_bpu_tt.lib  798203  0b51026457f70bf48ebe9388e68b2bda6609059374ec55d65cc022b9e0c328a5
   callander_bpu_tt_reference.txt  205  ddf06e1dd46ce0deadbd79aa7f239536e402e4c94e695488ae830b507bbfd2c4

Its LEF abstract is byte-equal to the compact derivative's (the same size and sum, 5d856ecc...), as
``make check-abstracts`` requires of its outline and pins.

The low-power revision against its limits
-----------------------------------------

=================================================  ====================  ==========================
Limit or goal (the specification's)                Bound                 Measured
=================================================  ====================  ==========================
power on the workload                              at most 115 mW        99.0 mW
die area                                           at most 18,000 um2    17,933.2 um2
setup slack, every mode and corner                 0 ps                  +31.8 ps (SS)
hold slack, every mode and corner                  0 ps                  +7.3 ps (FF)
clock insertion delay                              at most 350 ps        237.6 ps
static drop, each rail                             1.5%                  0.99% (6.95 mV)
blocks per cycle on the workload                   at least 1.0          1.0
redirect to fetch                                  at most 7 cycles      3 cycles
signals above M7                                   none                  none
planned cells (the locked ``cells``, 54,000)       1.5 times             27,275 synthesized
SLVT share (own check)                             at most 28%           1.9%
scan chains (own check)                            9                     9, 0 mismatches
=================================================  ====================  ==========================

These are the figures of the release run, equal to those of run record low-power-01. Against the
compact derivative's 143.1 mW the revision draws 44.1 mW (30.8%) less.

What was not run
----------------

- The record pass was one ``make signoff RECORD=1`` at f3940a7, but three of its seven runs failed on
  their faults (above); those three record runs were made again at 1605284 by their own make targets,
  after the release bars, and not by a second whole ``make signoff``.
- The first record runs of the low-power revision and the 900 MHz ECO 2 revision compared no locked
  limits (above); their release bars compared them, as did the grade's and the compact derivative's
  record runs made again.
- No trial of ``.ci/run`` ran beside the release run. After it, a trial from a clean clone of commit
  f4cff40 (this record's first commit), with an empty HOME, on an idle machine, passed in 1,043 s (920 s
  at 9bab071).
- The 1.2 grade keeps its listed misses in ``signoff/pending``; it hands nothing over.
