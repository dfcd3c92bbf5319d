compact-closure: placement density and the side lookup's grid
==============================================================

Two changes to ``flow/floorplan_compact.toml`` (commit 9a420e9) close the compact derivative after its first
routed trial t1 (run records compact-place-01 and compact-route-01). Trial t2 raised the placement density
alone (``build/compact_t2``), and trial t3 added the side lookup's grid (``build/compact_t3``). Both start
from the same synthesized netlist as t1 and the outline of run record compact-outline. The final build in
``build/compact`` equals t3, with equal DEF and GDS checksums.

.. image:: compact-closure.png
   :width: 400
   :alt: static drop of trial t3, VDD above VSS, 0 to 10.5 mV from blue to red, with both side lookup
         register files in the south-west now blue

Placement density (t2)
----------------------

At t1 the rows were 55.1% full on average against a target density of 0.60, so the placer spread the
block register's loop over the select region and the channels, and the placed loop missed by 83.8 ps (run
record compact-place-01). The target is now 0.73 (``[placement] density``), which keeps the headroom of about
18 points that 0.60 gives over release 1.1's 42.7%.

=============================================  ======================  ======================
Figure                                         t1, density 0.60        t2, density 0.73
=============================================  ======================  ======================
placed WNS, TNS at SS (ps)                     -83.8, -290.1           -41.4, -44.3
worst placed path                              ``block_q[93]`` to      ``block_q[110]`` to
                                               ``block_q[74]``         ``block_q[72]``
global route before repair, SS setup, FF hold  +25.5, -3.5             -9.8, -4.4
global route after repair, SS setup, FF hold   +3.9, +10.4             +14.7, +10.1
router edges over, first route and repaired    12, 4                   14, 11
sign-off setup WNS at SS, TT, FF (ps)          +16.2, +113.7, +165.8   +30.1, +128.0, +178.1
sign-off hold WNS at SS, TT, FF (ps)           +28.1, +18.7, +9.9      +34.2, +19.7, +9.2
setup WNS in shift mode at SS (ps)             +134.0                  +135.3
mean clock arrival at SS (ps)                  236.4                   269.6
port-register skew at SS (ps)                  19.0                    15.0
route stage (s)                                56                      123
=============================================  ======================  ======================

The placed figures come from each trial's placement log, the global route's from its route log, and the
sign-off figures from ``build/signoff_compact_t1`` and ``build/signoff_compact_t2_slack``. The loop still
missed at placement, which makes no repair, but by half as much, and after the repair at the clock tree the
worst setup slack at SS was +21.9 ps. At sign-off the loop was t2's worst setup path at SS
(``select.block_q[72]`` to ``select.block_q[67]``, +30.1 ps). The cells left the edge channels of the north
row, which fell from 22.0% and 15.3% to 6.9% and 6.6% of their rows.

The congestion map of t2's first global route (``build/compact_t2/reports/congestion.txt``) gives at most 100%
of the adjusted horizontal capacity in the select region and 92% of the vertical, with 99th percentiles of 92%
and 74%, and no layer edge there over capacity. The router counted 14 gcell edges over at the first route,
five of them in the select region at x 77.5 and one on its east edge, and 11 after repair, each one track over
with free tracks. Detailed routing left no violation.

Side lookup grid (t3)
---------------------

At t1 the second side lookup register file had the worst drop on both rails, 9.58 mV (1.37%) on VDD. It
stands between two M7 straps of the core grid, 10.8 um apart, and on VDD its 8.06 mA crossed 19 M5 to M6
vias and found no M6 to M7 via above it (run record compact-route-01). The side lookup's cell
(``fakeregfile_64x64``) now joins the checkpoint's in ``[grid] own_grid_cells``, so both side lookup register
files get the checkpoint's grid: M6 straps at 2.16 um and M7 straps at 3.2 um over the macro. The floorplan
script writes that list into the plan only when the targets give it, so the base's grid is unchanged.

From the drop report of t1's sign-off run and of t3's (``build/signoff_compact_t3_check``):

==========================================  ================================  ================================
Drop                                        t1                                t3
==========================================  ================================  ================================
worst on VDD                                9.58 mV (1.37%), side lookup 1    7.62 mV (1.09%), target buffer
                                                                              group 0 way 1
worst on VSS                                9.28 mV (1.33%), side lookup 1    6.73 mV (0.96%), clock buffer
                                                                              ``clkbuf_regfile3920``
side lookup 1 on VDD                        9.58 mV                           3.04 mV
side lookup 0 on VDD                        5.20 mV                           2.85 mV
checkpoint 0 on VDD                         5.98 mV                           6.95 mV
worst standard-cell pin, VDD and VSS        5.87, 4.65 mV                     7.25, 6.73 mV
standard-cell median and 99th, VDD          0.44, 2.49 mV                     0.40, 2.48 mV
==========================================  ================================  ================================

The vias that feed each of these register files on VDD, from M5 to M6, M6 to M7 and M7 to M8:

==========================================  ================================  ================================
Vias on VDD                                 t1                                t3
==========================================  ================================  ================================
side lookup 1                               19, 0, 0                          44, 31, 154
side lookup 0                               24, 6, 60                         52, 39, 192
checkpoint 0                                16, 16, 76                        16, 8, 38
==========================================  ================================  ================================

The worst drop on VDD is back at the target buffer register file that release 1.1 has as its worst. The
first checkpoint register file, which stands beside the second side lookup one, now meets half as many M6 to
M7 and M7 to M8 vias and dropped about 1 mV more. On VSS the worst pin is a clock buffer of the checkpoint
channel, at x 38.7, y 17.8. Both are within the block's share.

Cost of the grid
----------------

The table compares t2 and t3, which differ by the grid alone.

=============================================  ======================  ======================
Figure                                         t2                      t3
=============================================  ======================  ======================
placed WNS, TNS at SS (ps)                     -41.4, -44.3            -79.8, -213.9
clock tree after repair, SS setup, FF hold     +21.9, +10.0            +22.8, +10.0
global route before repair, SS setup, FF hold  -9.8, -4.4              +13.0, +0.7
global route after repair, SS setup, FF hold   +14.7, +10.1            +11.1, +10.1
router edges over, first route and repaired    14, 11                  23, 9
hold buffers at clock tree and global route    1,127 and 485           998 and 607
hold buffers at macro write inputs             490                     459
sign-off setup WNS at SS, TT, FF (ps)          +30.1, +128.0, +178.1   +24.1, +120.2, +171.1
sign-off hold WNS at SS, TT, FF (ps)           +34.2, +19.7, +9.2      +27.3, +17.5, +9.3
setup WNS in shift mode at SS (ps)             +135.3                  +178.2
mean clock arrival at SS (ps)                  269.6                   258.5
port-register skew at SS (ps)                  15.0                    13.8
placed cells, design area (um2)                32,164, 10,755          32,238, 10,722
power on the workload, TT (mW)                 \-                      143.1
=============================================  ======================  ======================

The placement reads the new straps as blockages, so the same density gave another placement, in which the
loop (``select.block_q[110]`` to ``select.block_q[72]`` in both) missed by 79.8 ps. The repair at the clock
tree brought both trials to about +22 ps, but t3 signed off 6.0 ps lower at SS, where its worst setup path is
``pred_ready`` to ``dir.held_row_q[17]``. The grid cost no hold buffers, 1,605 in all against 1,612. The hold
buffers at the macro write inputs were counted by ``flow/channel_demand.py`` on each final DEF. The placed
cells of t2 were counted in its final DEF as the sign-off command counts them (taps, fill and macros aside),
and its design area is the final stage's, since its sign-off run took neither.

In the router's list of the first global route of the final build (``build/compact/reports/congestion.txt``),
four of its 21 gcells lie over the second side lookup register file, each one track over, where none lay at
t1 or t2:

::

   dir      gcell at um  router usage/room       here
   H      (18.24, 5.70)                7/6        7/6
   H      (18.81, 5.70)                7/6        7/6
   H      (19.38, 5.70)                7/6        7/6
   H      (18.24, 8.55)                4/3        4/5

The new M6 straps take that track. Against t2 the map counts 665 fewer free M6 track edges and 2,814 fewer
on M7, and 9 M6 layer edges over capacity against 7. The router counted 23 edges over at the first route,
and 9 after repair against 11 at t2 and 4 at t1. In the select region the worst gcell edge used 100% of
the adjusted horizontal capacity and 85% of the vertical (99th percentiles 92% and 73%), with one M6 edge
over. The other gcells of the list lie in the select region at x 77.5 to 83.8 (seven, two of them two tracks
over), in the north gap below it (three), on its east and west edges (three each) and by the checkpoint
(one). Detailed routing left no violation.

Channels of the final design
----------------------------

Placed density of each channel before hold repair, from the three trials' placement logs:

=============================================  ======  ======  ======
Channel                                        t1      t2      t3
=============================================  ======  ======  ======
target buffer, west edge (x 2.2)               22.0%   6.9%    6.9%
target buffer, group 0 ways 1 and 2 (25.4)     40.0%   34.3%   34.8%
target buffer, group 1 ways 1 and 2 (132.2)    31.7%   24.0%   24.4%
target buffer, east edge (155.4)               15.3%   6.6%    6.6%
side lookup (10.5)                             37.1%   33.7%   35.1%
checkpoint (32.0)                              29.9%   30.7%   30.4%
tagged table 0 (34.2)                          25.7%   28.2%   28.2%
tagged table 1 (58.7)                          30.1%   29.5%   29.6%
tagged table 2 (121.3)                         25.9%   24.0%   24.2%
tagged table 3 (145.8)                         24.5%   18.8%   18.8%
=============================================  ======  ======  ======

``flow/channel_demand.py`` measured the final design as ``make compact-channels`` measures release 1.1's base
(placed area before hold repair, and the routed design's hold buffers that reach each channel's macro write
inputs), against ``flow/channels_compact.toml``:

=====================================  ============  ============  ============  ============  ============
Channel                                Placed um2                  Hold
                                       release 1.1   final         buffers 1.1   final         final share
=====================================  ============  ============  ============  ============  ============
target buffer, west edge               6.5           6.5           9.5           5.0           8.5%
target buffer, group 0 ways 1 and 2    24.8          27.8          14.5          33.0          37.1%
target buffer, group 1 ways 1 and 2    17.7          19.5          42.3          66.2          30.2%
target buffer, east edge               6.5           6.5           16.8          84.0          16.0%
side lookup                            35.5          28.7          7.0           4.0           34.9%
checkpoint                             31.0          27.0          57.0          60.0          35.3%
tagged table 0                         33.6          34.3          57.0          39.0          30.1%
tagged table 1                         45.3          36.0          57.0          42.0          31.7%
tagged table 2                         42.6          29.4          4.0           18.0          24.9%
tagged table 3                         16.4          22.8          14.0          3.0           18.7%
=====================================  ============  ============  ============  ============  ============

The last column is the final design's share of the channel's rows with its placed cells and hold buffers.

Every channel stays under the 44% that it was sized for. Two exceed what their sizing assumed. The east
edge channel holds 84.0 hold buffers against the 33.6 allowed (twice release 1.1's 16.8), and fits them
because it holds little else. The channel between ways 1 and 2 of the west group holds 27.8 um2 of placed
cells against the 24.8 um2 of its sizing. In all, 459 hold buffers of the final design reach a macro write
input and 354 of them serve macros that face a channel, against 360 and 279 in release 1.1's base.

Not run
-------

Trial t2 had no full sign-off run. Its run took slack, electrical and clocks only, so its power, drop, DRC,
LVS, equivalence and testbench runs were not taken. Trial t3's run took slack, electrical, clocks, power,
drop, routing and placement. The whole sign-off run of the final build, which passed, is in run record
compact-01. The congestion map of the final build's first global route, written again with the router's
overflow pattern, counts 11 layer edges over capacity against the router's 23: its capacity model gives
3 to 11% more room than the router's, and at the select region's hot spot 20 to 24 tracks against the
router's 17 to 19, so the map reads optimistic there and the router's own list above is the one to go by.

.. image:: compact-closure-congestion.png
   :width: 400
   :alt: usage of the first global route of the final build by gcell, 0 to 120% from blue to red, with
         the register files outlined and the select region in magenta
