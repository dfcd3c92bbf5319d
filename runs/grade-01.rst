grade-01: first routed trial of the 900 MHz speed grade
=======================================================

The speed grade is the frozen RTL at ``RAS_DEPTH`` 48 built again from synthesis on at 1.111 ns, in the
ECO revision's outline and pins, into ``build/grade_900`` with ``design_900.json``. This trial ran the
flow as it stands for the 800 MHz revisions, with scan flip-flops, clock gates, OCV and uncertainty in
and no change for the grade but its constraints file and its pin table: ``make grade-layout``, ``make
handoff``, ``make grade-signoff`` (the sign-off command into ``build/signoff_900``, then the floorplan
and scan rules and the scan, reset and SLVT checks on the final netlist), ``make check-abstracts``,
``make check-views``, and the reports ``make grade-group-report``, ``grade-hold-report``,
``grade-tree-report`` and ``grade-scan-enable-report``. Everything ran at 4 threads on commit 8db3a46
with the configuration's fault and pending rows that the next commit adds. The flow took 5 minutes
from the floorplan to the timing models (place 28 s, clock tree and repair 112 s, global and detailed
routing with repair 98 s).

The trial met every timing group of the plan without a change to the RTL, the floorplan or the clock
tree, so it became the grade's layout, and release-1.2 rebuilt it from a clean checkout. The one
failure is the locked testbench's ring run, whose cause lies in the testbench (below).

.. image:: grade-01.png
   :alt: routed speed grade: the macros where the 800 MHz revisions have them, the update pins on the
         east edge near the south-east corner, and the signal wires on M2 to M7

Synthesis and floorplan
-----------------------

Synthesis at 1.111 ns gave 26,923 standard cells (26,871 at 1.25 ns), 6,217 flip-flops, and 3.9% of
the cells in SLVT (2.1% at 1.25 ns); its own estimate, before any repair and with ideal clocks, was a
worst slack of -91.4 ps. The floorplan script fixes the outline from the ECO revision's abstract and
derives the macro positions and channels by query from the netlist. For this netlist they came out
where the 800 MHz revisions have them: the macro positions in the final DEFs are equal, and so is the
power grid, which the same script builds over the same macros. ``flow/pins.py`` places every pin from
the table of the ECO revision's abstract. Utilization at the floorplan is 52.15% (52.04% at 1.25 ns),
inside the band of 52 +- 1, so synthesis at the shorter period added about 22 um2 of cells, far from the
190 um2 that would leave the band (review finding S4).

Repair
------

Slack in ps, from the flow's own timing at SS and FF, with the placement estimate after the clock
tree and the global routes' estimate at global route:

=======================================  =====================  =====================
Stage                                    setup SS, hold FF      cells changed
=======================================  =====================  =====================
after the clock tree, before repair      -24.1, -27.9
after the clock tree's repair            +1.8, +10.0            8,574 resized (6,233 to another
                                                                threshold voltage), 769 buffers in,
                                                                526 out, 1,024 hold buffers
at global route                          -2.4, -1.6
first setup repair at global route       +17.6                  2,421 resized (1,394 threshold
                                                                voltage), 99 buffers in, 105 out
hold repair                              -52.2 (265 endpoints)  393 hold buffers, 240 resized
second setup repair                      +2.4                   1,945 resized (1,037 threshold
                                                                voltage), 179 buffers in, 130 out
after repair at global route             +2.3, +10.1            59 more hold buffers
=======================================  =====================  =====================

After the first setup repair at global route, the hold repair found 104 endpoints and ended its table at
-16.3 ps on ``pred_ready`` to ``dir.g_tagged[1].table_unit.low_macro.macro/raddr_in[1]``, reporting that
it could not meet every hold check within its margin: ``pred_ready`` has a minimum input delay of 0 and
the macros need 50 ps of hold on their inputs. Its buffers sit on the paths whose setup review finding
S1 names, and setup fell from +17.6 to -52.2 ps on 265 endpoints, which the second setup repair won back
(table above). The route had one gcell edge one
track over capacity (M6), and the detailed router ended with no violation.

Worst path of each group
------------------------

Each group's worst setup path at SS in the flow's timing of the routed layout with its own extraction
(``make grade-group-report``, ``build/grade_900/reports/groups.txt``), against the plan's estimate at
1.111 ns. Cells counts the cells on the path, SLVT those of them in SLVT. The flow times output ports
from another reference register than the sign-off command does (run record timing-02), so the output
rows are on the flow's basis; the sign-off figures follow the table.

================================================  ===========  =========  =====  =====
Group                                             plan, est.   trial      cells  SLVT
================================================  ===========  =========  =====  =====
``pred_ready`` to a target buffer read address    about -21    +11.0      9      8
``pred_ready`` to a direction table read address  about -25    +12.6      10     8
``pred_ready`` to B (``select.block_q``)          about -1     +17.0      11     11
``pred_valid`` behind the registered redirect     about +19    +98.9      3      3
the other fetch outputs                           \-           +81.2      1      0
update queue to the offer register                about -114   +59.2      24     13
B to B (the loop)                                 \-           +133.8     17     13
checkpoint read to the folded histories           about -30    +91.9      17     8
return-stack pointer into B                       about -29    +156.8     18     10
history leaving the fold window                   about -18    +124.5     19     9
target buffer read data to B                      \-           +228.1     12     8
direction read data to B                          \-           +207.2     15     12
B to a target buffer read address                 \-           +196.2     15     6
to a register-file write input                    \-           +562.8     4      2
ring counters                                     \-           +201.8     18     1
redirect inputs                                   \-           +199.4     3      0
update inputs                                     \-           +212.2     3      2
================================================  ===========  =========  =====  =====

The plan's group of the loop's fall-through adder (about -55) has no row of its own: its paths run
from B to B, so the row B to B bounds it. The register-to-register groups came out far better than the
plan's estimates, which moved placement slack at 1.25 ns down by 139 ps: the flow's repair works on the
paths that miss at the current period, and at 1.111 ns it moved many of their cells to faster
threshold voltages (the SLVT column).

The sign-off command's timing of the same layout, with its own extraction: setup +14.7 ps at SS
(``pred_ready`` to ``btb.held_row_q[1]``), +15.3 ps to a target buffer read address, +17.0 ps to a
direction table's, +96.4 ps at TT and +138.3 ps at FF; output setup +105.8 ps at SS
(``pred_start[47]``), and ``pred_valid`` +121.7 ps (run record timing-02); hold +28.8, +17.8 and +7.3 ps
at SS, TT and FF, the last on ``pred_ready`` to a direction table's read address. In the shift mode
setup is +242.2 ps at SS, ``scan_en`` to ``side.write_entry_q[0]`` under the shift mode's bound of
1.25 ns (review finding S2); under a bound of 1.111 ns the same path would keep about +103 ps.

Means tried, in the order of the plan
-------------------------------------

None beyond what the flow does for every configuration was needed, so nothing else was tried:

- Threshold voltage: the repairs moved cells to L and SL, as the table above counts. SLVT is 8.5% of
  the final netlist (2,787 of 32,637 cells), LVT 9.7%, against the limit of 28%.
- Sizing, placement of the loop's logic and the return-stack top, useful skew and the floorplan: not
  used. The address mux and ``pred_ready`` buffer beside each macro group and a later macro clock (review
  finding S1) were not needed. A later macro clock would also have cost hold on the read addresses,
  which already hold the worst hold at FF (+7.3 ps).
- No RTL change, so no patch, equivalence proof or review row for one.

Measured on the routed trial
----------------------------

=============================================  =====================================================
Item                                           speed grade, this trial
=============================================  =====================================================
standard cells, routed (fill and taps aside)   32,637, 5,102.3 um2, 54.91% utilization
hold buffers                                   1,469 (669 at register-file write inputs, 136 at their
                                               read inputs, 465 at input registers)
clock buffers and gates                        396 buffers and 73 gates on ``clk``, 12 buffers on
                                               ``ring_clk``
mean clock arrival at the port registers, SS   250.6 ps (the goal is at most 350 ps)
port-register skew, SS                         7.9 ps (at most 55.6 ps)
register clock-pin slew, TT                    29.2 ps (at most 60 ps)
power on the workload, TT                      160.7 mW, of which 153.3 mW is the register files'
static drop                                    1.16% (8.12 mV) on VDD, 1.23% (8.62 mV) on VSS
signal wire                                    328,259 um, M2 to M7
=============================================  =====================================================

The plan estimated the drop at about 1.2% a rail. It rose from 1.04% and 1.10% at 800 MHz with the
register files' power, which the locked limits scale with the clock, and stands at the same places,
a target buffer macro on the north edge for VDD and direction table 3's upper half for VSS.

The sign-off run
----------------

::

   SIGNOFF FAIL callander_bpu_900 (not signed off): 25 passed; failed: gatesim, record; open: bench,
   coverage, mutants; not applicable: frozen, antenna, rebuilt, levels

Every check of the layout, timing, clocks, crossings, equivalence, power, drop and DRC passed, and so did
the goals (die 20,885.6 um2 within 20,885 to 20,886, insertion delay 250.6 ps) and the configuration's
fault, a VDD pin moved in the grade's abstract, which ``make check-abstracts`` caught. ``gatesim`` failed on the
ring run's two items, synthesized and final netlist, because the pending list did not name them yet, and
``record`` had no row of the grade yet in ``runs/signoff.csv``; the release run writes it. The project's own checks passed
on the grade: floorplan and scan rules, scan shift through the 9 chains with 0 mismatches, the reset
check on the RTL and the final netlist, and the SLVT share. ``make check-abstracts`` found the grade's
outline and all 311 pins equal to the ECO revision's abstract, and ``make check-views`` found its models
within 1.1 ps of flat timing at SS, TT and FF.

The DRC deck's markers of the classes that stock blocks break, which the command does not judge:

::

   21897 V7.M8.AUX.2     6282 V5.M6.AUX.2     5822 V4.M5.AUX.2     4104 V6.M7.AUX.2
    2474 V2.M3.AUX.2     1892 M1.S.2          1871 LIG.S.4-5       1476 M4.S.5
     488 LIG.LISD.S.7     334 M5.S.5           153 V0.S.1            99 GATE.S.1
      19 M4.S.3            13 M4.S.4

The ring run of the locked testbench
------------------------------------

The locked testbench failed one of its 12 runs at 1.111 ns, the ring run (``+test=ring +seed=9``), with
42 errors, the first of them:

::

   ERROR 20193300 cycle 18159: counter 4 read 1076, expected 1074 to 1074
   ERROR 20233300 cycle 18195: counter 5 read 31, expected 34 to 34
   ERROR 24833300 cycle 22332: bench: flush request at the end of a sweep
   ERROR 35065808 cycle 31534: pred_valid 0, expected 1 (N 1, block m 0, kind 0 known 0)

The same run passes at 1.25 ns. ``runs/grade-01/ring_probe.sh`` builds the testbench with the sign-off
command's simulator and flags (``tools/ring_probe.mk``), once as locked and once as a copy whose only
change is the time precision of its first line, 1 fs for 1 ps, and runs the ring run with a monitor bound
to the design (``runs/grade-01/ring_monitor.sv``) that logs each flush's header, data flits, capture in the
core and sweep. Its output is ``runs/grade-01/ring_probe.txt``:

=================================================  ===========  ==========  ==============
Ring run, seeds 1 to 12                            period       clock seen  runs passing
=================================================  ===========  ==========  ==============
locked testbench                                   1.111 ns     1.112 ns    0 of 12
copy at 1 fs precision                             1.111 ns     1.111 ns    8 of 12
locked testbench                                   1.25 ns      1.25 ns     12 of 12
copy at 1 fs precision, seed 9 alone               1.112 ns     1.112 ns    1 of 1
=================================================  ===========  ==========  ==============

The cause is in the testbench. With a precision of 1 ps it rounds its half period of 0.5555 ns to 0.556
ns, so its clock runs at 1.112 ns (the sign-off command's bench item says so: "period_ns is 1.111; the
runs applied 1.112 ns"), while its model converts times to cycles and back at 1.111 ns. By the flushes of
the ring run, at 19.7 to 35.1 us, the two are 16 to 28 cycles apart, and the model's windows for the
sweeps and for the update counters fall that far from where the design's sweeps run: sweeps start up to
26 cycles before the model's earliest cycle. The same testbench passes seed 9 where its clock and its
model agree, at exactly 1.111 ns in the copy and at 1.112 ns. In the copy at 1.111 ns, the four seeds
that fail fail only on the testbench's check of its own stimulus, "flush request at the end of a sweep".

The drift also moves the testbench's second flush request of each pair, which it sends once its model
sees the first sweep running and which it expects to start nothing, towards the end of the design's
sweep. There it finds a weakness of the design, which holds at every period: a flush request whose header
arrives in the last 6 to 27 ns of a running sweep reaches the core after that sweep has ended, through
the crossing that carries ``CONTROL``, and starts a second sweep. The interface document says that a
flush request that arrives while a sweep runs starts no second one. With the locked testbench at 1.111
ns, 33 of 35 second requests that arrived during a sweep started a second sweep; with the copy at
1.111 ns, 11 of 48 did, in 8 of the 12 seeds, and the testbench noticed none of them; at 1.25 ns none
of 48 arrived in that window. Which of the errors come from the second sweeps and which from the
misplaced windows was not separated. The design's other ring bounds held in every run: a write of
``CONTROL`` reached the core 12.2 to 33.6 ns after its data high flit, against the testbench's bound of
80 ns, and every sweep lasted 128 cycles.

The RTL is frozen for release 1.2 and is the same in all three configurations, and the locked
testbench can't be changed, so the ring run's four items stand in ``signoff/pending`` with this cause,
and the weakness stays open for a later revision of the RTL (for example, the core would hold a flush request
that its sweep's end overtakes, or the ring node would answer from the core's busy flag).

Open
----

- The ring run fails at 1.111 ns for the cause above, and the grade's ``bench``, ``coverage``,
  ``mutants`` and ``gatesim`` items stand in ``signoff/pending``; the grade is not signed off.
- A flush request whose header arrives in the last 6 to 27 ns of a running sweep starts a second
  sweep, in all three configurations, where the interface document says it starts none.
- Hold at FF is +7.3 ps on a read address, 3 ps less than at 800 MHz, held by the flow's hold margin
  of 10 ps.
