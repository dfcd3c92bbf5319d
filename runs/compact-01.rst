compact-01: the compact derivative against the ECO 2 revision
=============================================================

The compact derivative carries the function, clocks and budgets of ``callander_bpu_eco2`` in a die
14.1% smaller, 2,952 um2 less a core, or 0.283 mm2 over the 96 cores of a die. This record sets the
signed-off figures of the two side by side. The compact figures come from its whole sign-off run with
``--record`` in the working build folder on commit 43495bd's layout (SIGNOFF PASS, 29 passed, nothing
pending, 1,979 s), the ECO 2 figures from run record eco2-01. Clock tree figures are from ``make
tree-report`` on each final layout (the ECO 2 revision's tree is the base's, which ECO 2 leaves
unchanged). The picture is drawn by ``runs/compact-01/side_by_side.py`` from the two routed pictures at
one scale.

.. image:: compact-01.png
   :alt: the routed ECO 2 revision (left, 177.0 by 118.0 um) and the routed compact derivative (right,
         164.0 by 109.4 um) at one scale, with the target buffer along the north edge, the direction
         tables in a split second row and the side lookup and checkpoint in the south-west corner of
         both

Outline and cells
-----------------

=======================================  ======================  ======================
Figure                                   ``callander_bpu_eco2``  ``callander_bpu_compact``
=======================================  ======================  ======================
die (um)                                 177.012 x 117.990       163.998 x 109.350
die area (um2)                           20,885.6                17,933.2 (-14.1%)
core area (um2)                          19,629.9                16,771.0
utilization at the floorplan             52.04%                  60.94%
utilization signed off                   54.9%                   63.9%
synthesized cells                        26,785                  26,819
placed cells (sign-off's count)          32,877                  32,238
standard-cell area (um2)                 5,098.3                 5,053.7
hold buffers                             1,693                   1,605
SLVT share, final netlist                2.8%                    4.3%
wire length (um)                         334,180                 312,735 (-6.4%)
vias                                     421,370                 419,152
stock-class DRC markers, not judged      47,973                  40,340
=======================================  ======================  ======================

The synthesized counts differ because the ECO 2 revision's reference netlist is the patched RTL
synthesized alone, while its routed netlist is the ECO revision's with three gates added; the compact
part's netlist is its own synthesis of the same RTL. The shorter wires follow the smaller outline: the
direction tables' channels, the centre and the north gap all moved closer to the select region.

Timing
------

Slack in ps, at each corner in the functional mode, with the worst path of each.

=====  ========================================================  ========================================================
Check  ``callander_bpu_eco2``                                    ``callander_bpu_compact``
=====  ========================================================  ========================================================
setup  SS +30.7: pred_ready to btb group 1 way 1's read address  SS +24.1: pred_ready to ``dir.held_row_q[17]``
setup  TT +124.8, FF +176.9: pred_ready to tagged table 0 high    TT +120.2, FF +171.1: pred_ready to tagged table 2 high
hold   SS +26.0: ``ras.pointer_q[3]`` to ``select.block_q[62]``  SS +27.3: ``ras.pointer_q[2]`` to ``ras.pointer_q[1]``
hold   TT +20.5: ring snapshot to a ring counter                 TT +17.5: ``ras.pointer_q[2]`` to ``ras.pointer_q[1]``
hold   FF +10.3: ``hash.folds_q[7]`` to ``update.older_q[93]``   FF +9.3: btb group 0 write entry to way 0's write input
shift  SS +144.0                                                 SS +178.2
=====  ========================================================  ========================================================

Both parts are bound at SS by ``pred_ready``, which arrives at 810 ps and stalls the next-block loop in
the same cycle. In the compact part the worst endpoint is the direction tables' held-row register
rather than a target buffer read address. The placed loop missed by 79.8 ps before the clock tree in
the final layout (83.8 ps at placement density 0.60, 41.4 ps at 0.73 before the grid change, run
record compact-closure), and repair after the tree and at global route closed it, as it did in the
released revisions.

Clock, power and drop
---------------------

===========================================  ======================  ======================
Figure                                       ``callander_bpu_eco2``  ``callander_bpu_compact``
===========================================  ======================  ======================
clock buffers and gates (clk, ring_clk)      409 + 73, 12            395 + 73, 12
clock wire on clk (um)                       16,948                  15,683
insertion delay, sign-off (ps)               269.4                   258.5
register arrivals, mean and spread (ps)      268.3, 50.7             259.1, 26.0
skew at the port registers (ps)              24.6                    13.8
clock skew, sign-off (ps)                    49.0                    26.8
power on the workload (mW)                   143.2                   143.1
static drop, worst rail                      1.10% (7.68 mV)         1.09% (7.62 mV)
===========================================  ======================  ======================

The register files draw 137 mW of the 143 mW in both, so power does not change with the outline. The
drop stays at release 1.1's level because the side lookup's register files, which stood between two
M7 straps of the core grid at the first routed trial (1.37%), now have the checkpoint's own grid (run
record compact-closure); the worst place is again the target buffer's group 0 way 1.

What was not compared
---------------------

Dynamic drop, and timing with other than the typical-only register-file views, were analysed for
neither part. LVS takes the register files as black boxes in both.
