compact-place-01: first placement of the compact derivative
===========================================================

Trial t1 placed the compact derivative in the outline of run record compact-outline, with the targets of
commit 4b50e3d: a placement density of 0.60 as in the other revisions, and the core grid alone. It was built
in ``build/compact`` by ``make compact-place``, ``compact-route`` and ``compact-final``, and later builds
overwrote its files there. Its placement figures below were read from its placement log before that, and
its pictures and maps were kept and are committed here.

.. image:: compact-place-01-cells.png
   :width: 500
   :alt: placed cells of trial t1, with the target buffer's two groups along the north edge, the direction
         tables below them split round the centre, and the side lookup and checkpoint in the south-west

Channels
--------

Before hold repair the channels filled 15.3% to 40.0% of their rows (t1's placement log). The floorplan sized
them for the share in the second column, which includes the hold buffers still to come.

=============================================  ========  ================  ================
Channel                                        Width um  Sized, with hold  t1, before hold
=============================================  ========  ================  ================
target buffer, west edge (x 2.2 to 8.6)        6.43      11%               22.0%
target buffer, group 0 ways 1 and 2 (25.4)     6.43      38%               40.0%
target buffer, group 1 ways 1 and 2 (132.2)    6.43      38%               31.7%
target buffer, east edge (155.4)               6.43      11%               15.3%
side lookup (10.5)                             6.97      44%               37.1%
checkpoint (32.0)                              9.34      44%               29.9%
tagged table 0 (34.2)                          7.67      44%               25.7%
tagged table 1 (58.7)                          7.67      44%               30.1%
tagged table 2 (121.3)                         7.67      44%               25.9%
tagged table 3 (145.8)                         7.67      44%               24.5%
=============================================  ========  ================  ================

The channel between ways 1 and 2 of the west group held 40.0% before any hold buffer, over the 38% that it was
sized for with them, and the two edge channels held 22.0% and 15.3% against their 11%. At a target density of
0.60 the placer spread cells into every channel that had room.

Timing at placement
-------------------

With ideal clocks and placement wire estimates, t1 missed by 83.76 ps at SS (TNS -290.10 ps). Placement
makes no timing repair, since repair starts at the clock tree. The worst path is the block register's own
loop, ``select.block_q[93]`` to ``select.block_q[74]``, through the tag compare, in which two XOR2x2 gates took
about 100 ps each.

The rows are 55.1% full on average (the placer's count in trials t2 and t3, on the same netlist and
floorplan), against 42.7% in release 1.1's base. A target density of 0.60 leaves about 5 points over that
average, where the base has about 17, so the placer spread the loop's logic over the select region and the
channels instead of clustering it. Run record compact-closure raises the target to 0.73 (trial t2).

Congestion
----------

.. image:: compact-place-01.png
   :width: 500
   :alt: congestion map of t1's first global route, the worse direction at each gcell from 0 to 120%,
         with the register files in white and the select region in magenta

``make compact-congestion-map`` ran the first global route of t1's clocked design, as the route stage runs
it, and counted each gcell edge against the tracks that the supply straps, the register files and the cells
leave. By region (edge usage in % of the adjusted capacity with the direction's layers summed, then the worst
single layer edge and the count of layer edges over capacity):

==================  =========  ======  ===========  ====  =========  ======  ===========  ====
Region              H worst    H 99%   H layer      over  V worst    V 99%   V layer      over
==================  =========  ======  ===========  ====  =========  ======  ===========  ====
select region       100%       90%     111% M2      1     86%        70%     100% M5      0
centre              79%        65%     100% M6      0     90%        81%     100% M3      0
north gap           100%       96%     100% M2      0     82%        65%     100% M5      0
channels            52%        39%     89% M4       0     85%        62%     100% M3      0
rest of the die     117%       100%    117% M6      7     79%        59%     100% M7      0
==================  =========  ======  ===========  ====  =========  ======  ===========  ====

Release 1.1's base, mapped the same way, gives a worst horizontal edge of 100% and a 99th percentile of 91%
with one layer edge over (M4, 111%), and 89% and 70% vertical in its select region, which is 78.3 um wide
against 66.8 um here.

The map counts 8 tracks over on 8 layer edges, and the router's overflow line counts 12 gcell edges over by
12 tracks, each with free tracks. The router's own list names 11 gcells with the layers summed:

::

   dir      gcell at um  router usage/room       here
   H     (77.52, 75.24)              23/21      23/23
   H      (41.61, 5.13)                4/3        4/6
   H      (41.61, 5.70)                7/6        7/6
   H     (99.18, 72.39)              15/14      15/21
   H    (115.14, 74.10)                7/6        7/6
   H     (79.23, 75.24)              23/22      23/24
   H     (31.35, 76.38)                7/6       7/25
   H     (47.88, 77.52)                7/6        7/6
   H    (115.14, 77.52)                7/6        7/6
   H    (115.14, 80.37)                7/6        7/6
   H     (47.88, 86.64)                7/6        7/6

Two of them lie in the select region, at the foot of the north row (x 77.5 to 79.8), the first one two tracks
over. Three straddle its east edge by the first macro of the east group (x 115.4), two lie on the east edge of
the west group's way 3 (x 48.6), and one is in the north gap below the select region. The others are the edge
of the west group's inner channel (x 31.8) and two at the west edge of the second checkpoint macro. The map
agrees with the router's room at six of them and counts more room at five, most at (31.35, 76.38), where it
finds 25 tracks against the router's 6, at the boundary between a channel's rows and a register file. Release
1.1's base has three such gcells, all inside its select region. The select region held the loop's wires, each
gcell over by one or two tracks with free tracks beside them, and the route stage's repair left 4 edges over
(run record compact-route-01).

Drop at the first placement
---------------------------

The drop could not be taken at placement. A sign-off run of power and drop alone on t1's placed DEF
(``--only power,ir -D stage=place``, into ``build/signoff_compact_place_ir``) stopped in extraction:

::

   ERROR power        0 of 1 items passed, 397 s
           error run: extraction found no routed net
   ERROR ir           0 of 1 items passed, 397 s
           error run: extraction found no routed net

and the extraction log (``build/signoff_compact_place_ir/parasitics/SS.log``) reads ``Nothing is extracted
out of 32033 nets!``. The sign-off command's power and drop take the wires' parasitics from extraction of the
routed design, and a placed DEF has no signal routing, so neither figure exists before the route stage.

.. image:: compact-place-01-drop.png
   :width: 400
   :alt: static drop of t1's routed layout, VDD above VSS, 0 to 10.5 mV from blue to red, with the second
         side lookup register file in orange on both rails

The map above therefore comes from t1's routed layout and its full sign-off run (run record
compact-route-01), drawn by the drop report (``flow/drop_report.py``). The grid and the macros are those of
the floorplan, so it shows what the placed design's grid gives, at the routed design's currents:

::

   VDD: worst 9.58 mV (1.37%) at side.g_macro[1].macro.macro (21.7, 16.1); standard-cell pins 171670, median 0.44 mV, 99th percentile 2.49 mV, worst 5.87 mV
     register file                                     drop mV  into pins mA   M4-M5 vias   M5-M6 vias   M6-M7 vias   M7-M8 vias
     side.g_macro[1].macro.macro                          9.58          8.06           60           19            0            0
     btb.g_group[0].group.g_way[1].macro.macro            7.63          9.22          132           18            0            0
     ...
     side.g_macro[0].macro.macro                          5.20          8.06           72           24            6           60
   VSS: worst 9.28 mV (1.33%) at side.g_macro[1].macro.macro (21.7, 16.1); standard-cell pins 171670, median 0.30 mV, 99th percentile 1.50 mV, worst 4.65 mV

Not kept or not taken: t1's placed design area and cell count, and its hold figure before repair, were not
recorded before its files were overwritten, and no drop at placement exists for the reason above.
