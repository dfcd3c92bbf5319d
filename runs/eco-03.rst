eco-03: the ECO revision on the base of signoff-06
==================================================

The ECO revision was built by ``make signoff RECORD=1`` from a clean clone of commit a007c8c, on the routed
base of signoff-06 (``build/final/callander_bpu.odb`` with its SPEF). The ECO stage (``eco/eco.tcl``) took
31 s at 4 threads, the final database 13 s and the GDS 13 s. Its script, constraints and configuration are
those of eco-02, with the frozen check's exceptions written from the comparison by ``make eco-except`` for
the new base. The run then built the hand-off folder of the revision and read its views back.

.. image:: eco-03.png
   :alt: south-east corner of the ECO revision, with the update pins on the east edge, their port buffers
         beside them and the wires back to the update registers

Change
------

The 125 update pins moved from the south edge to the east edge on M4 in the same order, and the buffer
behind each pin moved beside it. On this base the moved paths met hold at every corner without repair,
so no cell was added or resized (eco-02 added 24 hold buffers). The 109 moved cells and the 234 nets that
touch them were routed again. The comparison (``build/eco/comparison.txt``):

::

   clock buffers and gates: 601 in the base, 601 after the ECO, 603 clock nets
   clock tree: unchanged
   standard cells in the base: 32825 (fill and taps aside)
   added 0, removed 0, resized 0, moved 109
   touched: 109 of 1313 allowed (0.33% against 4%)
   pins: 311 in the base, 125 added, removed or moved

Sign-off
--------

::

   PASS  frozen       8 of 8 items passed, 266 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 79 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS callander_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check found no change to the ports, the logic, the clock tree, the outline or the placement
beyond the listed exceptions (the update pins and the 109 moved cells). The outline goal passes on this
revision too. The four ECO faults each failed their check, as in eco-02.

The floorplan and scan rules, held against the base, passed: update pins on the east edge in the base's
order, the other 186 pins where the base has them, and the ECO reserve at 0.8% density against 44.0%. The
scan shift simulation passed 9 chains with 0 mismatches, the four-state reset check passed on the RTL and
the netlist, and SLVT cells are 3.3% of the final netlist. ``make signoff`` now builds the port paths below
and the ECO's timing models, and the read-back of the models and the abstract passed (run record
release-1.0 gives its figures).

Before and after
----------------

The port figures come from ``eco/port_paths.tcl`` on the extracted final database.

====================================  =======================  =======================
Figure                                eco-02                   eco-03
====================================  =======================  =======================
update setup at SS                    +356.1 ps                +349.0 ps
update hold at FF                     +20.9 ps                 +21.7 ps
redirect setup at SS                  +301.3 ps                +300.1 ps
redirect hold at FF                   +23.0 ps                 +23.9 ps
setup WNS at SS (sign-off)            +31.8 ps                 +28.8 ps
hold WNS at SS, TT, FF (sign-off)     +27.1, +16.5, +10.1 ps   +28.5, +16.5, +10.7 ps
port-register skew at SS              9.0 ps                   9.1 ps
static IR drop, power                 2.87%, 143.2 mW          2.87%, 143.1 mW
signal wire                           340,060 um               332,135 um
router violations, DRC                0, 0                     0, 0
cells added, resized, moved           24, 8, 117               0, 0, 109
====================================  =======================  =======================

Not run or not judged: as in signoff-06, antenna rules, the DRC deck beyond the 44 windows that the
command draws, and LVS inside the register files.
