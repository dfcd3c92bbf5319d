signoff-01: first sign-off of the routed design
===============================================

The first routed design (route-02 as first routed clean, before the port buffers) went through the
sign-off command in full: ``make signoff``, which runs ``signoff run signoff/callander_bpu.toml --out
build/signoff`` on the synthesized netlist, the final DEF and the merged GDS. The run took 802 s (13.4
min) on the shared machine, with the machine's memory in use under 10 GB whenever it was looked at. The
configuration gives the command twice its own time-outs (``patience = 2``), which no check came near.

.. image:: route-02.png
   :alt: routed design, with the target buffer along the north edge, the second row split around the
         centre, the side lookup and checkpoint in the south-west corner, and the signal wires on M2 to M7

The picture shows the routed design as it was signed off again in signoff-02. It differs from this run's
only by the port buffers and the hold buffers that the later repairs moved.

Verdict
-------

::

   SIGNOFF FAIL callander_bpu (not signed off): 25 passed; failed: mutants, structure, electrical, faults,
   record; not applicable: frozen, antenna, rebuilt, levels

The failing lines:

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
         update_not_taken[0], update_not_taken[1], update_not_taken[2], update_reserved[0], update_reserved[1]
         and 11 more
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 6 pins over; worst hold8064/Y 0.4249 ns (at most 0.32), hold8094/Y 0.4247 ns
         fail slew/shift/SS: 6 pins over; worst hold8064/Y 0.4249 ns (at most 0.32), hold8094/Y 0.4247 ns
         fail port_buffers: 25 ports meet logic with no buffer or pad between: pred_ready, redirect_valid,
         ring_in_data[0], ring_in_data[10], ring_in_data[11] and 20 more
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   ERROR faults       4 of 7 items passed
         error macro_overlap: the command fails without the fault: [...] build/place/macro_overlap.def does
         not exist.
         error constraint_unmatched: the command fails without the fault: make[1]: *** [Makefile:103:
         check-place] Error 1
         error fetch_pin_east: the command fails without the fault: make[1]: *** [flow/layout.mk:132:
         check-floorplan] Error 1
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for callander_bpu: run once with --record, and commit it

Diagnosis
---------

**Slew.** Six hold buffers (BUFx2) drive 0.42 ns edges at SS against the library's 0.32 ns (0.26 ns at TT,
which passes). Each drives one bit of a register file's write mask, whose net reaches 16 mask pins of the
macro. Hold repair put these buffers in after the last slew repair, both in the clock tree stage and on
the global routes, so nothing resized them. Both stages now repair slew again after hold and run one more
hold pass after that; the flow's own report of slew, capacitance and fanout is then empty.

**Port buffers.** Placement puts no buffer on the ports. The inputs that hold repair had buffered passed,
and 25 others, among them ``pred_ready``, ``redirect_valid`` and the ring inputs, reached gates or
registers straight from the pin. The clock tree stage now buffers every port that switches before it
builds the tree (198 inputs and 93 outputs).

**Unread inputs.** ``update_not_taken[2:0]``, ``update_reserved[8:0]`` and ``update_target[47:44]`` are
unread by design, and the interface document lists each with its reason. The configuration has no
``[[allow]]`` entry of kind ``unread_input`` for them. This is not a layout matter and stays open.

**Mutants.** The testbench catches 23 of 30 mutants, against 85%. The survivors sit in the return stack
(placeholder waits, pointer restore, entry values), the ring node's counter snapshot, the tagged tables'
write value, the direction unit's held selection and the select's effect register. This belongs to the
testbench and stays open.

**Faults.** Three of the project's planted faults fail in their clean run: the command of each names the
damaged input (``build/place/macro_overlap.def``, ``build/place/sdc_unmatched.sdc``,
``build/place/fetch_pin_east.def``), which is absent or already damaged before the fault is built. The
fault entries need a command that reads the intact input when no fault is built. This stays open.

**Record.** No run with ``--record`` has been made, so ``runs/signoff.csv`` has no row. This stays open.

What passed
-----------

===================================  ========================================================
Check                                Figure
===================================  ========================================================
slack, setup SS                      +31.0 ps, ``pred_ready`` to a target buffer read address
slack, output setup SS               +50.4 ps, ``select.block_q`` to ``pred_start[12]``
slack, hold SS / FF                  +25.2 ps / +4.3 ps (``pred_ready`` to a direction table's address)
clocks, port-register skew at SS     15.8 ps of 62.5 ps (364 port registers), mean arrival 220.3 ps
clocks, clock-pin slew at TT         28.4 ps of 60 ps
routing                              0 router violations, 328,706 um of signal wire
drc                                  0 violations; 30,862 stock markers in 14 rules, not judged
lvs                                  passed, register files as black boxes
ir                                   2.87% (20.1 mV) against the specification's 3%
power                                142.8 mW, of which 136.5 mW in the register files
bench, equiv, rtl, gatesim           passed; 1.0 blocks per cycle, redirect in 3 cycles
===================================  ========================================================

The flow's own timing of the same database on its own extraction gave +19.0 ps of setup at SS and +5.5 ps
of hold at FF, within 12 ps and 1.2 ps of sign-off's.

Not checked
-----------

The DRC deck ran on 44 of the die's 216 windows, as the command does for a die of this size. The register
files have no layout and only a typical timing view, so their paths, power and drop are estimates. The
static drop leaves 0.13 points of margin to the limit.
