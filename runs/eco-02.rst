eco-02: the ECO revision on the new base
=========================================

The ECO revision was rebuilt by ``make signoff RECORD=1`` from a clean clone of commit 851c0fe, on the
routed base of signoff-05 (``build/final/callander_bpu.odb`` with its SPEF). The ECO stage
(``eco/eco.tcl``) took 30 s at 4 threads, the final database 9 s and the GDS 9 s. The ECO's script,
constraints and configuration are those of eco-01, except that the frozen check's exceptions are now
written from the comparison by ``make eco-except``, since the cell names follow each synthesis, and the
configuration plants four faults of its own.

.. image:: eco-02.png
   :alt: south-east corner of the ECO revision, with the update pins on the east edge, their port buffers
         beside them and the wires back to the update registers

Change
------

The 125 update pins moved from the south edge to the east edge on M4 in the same order, and the buffer
behind each pin moved beside it. On this base the moved paths needed hold repair at the fast corner, so
the repair step, still limited to the cells between the update and redirect pins and their first
registers, added 24 hold buffers and resized 8 (eco-01 needed none). Only those cells and the 282 nets
that touch them were routed again, with no violation. The comparison (``build/eco/comparison.txt``):

::

   clock buffers and gates: 601 in the base, 601 after the ECO, 603 clock nets
   clock tree: unchanged
   standard cells in the base: 35762 (fill and taps aside)
   added 24, removed 0, resized 8, moved 117
   touched: 141 of 1430 allowed (0.39% against 4%)
   pins: 311 in the base, 125 added, removed or moved
   COMPARISON PASS

Sign-off
--------

::

   PASS  frozen       8 of 8 items passed, 304 s
   PASS  faults       4 of 4 items passed, 69 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS callander_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check found no change to the ports, the logic, the clock tree, the outline or the placement
beyond the listed exceptions (the update pins and the 117 moved or resized cells), and reported 24 cells
added, 8 resized, 117 moved and 282 nets routed again. The four ECO faults each failed their check: an
update pin moved back south and two update bits swapped (the ECO's floorplan rules), and a clock buffer
moved and one cell in ten moved (the comparison).

The project's own checks then ran on the ECO. The floorplan and scan rules, now held against the base,
passed: update pins on the east edge within 20 um of the south-east corner in the base's order, outline,
macros and the other 186 pins as in the base, and the ECO reserve at 0.8% density against 45.9%. The scan
shift simulation passed 9 chains with 0 mismatches, the four-state reset check passed on the RTL and the
netlist, and SLVT cells are 3.9% of the final netlist.

Before and after
----------------

The port figures come from ``eco/port_paths.tcl`` on the extracted final databases. The two base columns
were timed on the base of signoff-05, once with the base constraints and once with those of the ECO.

====================================  =======================  ===================  =======================
Figure                                base, base budgets       base, ECO budgets    eco-02
====================================  =======================  ===================  =======================
update setup at SS                    +491.2 ps                +366.2 ps            +356.1 ps
update hold at FF                     +19.4 ps                 +19.4 ps             +20.9 ps
redirect setup at SS                  +426.4 ps                +301.4 ps            +301.3 ps
redirect hold at FF                   +21.4 ps                 +21.4 ps             +23.0 ps
setup WNS at SS (sign-off)            +31.2 ps                 \-                   +31.8 ps
hold WNS at SS, TT, FF (sign-off)     +27.1, +16.5, +10.1 ps   \-                   +27.1, +16.5, +10.1 ps
port-register skew at SS              9.0 ps                   \-                   9.0 ps
mean clock arrival at SS              266.9 ps                 \-                   266.9 ps
static IR drop, power                 2.87%, 143.2 mW          \-                   2.87%, 143.2 mW
signal wire                           339,015 um               \-                   340,060 um
router violations, DRC                0, 0                     \-                   0, 0
standard cells, design area           35,762, 10,980 um2       \-                   35,786, 10,982 um2
====================================  =======================  ===================  =======================

The update paths lost 10 ps to the longer wires from the east edge. The worst paths of the design are
those of the base.

Not run: the ECO's timing models (``make eco-views``) are written for SS, TT and FF but checked by
nothing, and the port paths are timed by ``make eco``, which ``make signoff`` does not call, so the figures
above come from the same database in the working build.
