Runs
====

Each run that decided something has a record in this folder. The table gives the stage that each run
reached and its main figures. Slack is at the slow corner (SS, 0.63 V, 100 C) and in ps, area is in
square micrometres, and a dash marks a figure that the stage does not give. Every figure rests on the
typical-only register-file views, so it is an estimate until sign-off times the routed design.

===================  ==============  =========  ========  ========  ========  =====  =====================
Run                  Stage reached   WNS        TNS       Hold WNS  Overflow  DRC    Area
===================  ==============  =========  ========  ========  ========  =====  =====================
synth-01             synthesis       +2 (est.)  0 (est.)  \-        \-        \-     8,639 (3,255 cells)
place-01             placement       +25        0         -9 (FF)   1         \-     10,315 (4,765 cells)
cts-01               clock tree      +1         0         +10 (FF)  \-        \-     10,669 (32,122 cells)
route-01             detailed route  +9         0         +10 (FF)  10        2,544  10,746
route-02             routed          +22        0         +10 (FF)  8         0      10,815 (33,738 cells)
signoff-01           sign-off        +31        0         +4 (FF)   \-        0      10,778
signoff-02           sign-off        +25        0         +10 (FF)  \-        0      10,815 (33,738 cells)
signoff-03           sign-off, pass  +25        0         +10 (FF)  \-        0      10,815 (33,738 cells)
eco-01               ECO, pass       +25        0         +10 (FF)  \-        0      10,815 (33,738 cells)
signoff-04           sign-off, fail  +31        0         +10 (FF)  \-        0      10,980 (35,762 cells)
signoff-05           sign-off, pass  +31        0         +10 (FF)  \-        0      10,980 (35,762 cells)
eco-02               ECO, pass       +32        0         +10 (FF)  \-        0      10,982 (35,786 cells)
cts-02               routed          +20        0         +11 (FF)  1         \-     10,748 (32,825 cells)
signoff-06           sign-off, pass  +30        0         +11 (FF)  \-        0      10,748 (32,825 cells)
eco-03               ECO, pass       +29        0         +11 (FF)  \-        0      10,748 (32,825 cells)
release-1.0          release, pass   +30        0         +11 (FF)  \-        0      10,748 (32,825 cells)
grid-01              sign-off trial  +30        0         +10 (FF)  3         0      10,773 (32,874 cells)
release-1.1          release, pass   +30        0         +10 (FF)  3         0      10,773 (32,874 cells)
grade-01             sign-off, fail  +15        0         +7 (FF)   1         0      10,778 (32,637 cells)
release-1.2          release, open   +15        0         +7 (FF)   1         0      10,778 (32,637 cells)
eco2-01              ECO 2, pass     +31        0         +10 (FF)  \-        0      10,773 (32,877 cells)
eco2-01              ECO 2, pass     +13        0         +6 (FF)   \-        0      10,778 (32,640 cells)
release-1.3          release, pass   +31        0         +10 (FF)  \-        0      10,773 (32,877 cells)
release-1.3          release, pass   +13        0         +6 (FF)   \-        0      10,778 (32,640 cells)
compact-outline      floorplan       \-         \-        \-        \-        \-     10,220 (26,819 cells)
compact-place-01     placement       -84        -290      \-        12        \-     \-
compact-route-01     sign-off, fail  +16        0         +10 (FF)  4         0      10,750 (32,415 cells)
compact-closure      routed, t2      +30        0         +9 (FF)   11        0      10,755 (32,164 cells)
compact-closure      routed, t3      +24        0         +9 (FF)   9         0      10,722 (32,238 cells)
compact-01           sign-off, pass  +24        0         +9 (FF)   9         0      10,722 (32,238 cells)
release-1.4          release, pass   +24        0         +9 (FF)   9         0      10,722 (32,238 cells)
low-power-duty       RTL simulation  \-         \-        \-        \-        \-     \-
low-power-place-01   placement       +16        0         \-        24        \-     \-
low-power-place-01   clock tree, t4  +22        0         +10 (FF)  \-        \-     \-
low-power-route-01   sign-off trial  +20        0         +10 (FF)  9         0      10,824
low-power-01         sign-off, pass  +32        0         +7 (FF)   4         0      10,781 (32,848 cells)
release-1.5          release, pass   +32        0         +7 (FF)   4         0      10,781 (32,848 cells)
fixes-01 eco2        sign-off, pass  +31        0         +10 (FF)  \-        0      10,813 (33,452 cells)
fixes-01 900 eco2    sign-off, pass  +15        0         +6 (FF)   \-        0      10,818 (33,213 cells)
fixes-01 compact     sign-off, pass  +29        0         +10 (FF)  10        0      10,716 (32,050 cells)
fixes-01 low-power   sign-off, pass  +5         0         +10 (FF)  17        0      10,794 (32,748 cells)
===================  ==============  =========  ========  ========  ========  =====  =====================

The synthesis figures are those of the layout estimate, with the return stack at its planned depth of 32.
Timed without buffering of the wide nets, the same netlist misses by 215 ps (TNS 7.2 ns), as the
record synth-01 explains.

The placement figures are taken with ideal clocks and placement wire estimates. Its hold figure is the
worst before any hold repair, and its overflow comes from a trial global route of the placed design.

The clock tree figures are those after repair, on placement wire estimates, and those of route-01 after
the repair on the global routes. Overflow counts the gcell edges over their adjusted capacity at the end of
global routing, each by one track and with free tracks left. The figures of route-02 come from the flow's
own extraction of the routed design, and those of the sign-off runs from the sign-off command, whose hold
figure is the worst of SS, TT and FF. DRC counts the router's violations, and in the sign-off runs also
the layout deck's markers beyond those that stock blocks show.

The figures of cts-02 are those of its trial on the same placed design after repair at global route,
with the overflow of the repaired global route. The ECO runs start from the routed design of the sign-off
run before them (eco-01 from signoff-03, eco-02 from signoff-05, eco-03 from signoff-06) and are timed
with the ECO revision's budgets of 685 ps for redirect and 625 ps for update. From signoff-04 on, the RTL
is the one that settles the second review's cases (commit 60b77df), and the figures of synth-01 to eco-01
belong to the RTL frozen at f0aa546.

The trial grid-01 builds the layout of release 1.1 with the new power grid, and the release run
release-1.1 rebuilds it from a clean checkout; every figure that both give agrees. Their overflow is that of the repaired
global route, three gcell edges each one track over, with free tracks beside them. Run record timing-01
is an analysis of two earlier layouts and has no row.

The run grade-01 is the first routed trial of the 900 MHz speed grade, the same RTL built from synthesis
on at 1.111 ns in the ECO revision's outline and pins; its slack is at 1.111 ns. Its sign-off failed only
on the ring run of the locked testbench, whose cause lies in the testbench, and on the record check,
which had no row of the grade yet. Run record timing-02 traces ``pred_valid``'s output setup on release
1.1's layout and on the grade's, and has no row.

``signoff.csv`` holds the main figures of the base and ECO revisions as the sign-off command wrote them in
the release run release-1.1 (commit c01c52b), which release-1.2 left unchanged, and those of the speed
grade from release-1.2 (commit 4fff97b); the command's record check compares later runs with them. Those
of release 1.0 (commit 3c5b982) are in its history.

The row release-1.2 is the speed grade's: that release run rebuilt the grade's layout of grade-01 and
gave the same figures, and the base and ECO revisions gave those of release-1.1. Its verdict is open
because the grade's ring run of the locked testbench stands in the pending list.

The two rows eco2-01 are ECO 2 on the ECO revision (800 MHz, first row) and on the speed grade (900 MHz,
second row), each a script on its start's routed database, timed at its own period. They were signed
off in the working build folder with ``--record``, and ``signoff.csv`` holds their figures from those
runs (commit 333a482) until a release run renews them. Run record ring-01 gives the ECO 2 testbench's
runs on the frozen and the patched RTL, and has no row. Nor has run record history-opening, the
testbench's runs on faulted copies of the hash unit.

The rows release-1.3 are the two ECO 2 revisions again, from a clean checkout of commit 2d6c6ea with
``--release``; every figure equals that of eco2-01, and the base and ECO revisions' ``--release`` runs
gave release 1.1's figures.

The rows compact-outline to compact-closure belong to the compact derivative, the ECO 2 function built
from synthesis on at 800 MHz in the smallest 3:2 outline. The floorplan row gives the design area and the
synthesized cells at the floorplan stage. The placement row is that of the first trial, t1, at a placement
density of 0.60. Its overflow is that of its first global route, before repair, and its area was not
kept. Row compact-route-01 is t1's full sign-off run, which failed only on the record check, since
``signoff.csv`` had no row of the derivative yet. The two rows compact-closure are trials t2 (density
0.73) and t3 (the committed targets, which add the side lookup's grid). Their slack comes from sign-off
runs of some checks only, their DRC is the router's, and the cell count of t2 was taken from its final
DEF. Row compact-01 is the whole sign-off run of the final layout with ``--record`` in the working build
folder, and row release-1.4 the compact part's ``--release`` run from a clean clone of commit 43495bd; the
other revisions' rows of that release, which gave their released figures, are in run record release-1.4.

The rows low-power-duty to low-power-01 belong to the low-power revision, the compact derivative with its
register-file clocks gated by the macros' own enables, in the compact outline and pins. The duty row is
the count of the enables on the workload run of the RTL. The rows low-power-place-01 give the placement,
whose overflow is that of t4's first global route, and t4's clock tree after repair, on placement
estimates. Row low-power-route-01 is the first routed trial, t2, timed by sign-off runs of the power,
drop and slack checks only, with the overflow of its repaired global route. Row low-power-01 is the whole
sign-off run of the final layout with ``--record`` in the working build folder, on commit 377b8e2. Row
release-1.5 is the low-power revision's ``--release`` run at commit 1605284 in a clean clone of commit
f3940a7 whose build folder the record pass had filled; the other revisions' rows of that release, which
gave their released figures, are in run record release-1.5.

The four rows fixes-01 are the whole sign-off runs with ``--record``, in the working build folder, of the
two ECO 2 revisions after the training and snapshot fixes' ECO on their routed databases and of the compact
derivative and the low-power revision built again by the whole flow with the fixes. The overflow of the
re-flowed parts is that of their final global route after repair; the ECO revisions' is not reported, since
their routing is incremental.
