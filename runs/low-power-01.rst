low-power-01: the low-power revision against the compact derivative
===================================================================

The low-power revision has the compact derivative's function, outline and pins, with the write clocks of
19 register files and the read clocks of the side lookup's two gated by the macros' own enables. This
record sets the signed-off figures of the two side by side. The low-power figures come from its whole
sign-off run with ``--record`` in the working build folder on the layout of commit 377b8e2
(``make low-power-signoff RECORD=1``: SIGNOFF PASS, 29 passed, nothing pending, about 45 minutes beside other runs, then the
floorplan and scan rules, scan shift through the 9 chains, the four-state reset and the SLVT share,
all passed). The compact derivative's come from run record compact-01 and, for power by group, from
``signoff run signoff/callander_bpu_compact.toml --only power,ir`` on its layout as make builds it
(143.11 mW, equal to compact-01's). Clock figures are from ``make tree-report`` and
``make low-power-tree-report`` on each final layout. The picture is drawn by
``runs/compact-01/side_by_side.py`` from the two routed pictures at one scale.

.. image:: low-power-01.png
   :alt: the routed compact derivative (left) and the routed low-power revision (right), both 164.0 by
         109.4 um, with the same macro arrangement: target buffer along the north edge, direction tables
         in a split second row, side lookup and checkpoint in the south-west corner

Power
-----

On the workload at TT, by ``flow/power_groups.py`` on each run's figures and instance report:

================================================  ===================  ===================
Group (mW)                                        compact              low-power
================================================  ===================  ===================
register-file clock pins, ungated                 94.7 (44 pins)       49.5 (23 pins)
register-file clock pins, gated                   \-                   1.3 (21 pins)
register-file leakage                             2.8                  2.8
register-file stated power                        38.8                 38.8
clock tree, gates included                        1.9                  1.7
sequential                                        2.4                  2.4
combinational                                     2.2                  2.2
total                                             143.1                99.0 (-30.8%)
================================================  ===================  ===================

The revision saves 44.1 mW, of which 43.9 mW is the clock pins that the enables' duty predicted (run
record low-power-duty), against the goal of at most 115 mW. The largest consumers besides the
register files are the checkpoint's three clock buffers (31.9, 27.1 and 25.9 uW), which repair sized
for the history restore, and leaf buffers of the tree at 18 to 21 uW; none is over 0.04% of the
total, so nothing else was changed (run record low-power-route-01).

Timing
------

Slack in ps at each corner, with the worst path of each.

=====  ========================================================  ==========================================================
Check  ``callander_bpu_compact``                                 ``callander_bpu_low_power``
=====  ========================================================  ==========================================================
setup  SS +24.1: pred_ready to ``dir.held_row_q[17]``            SS +31.8: pred_ready to ``dir.held_row_q[3]``
setup  TT +120.2, FF +171.1: pred_ready to tagged table 2 high   TT +126.6, FF +174.3: pred_ready to tagged table 2 high
hold   SS +27.3: ``ras.pointer_q[2]`` to ``ras.pointer_q[1]``    SS +33.1: pred_ready to ``select.effect_valid_q``
hold   TT +17.5                                                  TT +20.4: ``scan_in[8]`` to ``ring_reset.first``
hold   FF +9.3: btb group 0 write entry to way 0's write input   FF +7.3: btb group 1 write entry to way 0's write input
shift  SS +178.2                                                 SS +113.4
=====  ========================================================  ==========================================================

The loop's read clocks stay ungated, so its paths are those of the compact derivative; both are bound
at SS by ``pred_ready`` into a direction table's held-row register. The worst hold at FF is again at a
target buffer write input, 2.0 ps nearer the bound than in the compact derivative.

Clock
-----

=============================================  ===================  ===================
Figure                                         compact              low-power
=============================================  ===================  ===================
clock buffers and gates on clk                 395 + 73             423 + 94
clock wire on clk (um)                         15,683               18,228
insertion delay, sign-off (ps)                 258.5                237.6
register arrivals, mean and spread (ps)        259.1, 26.0          237.3, 29.7
skew at the port registers (ps)                13.8                 15.2
clock skew, sign-off (ps)                      26.8                 29.1
=============================================  ===================  ===================

The 21 new gates each take the place of a register file's clock buffer, and 17 register files get a
``BUFx5`` on their ungated read clock. The tree report holds each register file's two pins within the
8 ps of the specification (section Clock balance) at every corner, with the write registers' mean clock
beside them:

======================================  ===========  ===========  ===========  ==========================
Register files                          pins, SS     pins, TT     pins, FF     write registers less wclk,
                                                                               SS
======================================  ===========  ===========  ===========  ==========================
target buffer, 8 (``wclk`` gated)       1.8 to 2.7   1.4 to 2.3   0.9 to 1.6   +5.1 to +11.5
direction tables, 9 (``wclk`` gated)    0.9 to 1.9   0.6 to 1.5   0.5 to 1.0   -15.2 to +14.8
side lookup, 2 (both gated)             0.1 to 0.4   0.1 to 0.3   0.1 to 0.3   +10.4, +10.9
checkpoint, 3 (one buffer)              0.6          0.5          0.5          +3.9 to +15.9
======================================  ===========  ===========  ===========  ==========================

On every gated register file with an ungated read clock, ``wclk`` comes 0.9 to 2.7 ps before ``rclk``
at SS. In the compact derivative the pins share a net and are within 0.6 ps, and its write registers
lie 8.1 ps before to 25.8 ps after the macro's clock at SS.

Hold buffers by channel
-----------------------

Hold buffers at each channel's register files' write inputs in the final layouts, against the
channel's sizing (run record low-power-place-01 gives them after the tree as well):

=============================================  =====  =======  =========
Channel                                        Sized  compact  low-power
=============================================  =====  =======  =========
target buffer, west edge (group 0 way 0)       34     5.0      36.3
target buffer, group 0 ways 1 and 2            85     33.0     61.0
target buffer, group 1 ways 1 and 2            85     66.2     13.5
target buffer, east edge (group 1 way 3)       34     84.0     8.8
side lookup                                    14     4.0      2.0
checkpoint                                     114    60.0     60.7
tagged tables 0, 1, 2 and 3                    114    39, 42,  53, 46,
                                                      18, 3    1, 4
all                                                   354.2    286.3
=============================================  =====  =======  =========

Outline and cells
-----------------

=======================================  ======================  ======================
Figure                                   compact                 low-power
=======================================  ======================  ======================
die (um), pins                           163.998 x 109.350, 311  the same (``make check-abstracts``)
utilization, floorplan and sign-off      60.94%, 63.9%           61.10%, 64.3%
synthesized standard cells               26,819                  27,275
placed cells (sign-off's count)          32,238                  32,848
standard-cell area (um2)                 5,053.7                 5,112.7
hold buffers                             1,605                   1,647
SLVT share, final netlist                4.3%                    1.9% (2.6% synthesized)
wire length (um)                         312,735                 314,100
vias                                     419,152                 424,949
static drop, VDD and VSS                 1.09% (7.62 mV),        0.99% (6.95 mV),
                                         0.96% (6.73 mV)         0.73% (5.13 mV)
stock-class DRC markers, not judged      40,340                  42,078
=======================================  ======================  ======================

The synthesized netlist carries the 21 gates and is otherwise its own synthesis of the same function,
456 cells larger. The drop falls with the power that the register files no longer draw.

What was not compared
---------------------

Dynamic drop, and timing with other than the typical-only register-file views, were analysed for
neither part. LVS takes the register files as black boxes in both. The power and the drop rest on the
register files' Liberty power and their stated power, and the activity on a run without cell delays.
Three mutants survive on the low-power copy, where two survive on the compact derivative: 27 of 30
and 20 of 20 in control logic are caught (compact: 28 of 30 and 20 of 20). They are numbers 6 and 23, argued equivalent in release 1.0, and number 15, a target buffer
way's ``wen_in`` held at 1, which the gate on its ``wclk`` makes unobservable in the functional mode,
since the macro sees a write clock edge only when its enable is high. It is argued here and not
proved.

Hand-off
--------

``make handoff`` built ``build/handoff/low_power`` with every view and its manifest, beside the six other
revisions' folders of the same working build. ``runs/low-power-01/handoff-manifests.txt`` keeps the seven
manifests (written by ``flow/manifest.py`` at commit 804bfad). The compact derivative's files equal the
sums that run record release-1.4 lists, and the ECO 2 revisions' those of run record release-1.3; the
base, ECO and grade revisions' files equal the sums that earlier records list, whose GDS sums no record
gives. Their clock-tree databases, rebuilt after the clock-tree stage gained the low-power revision's path,
equalled the earlier ones byte for byte, so no later stage was redone.
