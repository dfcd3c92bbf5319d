low-power-place-01: placement and clock tree of the low-power revision
======================================================================

The low-power revision was judged at placement and after the clock tree, before detailed routing,
against the compact derivative as make builds it: hold buffers at the write inputs by channel, the
select region's congestion and placed timing at SS. The floorplan and placement were the same in all
four trials (the netlist of ``make low-power-synth``, 27,297 cells with the 22 register files against the
compact derivative's 26,841, and the compact outline and pins);
the trials differ in how the clock-tree stage drives the gated register-file pins. Each ran
``make low-power-layout`` at 4 threads in ``build/low_power``. The figures of t1 to t3 are those below,
t2 was also routed (run record low-power-route-01), and t4 is the final layout (commit 377b8e2).

Floorplan and placement
-----------------------

``make low-power-check-floorplan`` passed every item: 61.10% at the floorplan against 61 +- 1, the
die 163.998 by 109.350 um (17,933.2 um2), every pin on the edge and track of the compact abstract,
6,217 scan flip-flops in 9 chains of 332 to 736. The channels hold 6.8% to 37.4% of their rows before
hold repair, as in the compact derivative (6.5% to 40.0%). With ideal clocks and placement wire
estimates the worst setup slack at SS is +16.5 ps, where the compact derivative's placement missed
the loop by 79.8 ps (both are repaired after the tree, run record compact-closure).

The first global route of t4 (``make low-power-congestion-map``, now on the router's own adjusted
capacity) counts 24 gcell edges one track over, against 23 in the compact derivative. In the select
region the worst horizontal edge uses 111% and the 99th percentile 100%, with 8 layer edges over
(compact: 118%, 100%, 9), and the worst vertical edge 96% (94%).

.. image:: low-power-place-01-congestion.png
   :width: 500
   :alt: congestion map of t4's first global route, the worse direction at each gcell from 0 to 120%,
         register files in white and the select region in magenta

Trials of the gated pins
------------------------

- t1 put an ``ICGx5p33DC`` on each gated pin, the gate whose delay matched a ``BUFx6f`` on a sharp
  edge. It is 2.59 um wide and the narrow channels leave 2.4 um between their halos, so the legalizer
  moved the gates of the west group's ways 1 and 2 19 to 21 um from their pins. Their ``wclk`` came late
  and the write inputs took 481.5 hold buffers at the tree, against 140.3 in the compact derivative.
- t2 used an RVT ``ICGx5`` (1.19 um) with an RVT ``BUFx5`` on the ungated pin, which match within
  0.6 ps on a sharp edge. The gates stood 2 to 3 um from their pins. On the feeds' 35 to 76 ps slews at
  SS the gate took 88 ps where the buffer took 56, and repair then moved the buffer to SLVT, so ``wclk``
  arrived 30 to 41 ps after ``rclk`` at SS and 9 to 16 ps at FF, and 20 to 40 ps after the write
  registers' clock at SS. The write inputs took 308.6 hold buffers at the tree.
- t3 hung each gate on its feed or on the net above it, whichever was nearer the write registers'
  clock, and sized the ungated pin's buffer for the least difference. The choices were made one
  register file at a time on shared nets: the net above the west group's feed also serves the east
  group's way 3 from 100 um away, and each gate added to it moved the others. The write inputs took
  400.8 hold buffers at the tree, and setup after repair fell to +0.6 ps. Dropped.
- t4, the final layout, uses an SLVT ``ICGx5`` and an SLVT ``BUFx5`` on the feed, both left alone by
  repair. Probed on t2's tree, every pair of one size and threshold voltage stayed within 3 ps at SS
  and FF, and the SLVT pair brought ``wclk`` 34 ps earlier at SS, nearer the write registers.

========================================  =========  ==========  ==========  ==========  ==========
Figure                                    compact    t1          t2          t3          t4
========================================  =========  ==========  ==========  ==========  ==========
hold buffers inserted at the tree         998        1,673       1,435       1,690       1,125
of them at register-file write inputs     140.3      481.5       308.6       400.8       219.6
setup at SS after the tree's repair       +22.8 ps   +3.7 ps     +23.8 ps    +0.6 ps     +22.3 ps
hold at FF after the tree's repair        +10.0 ps   +10.1 ps    +10.1 ps    +10.2 ps    +10.0 ps
========================================  =========  ==========  ==========  ==========  ==========

Hold buffers by channel
-----------------------

The hold buffers that serve each channel's register files' write inputs, counted by
``flow/channel_demand.py`` on the tree stage's DEF and on the final DEF, against what the channel was
sized for (its placed cells plus twice release 1.1's hold buffers, run record compact-place-01):

=============================================  =====  ==============  ==============  ==========
Channel                                        Sized  Compact, tree   t4, tree        Compact,
                                               for    / final         / final         t4 final
=============================================  =====  ==============  ==============  ==========
target buffer, west edge (group 0 way 0)       34     3.0 / 5.0       31.1 / 36.3
target buffer, group 0 ways 1 and 2            85     13.0 / 33.0     57.5 / 61.0
target buffer, group 1 ways 1 and 2            85     12.8 / 66.2     7.5 / 13.5
target buffer, east edge (group 1 way 3)       34     9.5 / 84.0      3.8 / 8.8
side lookup                                    14     4.0 / 4.0       2.0 / 2.0
checkpoint                                     114    52.0 / 60.0     57.7 / 60.7
tagged table 0                                 114    12.0 / 39.0     31.0 / 53.0
tagged table 1                                 114    26.0 / 42.0     26.0 / 46.0
tagged table 2                                 114    6.0 / 18.0      1.0 / 1.0
tagged table 3                                 114    2.0 / 3.0       2.0 / 4.0
all                                                   140.3 / 354.2   219.6 / 286.3
=============================================  =====  ==============  ==============  ==========

In the final layout the write inputs hold 286.3 hold buffers against the compact derivative's 354.2.
The west edge channel holds 36.3 where it was sized for 34; the west group's write registers sit in
the channel between its ways 1 and 2, and way 0's gate and buffer hang on their feed there, 24 ps
after their mean clock at FF. Every other channel holds less than its sizing. The arrangement was kept.

The east edge channel of the compact derivative
-----------------------------------------------

The compact derivative's east edge channel holds 84 hold buffers where it was sized for 34. All of them
serve way 3 of the east target buffer group. The group's write registers, shared by its four ways,
stand at the west end of the select region (mean x 58.8 um), and the tree stage hangs each way's clock
buffer on the net that feeds those registers, driven from x 53.4 um, so way 3's clock crosses 119 um
of wire (21.3 ps at FF) and arrives 23.4 ps after its registers' clock, with the common path
credited. The compact outline shortened the data path (97 um and 98 ps, against 120 um and 108 ps in
the base) while the clock gap grew to 46 ps at the first global route, so 33 of the 72 timed write
inputs came under the 10 ps repair margin, against 10 in the base. The tree stage's placement
estimates gave those nets 17 ps more delay than the global route, so it put in only 9.5 of the
buffers, and the route stage's repair the rest. The base's 16.8 was low also because half its
buffers sat on the trunk shared by all four ways and counted a quarter each, while here 71 of the 109
that reach way 3 serve it alone. The figures come from ``flow/hold_channel_cause.tcl`` at FF in the
functional mode: ``make compact-hold-cause`` and ``make low-power-hold-cause`` on the final layouts, and
the script on the clock tree stage's database with ``CAUSE_WITHOUT_HOLD=1`` (every hold buffer taken
out) and ``CAUSE_GLOBAL_ROUTE=1`` (timed on the first global route) for the slack before repair.

In the low-power revision the same way hangs on a feed 114 um away as well, but its registers stand
farther (105.8 um, 103.7 ps of data delay) and its ``wclk`` 29.9 ps after them, so only 15 of its
pins took a buffer (8.8 in the channel). The cause, a feed chosen by the write registers alone with
no bound on its wire to the macro, stands in both parts; no change was made for it.

Not checked
-----------

The slack without hold buffers in the last section is an estimate: the buffers were removed from the
tree stage's database and the design timed on placement estimates or its first global route, not on
extraction. Trials t1 to t3 were not routed apart from t2, whose routed layout is run record
low-power-route-01's first trial.
