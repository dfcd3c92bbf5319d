timing-02: ``pred_valid``'s output setup, traced in release 1.1 and in the speed grade
======================================================================================

Run record release-1.1 left two things on ``pred_valid``'s output setup untraced: why the repair after
global routing started from 3.7 ps of setup slack, and the what-if that puts the path's four cells back
to their release 1.0 masters. The plan estimated the same output at about +19 ps at 1.111 ns. This record
traces both on release 1.1's layout, which the base rebuilds byte for byte, and times the output on the
speed grade's layout of run record grade-01. It changes nothing in the design or the flow.

The base revision of release 1.1 was timed from its final database (``build/final``) with the sign-off
command's own SS parasitics, written by ``signoff run signoff/callander_bpu.toml --only parasitics`` (log
``signoff_base.log``, parasitics check passed, 3 of 3 items). The grade was timed in the same way on the
parasitics of its full sign-off run (``build/signoff_900``). The scripts are in ``runs/timing-02`` and run
through ``make -f runs/timing-02/trace.mk``, with targets ``pred-valid``, ``grade-pred-valid``,
``repair-trace`` and ``vt-changes``. Every log named below is in the trace folder, by default
``build/timing-02``.

``pred_valid.tcl`` sets up its session as the command's timing session is set up: slow corner, functional
mode, propagated clocks, on-chip variation, the parasitics read before the constraints and again after
them. Two things had to be taken from the command's facts file rather than left to the layout tool's
timer. The command counts an output budget from the late clock arrival at its reference register, with no
clock reconvergence credit. The layout tool's timer takes the early arrival and adds the credit, which on
the base is 30.3 ps less (247.88 + 12.07 ps against 290.29 ps). The second is the register itself. The
two timers rank the clock arrivals a few fs apart, so the layout tool picks ``ras.g_entry[20].value_q[33]``
where the command picks ``ras.g_entry[13].value_q[28]``. Both lie within 0.04 ps of the command's mean of
269.21 ps (``signoff_base/timing/func/SS/sta.tsv``). On the command's parasitics the layout tool's own
basis gives +39.35 ps, the command's register +39.84 ps, and its late arrival +70.18 ps
(``pred_valid_base.txt``). So the budget is set against the clock edge, less the late arrival at the
command's register. A session of the command's own timing script on its own database, run outside ``trace.mk``, gave the same terms (late
arrival 290.38 ps, credit 0, slack +70.25 ps, ``signoff_session_check.log``). These two terms make the gap
between the flow's output slacks and the command's.

The path as the command times it
--------------------------------

The slack agrees with the command's own figure within 0.07 ps on the base and 0.03 ps on the grade. The
rest is the two timers' delays through the clock tree. Delays are in ps, and each stage is the wire into
a cell plus the cell (``pred_valid_base.txt``, ``pred_valid_900.txt``).

==========================================  ===============================  ===============================
Redirect path to ``pred_valid``             base, 1.25 ns                    grade, 1.111 ns
==========================================  ===============================  ===============================
slack, this script                          +70.18                           +121.64
slack, the command (``sta.tsv``)            +70.25                           +121.67
budget                                      810                              722.15
launch clock at ``redirect.valid_q``        288.53                           270.13
reference register, late clock              290.29, ``ras.g_entry[13]``      268.53, ``ras.g_entry[25]``
required                                    692.29                           619.38
clock to QN                                 102.43, SDFHx1_R (2.60 fF)       71.85, SDFHx2_SL (6.09 fF)
second stage                                78.53, ``rebuffer2382``          32.82, ``rebuffer2265``
                                            BUFx4_R (17.85 fF, 16 loads)     INVx3_SL (14.46 fF, 10 loads)
third stage                                 88.91, ``_28484_`` AND3x2_R      40.03, ``remap4567`` OR2x2_SL
                                            (11.14 wire, 5.95 fF)            (7.88 wire, 2.55 fF)
fourth stage                                none                             26.43, ``remap4568`` NOR2x2_SL
                                                                             (12.24 fF)
output buffer and the wire to the pin       63.71, ``output3990`` BUFx3_R    56.47, ``output3951`` BUFx3_SL
data path from the clock pin                333.58                           227.61
==========================================  ===============================  ===============================

On the grade the layout tool's own basis gives +102.99 ps, from ``update.g_queue[1].slot_q[30]``, and
+97.25 ps from the command's register (``pred_valid_900.txt``), so there the choice of register moves the
slack by 5.7 ps. Every cell on the grade's path is SLVT, and its data path is 106 ps shorter than the
base's. The grade's repair after global routing moved 880 cells to a faster threshold voltage and 447 to
a slower one, where the base's moved 35 faster and 1,254 slower (``vt_changes.py`` on the clock-tree and routed
DEFs, ``vt_changes.txt``).

Masters of release 1.0 on the same wires
----------------------------------------

``pred_valid.tcl`` swaps the path's cells to the masters listed in
``runs/timing-02/release_1_0_masters.tcl`` and times again. Nothing is extracted again, so every wire keeps
its resistance and capacitance as built, and only the swapped cells' pin capacitances change. The
parasitics were read once more after each swap, and each slack was the same. Slack in ps, on the
redirect path and on the worst path to the pin (``pred_valid_base.txt``):

==========================================  ==========  ==========  ======================================
Masters                                     redirect    change      worst to ``pred_valid``
==========================================  ==========  ==========  ======================================
as built                                    +70.18                  +70.18
register SDFHx1_L                           +99.41      +29.23      +92.28, from ``core_reset.second``
``rebuffer2382`` BUFx3_L                    +91.75      +21.57      +91.75
``_28484_`` AND3x2_L                        +95.18      +25.00      +95.18
``output3990`` BUFx2_L                      +75.32      +5.14       +75.32
``output3990`` BUFx3_L                      +84.98      +14.80      +84.98
all four, output BUFx2_L (release 1.0)      +148.13     +77.95      +119.40, from ``core_reset.second``
all four, output BUFx3_L                    +157.82     +87.64      +129.09, from ``core_reset.second``
==========================================  ==========  ==========  ======================================

With the release 1.0 masters the redirect path would gain 78 ps, and the limit would then be the path from
``core_reset.second``.

The AND3's arc C to Y (rising) is read from the slow libraries at the input slew that the path sees as
built (84.62 ps), and linearly interpolated as the timer does. On the path it takes 77.77 ps at 5.95 fF.
Delays in ps, without derate and with the late derate of 1.05:

=====================  ==================  ==================
Master                 1.8 fF              6.0 fF
=====================  ==================  ==================
AND3x2_L               39.78 (41.77)       53.36 (56.03)
AND3x2_R               57.77 (60.66)       74.85 (78.59)
=====================  ==================  ==================

The threshold voltage costs 18.9 ps at the old load and 22.6 ps at the new one, and the load costs 14.3 ps
on L and 17.9 ps on R (derated figures). Both are of the same size.

Why the repair at global route started from 3.7 ps
--------------------------------------------------

``repair_trace.tcl`` times ``select.block_q[94]`` to ``select.block_q[70]`` at three points, each in a
session set up as the stage's own script is: the placed design on the placement estimate with ideal
clocks, the clocked design (``build/cts``) on the estimate that its repair used, and the clocked design
after a global route held in memory, on the global-route estimate. The global route is run in a session
of its own because the router's result depends on the timing that the session holds. So run, it gives
the routing stage's own figures (setup WNS 3.7 ps at SS and 168.3 ps at FF, hold 15.6 and 0.7 ps,
``repair_route.log`` against ``build/route/route.log``).

=====================================  ==========  ===========================================================
Stage, slack in ps                     path        worst setup path at SS
=====================================  ==========  ===========================================================
placement, ideal clocks                +131.10     +8.14, ``pred_ready`` to ``select.block_q[63]``
after the clock tree and its repair    +83.32      +21.37, ``pred_ready`` to a direction table read address
at global route, before its repair     +3.67       +3.67, this path
=====================================  ==========  ===========================================================

The repair after the clock tree (9,447 resizes, 703 buffers inserted and 502 removed, ``build/cts/cts.log``)
rebuilt this path. It split the AND4 ``_33406_`` (120.9 ps at placement) into ``remap4717`` and
``remap4718``, moved ``rebuffer2392`` 56.4 um from its placed spot onto the path in place of
``rebuffer710``, and gave ``rebuffer1556`` ten loads where it had two. On the global routes the path loses
79.65 ps. The data path takes 79.09 ps of that, and the clocks only 0.28 ps (launch 15.72 ps later, capture
15.44 ps later). The nets that lose most, global routes against the clock tree's estimate
(``repair_route.txt``):

============  ================================================  ========  ========  ========  ===========
Net           driver, master at placement and now               cell      wire      stage     load (fF)
============  ================================================  ========  ========  ========  ===========
``_12803_``   ``_33536_`` AO21x1_L, not moved                   +23.91    +0.27     +24.18    10.38 +4.43
``_12654_``   ``remap4718`` AND2x2_SL, new after placement      +18.63    -1.09     +17.54    17.66 +7.82
``net2392``   ``rebuffer2392`` INVx1_R to INVx2_L, 56.4 um      +8.35     -0.41     +7.94     18.12 +3.21
``_12805_``   ``_33538_`` AO221x1_L, not moved                  +7.92     0.00      +7.92     3.03 +0.09
``net1556``   ``rebuffer1556`` INVx1_R to INVx3_L               +6.25     +1.27     +7.52     18.27 +5.06
``_12341_``   ``_33093_`` INVx1_SL to INVx2_L, 47.3 um          +4.21     -0.05     +4.16     17.03 -0.09
14 others                                                                           +9.83
============  ================================================  ========  ========  ========  ===========

The loss is in the drivers more than in the wires. The heavier loads that the global routes give the nets
that the repair after the clock tree built, and the slower edges that these pass on, slow the weak drivers
behind them. ``_33536_`` on ``_12803_`` alone takes 24.2 ps.

The repair at global route runs with ``-setup_margin 0``, but on global routes it still aims to keep
under 1% of the period (12.5 ps) in hand. It started at 3.7 ps, under that reserve, and so ran its whole
sequence, sizing every cell together and not only those of failing paths (``build/route/route.log``):

::

   at global route:
   slack slow: setup WNS 3.7 TNS 0.0, hold WNS 15.6 TNS 0.0
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    3.668 |        0.0 |      0 | select.block_q\[70\]$_DFFE_PP_/D
          1s |       0 |    1273 |        0 |      0 |    21 |    +0.1% |    0.076 |      -13.3 |      3 | select.block_q\[18\]$_DFFE_PP_/D
       final |      95 |    3083 |       86 |      0 |    51 |    +0.1% |   19.027 |        0.0 |      0 | pred_id[0]
   Resized 3083 instances: 1185 up, 0 up match, 211 down, 1687 VT

Between the clock tree's DEF and the routed DEF, 1,254 cells went to a slower threshold voltage, 35 to a
faster one and 492 changed size alone (``vt_changes.txt``). The four cells of ``pred_valid``'s path are
among the slower ones.

Not checked
-----------

Whether the power grid changed the global routes of these nets was not timed again. The release 1.0
layout is not built here, so its path was not split into terms again and the what-if starts from the
release 1.1 wires. The library delays of the AND3 are table figures at the total load, where the timer
drives an effective load through the wire's resistance.

Findings
--------

- Release 1.1's repair at global route started from 3.7 ps because the repair after the clock tree had
  rebuilt ``select.block_q[94]`` to ``select.block_q[70]``, and on global routes the heavier loads of the
  nets that it built slowed the weak drivers behind them by 79 ps; the clocks moved by 0.3 ps. Starting
  under its reserve of 1% of the period, the repair sized every cell together and sent 1,254 cells to a
  slower threshold voltage, ``pred_valid``'s four among them.
- With release 1.0's masters on the same wires the redirect path to ``pred_valid`` would have +148.1 ps,
  and the pin's worst path would be the one from ``core_reset.second`` at +119.4 ps. Of the AND3's loss,
  the threshold voltage and the load each take about 20 ps.
- In the speed grade ``pred_valid`` has +121.7 ps at SS in the sign-off command's timing, where the plan
  estimated about +19 ps from release 1.1's path. The grade's repairs built the path in SLVT and its
  repair at global route moved more cells to faster threshold voltages than to slower ones, so the data
  path is 106 ps shorter than release 1.1's.
