eco-01: update bus on the east edge, tighter redirect and update budgets
========================================================================

The ECO revision was built with ``make eco`` on the signed-off base database of signoff-03
(``build/final/callander_bpu.odb`` with its SPEF), and signed off with ``make eco-signoff``. The base's stages
were current by their stamps and were not run again. The ECO stage (``eco/eco.tcl``) took 36 s at 4
threads, the final database 12 s and the GDS 12 s. The ECO constraints
(``constraints/callander_bpu_eco.sdc``) read the base constraints and then set the redirect inputs to
685 ps and the update inputs to 625 ps. No other budget changes, and the base's own files are unchanged.

.. image:: eco-01.png
   :alt: south-east corner of the ECO revision, with the update pins on the east edge between 3.2 and
         15.1 um, their port buffers beside them and the wires back to the update registers

Change
------

The 125 update pins left the south edge and were placed on the east edge on M4, on every second track
(96 nm), from 3.18 to 15.08 um. They keep the order that they had on the south edge, the westmost pin
(``update_exception``) now being the southmost. The span is centred on the mean height of the 109 update
registers that the pins feed, and kept 1 um above the core's lower edge, so the pins end 9 um below the
ECO reserve. The cell that each pin feeds (108 port buffers and one hold buffer) was moved beside its
pin, between 9.8 and 20.0 um (14.3 um on average). The other cells were locked during legalization, and
only the 220 nets of the moved cells and pins were routed again. The router finished with no violation.

The repair step was limited to the cells between the update and redirect pins and their first
registers (423 and 193 cells). Every other cell and net was marked don't-touch for the step. The input
paths met their new budgets with more than 280 ps to spare, so the repair changed nothing, and the
input registers were not moved. The repair's warning RSZ-0062 concerns five endpoints elsewhere whose
slack on global-route estimates (+12.4 ps) lies under the 20 ps setup margin, and which the step was not
allowed to touch. The extracted design shows +24.7 ps there, as before.

The comparison (``build/eco/comparison.txt``) reads:

::

   clock buffers and gates: 453 in the base, 453 after the ECO, 455 clock nets
   clock tree: unchanged
   standard cells in the base: 33738 (fill and taps aside)
   added 0, removed 0, resized 0, moved 109
   touched: 109 of 1350 allowed (0.32% against 4%)
   COMPARISON PASS

Sign-off
--------

The first full run of ``signoff run signoff/callander_bpu_eco.toml --out build/signoff_eco`` passed every
check but the record, which failed because ``runs/signoff.csv`` had no row for the ECO revision:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for callander_bpu_eco: run once with --record, and commit it
   SIGNOFF FAIL callander_bpu_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The run was repeated with ``--record``, which ``make eco-signoff RECORD=1`` also passes. It wrote the ECO's 16 figures to
``runs/signoff.csv`` beside the base's rows. It took 856 s:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 70 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  bench        15 of 15 items passed, 134 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  macros       15 of 15 items passed, 182 s
   PASS  crossings    9 of 9 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        36 of 36 items passed, 296 s
   PASS  corners      11 of 11 items passed, 299 s
   PASS  frozen       8 of 8 items passed, 351 s
   PASS  rtl          6 of 6 items passed, 400 s
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  gatesim      22 of 22 items passed, 603 s
   PASS  routing      5 of 5 items passed, 617 s
   PASS  constrained  19 of 19 items passed, 712 s
   PASS  exceptions   3 of 3 items passed, 712 s
   PASS  clocks       16 of 16 items passed, 712 s
   PASS  sdc          21 of 21 items passed, 713 s
   PASS  power        4 of 4 items passed, 743 s
   PASS  drc          3 of 3 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 825 s
   PASS  ir           2 of 2 items passed, 856 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS callander_bpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compares the routed design with the base's DEF and keeps the ports, the logic, the clock
tree, the outline, the placement, the pins and their order. Its exceptions are the update pins and the
109 moved cells by name, with the reason. It reported ``cells_moved=109``, ``nets_rerouted=220`` and no
cell added, removed or resized. The faults check is not applicable, because the project's own checks are
tested on damaged inputs in the base configuration only.

Before and after
----------------

The port figures come from ``eco/port_paths.tcl`` on the extracted final database, with the ECO
constraints (``build/eco/port_paths.txt``). The two base columns were timed by the same script on the base
database, once with the base constraints and once with those of the ECO.

====================================  =======================  ===================  =======================
Figure                                base, base budgets       base, ECO budgets    eco-01
====================================  =======================  ===================  =======================
update setup at SS                    +434.7 ps                +309.7 ps            +281.6 ps
update hold at FF                     +19.8 ps                 +19.8 ps             +23.5 ps
redirect setup at SS                  +467.6 ps                +342.6 ps            +342.6 ps
redirect hold at FF                   +11.8 ps                 +11.8 ps             +11.8 ps
setup WNS at SS (sign-off)            +24.7 ps                 \-                   +24.7 ps
hold WNS at SS, TT, FF (sign-off)     +33.9, +18.3, +9.6 ps    \-                   +33.9, +18.3, +9.6 ps
port-register skew at SS              19.1 ps                  \-                   19.1 ps
mean clock arrival at SS              206.4 ps                 \-                   206.4 ps
static IR drop                        2.87%                    \-                   2.87%
signal wire                           328,187 um               \-                   329,185 um
vias                                  404,429                  \-                   404,672
router violations, DRC                0, 0                     \-                   0, 0
standard cells, area                  33,738, 5,139 um2        \-                   33,738, 5,139 um2
====================================  =======================  ===================  =======================

The update paths lost 28 ps to the longer wires from the east edge, and their hold at FF rose by 4 ps.
The worst paths of the design are those of the base: ``pred_ready`` to tagged table 1's read address for
setup, and the ring node's counter scan path for hold.

Own checks and what was not run
-------------------------------

On the ECO's final netlist the scan shift simulation passed through all 9 chains, the four-state reset
check passed on the RTL and on the netlist, and the SLVT share is 1.2% of 33,738 cells. The floorplan and
scan rule check was not run on the ECO, because it holds the placed design to the base's pin sides, and
the update bus is now on the east edge by design. The timing models of the ECO (``make eco-views``) were
written for SS, TT and FF but are checked by nothing. ``make signoff`` was not run as a whole from a clean
checkout with the ECO included. A later ``make eco``, after a comment change in the ECO constraints, ran
the ECO stage again and wrote the same DEF and GDS byte for byte.
