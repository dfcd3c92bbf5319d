release-1.2: the 900 MHz speed grade beside the released revisions, from a clean checkout
=========================================================================================

Release 1.2 was made from a clean clone of commit 4fff97b, with ``build`` a link to an empty folder. In
that clone ``make signoff RECORD=1`` built every stage of the base and ECO revisions and of the speed
grade to GDS, their timing views and hand-off folders, ran the sign-off command on each configuration
with ``--record``, the project's own checks on the three final netlists and the read-back of all views
and abstracts. Then ``signoff run signoff/callander_bpu.toml --release`` and ``signoff run
signoff/callander_bpu_eco.toml --release`` ran side by side, and ``signoff run
signoff/callander_bpu_900.toml --release`` after them, each into its own output folder
(``build/release_base``, ``build/release_eco``, ``build/release_900``). ``make handoff`` confirmed the
hand-off folders and ``tests/check_faults.sh`` planted the project's own faults. Everything ran at 4
threads. The commits after 4fff97b change only documents and run records.

The grade's layout is the one that the trial of run record grade-01 built from the same flow inputs, and
every figure that both runs give agrees.

.. image:: grade-01.png
   :alt: routed speed grade, with the macros where the 800 MHz revisions have them, the update pins on
         the east edge near the south-east corner, and the signal wires on M2 to M7

Verdicts
--------

``make signoff RECORD=1`` took 97 minutes. The base's and the ECO's ``--release`` runs, side by side,
took 40 minutes, and the grade's 21.

::

   SIGNOFF PASS callander_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN callander_bpu_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, record
   VIEWS PASS
   ABSTRACTS PASS

   signoff run signoff/callander_bpu.toml --release
   PASS  ir           2 of 2 items passed, 2007 s
   PASS  faults       11 of 11 items passed, 407 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS callander_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/callander_bpu_eco.toml --release
   PASS  frozen       8 of 8 items passed, 512 s
   PASS  ir           2 of 2 items passed, 1931 s
   PASS  faults       4 of 4 items passed, 129 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS callander_bpu_eco: 31 passed; not applicable: antenna, rebuilt, levels

   signoff run signoff/callander_bpu_900.toml --release
   ERROR coverage     1 of 2 items passed, 322 s
   FAIL  bench        15 of 16 items passed, 333 s
   ERROR mutants      0 of 1 items passed, 954 s
   FAIL  gatesim      22 of 24 items passed, 998 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 12 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL callander_bpu_900 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels

The release bars allow nothing open, so the grade's four pending checks fail there. Each of them fails
on the ring run alone (``run/test=ring,seed=9`` under ``bench``, the run item under ``coverage`` and
``mutants``, and ``synth/test=ring,seed=9`` and ``final/test=ring,seed=9`` under ``gatesim``), each
with the first error ``counter 4 read 1076, expected 1074 to 1074`` and the reason that
``signoff/pending`` gives. Every other check of the grade passed with the release bars, 26 of them, the
record of its 18 figures among them. ``tests/check_faults.sh`` caught all 12 of the project's planted
faults, ``abstract_supply_moved`` on the grade's abstract among them (``faults: 0 missed``).

The base and ECO revisions
--------------------------

Both gave release 1.1's figures. ``make signoff RECORD=1`` left their rows of ``runs/signoff.csv``
unchanged, and their ``--release`` runs passed the record check against that file. Their hand-off files
equal release 1.1's manifests in size and SHA-256 sum, but for the GDS: the GDS writer stamps the library
and every structure with the time of writing, so each build's GDS has another sum. With those dates set to
zero (``runs/release-1.2/gds_dates.py``), the base's GDS of this run equals that of a rebuild of release
1.1's commit c01c52b made beside it (``60873ac7...``), and so does the ECO's (``0d9422fd...``); the file sizes
equal release 1.1's manifests.

The speed grade
---------------

The grade gave SIGNOFF OPEN in ``make signoff RECORD=1``: 25 checks passed, and all that failed is the
ring run of the locked testbench under ``bench``, ``coverage``, ``mutants`` and ``gatesim``, each item of
which stands in ``signoff/pending`` with its cause (run record grade-01). Every figure of its sign-off
equals that of the trial grade-01 but the simulation time. The record wrote the grade's 16 rows into
``runs/signoff.csv``, and the ``--release`` run compared them. The project's own checks passed on the
grade: floorplan and scan rules (52.15% at the floorplan, the update pins on the east edge in the base's
order, the ECO reserve at 0.7% density against 41.7%), scan shift through the 9 chains with 0
mismatches, the four-state reset check on the RTL and on the final netlist, and SLVT at 3.9% of the
synthesized and 8.5% of the final netlist.

Its manifest:

::

   revision 900
   built from commit 4fff97bae8fba5b6816aaa2cad475425933698be, with a clean working tree

   file  bytes  sha256
   callander_bpu.def  63005755  7c73b8e4f5eb6bfd0295eeb9c4bd477074a3a2a3fee7d5e3f5e034d244297cec
   callander_bpu.gds  69716406  60138e5502e9b463a835ede405421d272f816d31bae47858577063c3ea234ce2
   callander_bpu.lef  52215  855b6495f3f6c941a6d04dd055cb9dfc6dbe2bed8a69c1cd7272dbd30e247bfc
   callander_bpu.odb  127633127  584cc98b2a89eef5d56bf4a8204f7a9e5901c6e8110e57fdd48ba2d8fafa610b
   callander_bpu.spef  51969033  2c6109ee2f5c06f3c096fc5ddd22f2d3add837d7e65d9d8bb97c80049817a4f2
   callander_bpu.v  4369124  e6d92f41d6b2b3369c050b7b3588c8660be2f543c49c2b6f560265d8bf5c00c4
   callander_bpu_ff.lib  789859  e1f9495827147502baf05fe59a485b0e5f77b3912ab40b1a728d58c96b492cf8
   callander_bpu_ff_reference.txt  224  e0ce94c45d965a797b81b79cac54025648b6a9c61cb79948775ef6705ffb5faf
   callander_bpu_func.sdc  153186  417cf09ccb1ce39947fe5a072f64800af36c313dea1571c138beac8b726cb9c5
   callander_bpu_shift.sdc  153451  4bf48e33b633205a6b62119ab2fa715c23e5696b74173acae3db17037d8eeb20
   callander_bpu_ss.lib  803716  01f10c433654f0363f0be24012dd0ef86f55ef920353fce4498960e61bcab3fc
   callander_bpu_ss_reference.txt  225  22887fd888a678394bc395586b9e0cf9761fd586fbc10ea28ed847bce309d6ab
   callander_bpu_tt.lib  787424  ba51e980205a52fb1d43ec1a985d47fd950aa986d8c2bfc64a3e6b30356d7768
   callander_bpu_tt_reference.txt  224  62f93d1c12cfe34fc341fca26b86ac6591fb8c4c4666868e61fe7a8fbecaf70f

The ECO revision at 800 MHz against the grade
---------------------------------------------

The ECO revision is the one that a core at 800 MHz takes in the slot that the grade also fits. Slack is in
ps, from the sign-off command's timing with its own extraction, unless a row says otherwise.

=============================================  ================================  ================================
Figure                                         ECO revision, 800 MHz             speed grade, 900 MHz
=============================================  ================================  ================================
period                                         1,250 ps                          1,111 ps
setup WNS, SS                                  +30.7, ``pred_ready`` to a        +14.7, ``pred_ready`` to
                                               target buffer read address        ``btb.held_row_q[1]``
setup WNS, TT and FF                           +124.8, +176.9                    +96.4, +138.3
output setup, SS                               +69.6 (``pred_valid``)            +105.8 (``pred_start[47]``)
setup in shift mode, SS                        +144.2                            +242.2
hold WNS, SS and FF                            +26.0, +10.3                      +28.8, +7.3
SLVT share, synthesized and final netlist      2.1%, 2.8%                        3.9%, 8.5%
synthesized cells (size check's count)         26,871 (26,860)                   26,923 (26,912)
placed cells (fill and taps aside)             32,874                            32,637
standard-cell area                             5,098.0 um2                       5,102.3 um2
utilization at the floorplan and routed        52.04%, 54.88%                    52.15%, 54.91%
hold buffers                                   1,693                             1,469
clock buffers and gates                        494                               481
insertion delay (mean arrival, port            269.2 ps                          250.6 ps
registers, SS)
port-register skew, SS                         24.6 ps (at most 62.5)            7.9 ps (at most 55.6)
register clock-pin slew, TT                    29.3 ps                           29.2 ps
power on the workload, TT                      143.2 mW                          160.7 mW
static drop, VDD                               1.04% (7.26 mV)                   1.16% (8.12 mV)
static drop, VSS                               1.10% (7.68 mV)                   1.23% (8.62 mV)
signal wire                                    334,159 um                        328,259 um
=============================================  ================================  ================================

The ECO revision's hold buffers, clock tree and utilization are the base's, which its ECO left as they
were. Both drops stand at the same places, a target buffer macro on the north edge for VDD and the upper
half of direction table 3 for VSS; the grade's rise with the register files' power, which the locked
limits scale with the clock.

The worst setup path of each group at SS in the flow's own timing of each routed layout with the flow's
extraction (``make group-report`` on the ECO's final database, ``make grade-group-report``). The output
rows count from the flow's reference register, not the sign-off command's (run record timing-02).

================================================  ====================  ====================
Group, slack in ps (cells, of them SLVT)          ECO, 800 MHz          grade, 900 MHz
================================================  ====================  ====================
``pred_ready`` to a target buffer read address    +29.6 (9, 6)          +11.0 (9, 8)
``pred_ready`` to a direction table read address  +31.2 (8, 6)          +12.6 (10, 8)
``pred_ready`` to B                               +40.4 (11, 11)        +17.0 (11, 11)
to ``pred_valid``                                 +36.7 (2, 0)          +98.9 (3, 3)
to the other fetch outputs                        +41.8 (2, 0)          +81.2 (1, 0)
to the offer register                             +32.3 (23, 9)         +59.2 (24, 13)
B to B                                            +25.4 (33, 19)        +133.8 (17, 13)
checkpoint read to the folded histories           +33.9 (19, 0)         +91.9 (17, 8)
return-stack pointer into B                       +110.4 (16, 0)        +156.8 (18, 10)
history leaving the fold window                   +44.9 (22, 0)         +124.5 (19, 9)
target buffer read data to B                      +268.0 (12, 0)        +228.1 (12, 8)
direction read data to B                          +244.6 (14, 1)        +207.2 (15, 12)
B to a target buffer read address                 +246.5 (14, 5)        +196.2 (15, 6)
to a register-file write input                    +756.7 (4, 1)         +562.8 (4, 2)
ring counters                                     +218.2 (20, 0)        +201.8 (18, 1)
redirect inputs                                   +273.6 (4, 0)         +199.4 (3, 0)
update inputs                                     +342.2 (4, 0)         +212.2 (3, 2)
================================================  ====================  ====================

At 800 MHz the flow's repair stops once every path meets, so most groups there keep a few tens of ps and
few SLVT cells; at 1.111 ns the same repair moved the groups that missed to faster threshold voltages and
left the register-to-register groups with more slack than at 800 MHz in the flow's timing.

The DRC deck's markers of the rule classes that stock blocks also break, which the sign-off command does
not judge for ASAP7 (both on 44 of the die's 216 windows):

=================  ================  ================
Rule               ECO, 800 MHz      grade, 900 MHz
=================  ================  ================
V7.M8.AUX.2        21,288            21,897
V5.M6.AUX.2        7,445             6,282
V4.M5.AUX.2        5,694             5,822
V6.M7.AUX.2        3,964             4,104
V2.M3.AUX.2        2,535             2,474
M4.S.5             2,005             1,476
M1.S.2             1,851             1,892
LIG.S.4-5          1,831             1,871
M5.S.5             574               334
LIG.LISD.S.7       490               488
V0.S.1             146               153
GATE.S.1           110               99
M4.S.3             24                19
M4.S.4             16                13
all                47,973            46,924
=================  ================  ================

Neither layout has a marker of any other rule, and the router left no violation in either.

Hand-off and read-back
----------------------

``make signoff`` built the three hand-off folders, and the ``make handoff`` after the release runs found
every file up to date. ``make check-views`` timed each configuration's models at SS, TT and FF against
flat timing of its routed layout. The largest difference of any port was 0.8 ps in the base and the ECO
revision (the ring outputs' setup at SS) and 1.1 ps in the grade (``pred_ready``'s setup at FF, an
estimate through a register file), and of an insertion delay 0.4 and 0.5 ps, within the check's 2 ps. The
grade's worst port figures at SS, model against flat:

::

   900 ss: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1           6.4/6.3       52.0/52.1               -/-               -/-     0.1  estimate
     fetch out        67       110.5/111.0     122.4/122.4       515.9/515.5       362.2/362.3     0.9
     redirect in      59       194.6/194.6       43.1/43.2               -/-               -/-     0.1
     reset             2       506.0/278.7             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5354.6/5354.6       36.3/36.5               -/-               -/-     0.2
     ring out         17     5754.5/5755.2     140.7/140.5       326.1/325.4       248.2/248.0     0.7
     test in          10       336.1/336.1       39.3/39.4               -/-               -/-     0.2
     test out          9       334.7/335.5     141.4/141.4       513.9/513.1       267.9/267.7     0.8
     update in       125       207.3/207.3       73.9/73.9               -/-               -/-     0.1
     insertion delay of clk: model 226.4 to 275.5 ps, flat 226.9 to 275.4 ps, 0.5 ps apart

``make check-abstracts`` passed: every pin of each routed DEF stands in its abstract, the revisions' 309
signal pins equal release 1.0's tables, and the grade's outline and all 311 pins, its two supply pins with
their 21 and 22 shapes included, equal the ECO revision's abstract:

::

   PASS  900: the outline and all 311 pins, 2 of them supply pins, equal those of eco's abstract
   ABSTRACTS PASS

CI
--

A trial of ``.ci/run`` from a clean clone of commit a55eace, with an empty HOME and ``CI=true`` on an
otherwise idle machine, passed in 828 s, against 597 s at release 1.1; the rise is the grade's synthesis,
placement, placed-design checks, early checks on its placed DEF and floorplan check. The same trial on
commit 77f081d, while the release run shared the machine, took 943 s.

Open
----

- The speed grade is not signed off: the ring run of the locked testbench fails at 1.111 ns, for the
  testbench's 1 ps precision (run record grade-01), and its ``bench``, ``coverage``, ``mutants`` and
  ``gatesim`` items stand in ``signoff/pending``.
- A flush request whose header arrives in the last 6 to 27 ns of a running sweep starts a second sweep,
  in all three configurations (run record grade-01).
- Each build's GDS carries the time of writing, so its SHA-256 sum changes from build to build although
  its content does not.
