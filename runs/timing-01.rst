timing-01: the output setup of pred_valid between signoff-05 and signoff-06
============================================================================

The worst output setup at SS fell from +111.6 ps in signoff-05 (commit 851c0fe) to +89.4 ps in
signoff-06 (commit a007c8c), and signoff-06 named ``pred_valid`` behind the registered redirect as the
worst output. This record traces the change from the two paths. The signoff-05 layout was rebuilt from
a clone of 851c0fe at 4 threads, and its final DEF is byte for byte the one of the signoff-05 run. The
signoff-06 layout is that of the release 1.0 run, which is the same. Both were timed in OpenROAD from
the final DEF with the sign-off command's own SS parasitics of each layout, the slow libraries and the
functional constraints, which reproduces the recorded slacks exactly.

The two figures are of different ports. The +111.6 ps of signoff-05 was ``pred_id[4]``. In that layout
``pred_valid`` had +119.9 ps, with its worst path from the reset synchronizer, and the path from
``redirect.valid_q`` had +145.6 ps. So ``pred_valid`` lost 30.5 ps, and the redirect path 56.2 ps.

=========================================  ===================  ===================
Redirect path to ``pred_valid`` (ps)       signoff-05           signoff-06
=========================================  ===================  ===================
slack                                      +145.6               +89.4
launch clock at ``redirect.valid_q``       285.9                298.2
mean clock arrival                         266.9                276.2
required (1250 + reference - 38 - 810)     688.4                697.0
clock to QN                                77.9                 84.5
QN to the pin                              179.0                224.8
=========================================  ===================  ===================

The clock terms cost 3.7 ps net. The launch clock came 12.3 ps later, since two register-file clock
buffers now hang on the leaf net above ``redirect.valid_q`` and the tree was balanced again above it,
but the budget's reference moved 8.6 ps with the mean arrival. No cell on the path moved. The loss is in
the data path, 52.4 ps from the clock pin to the port:

=====================  ===============================  ===============================  =====
Stage                  signoff-05                       signoff-06                       Delta
=====================  ===============================  ===============================  =====
clock to QN            77.9, 2.7 fF                     84.5, 3.7 fF                     +6.6
rebuffer2382           39.7, BUFx2_SL, fanout 2         56.9, BUFx3_L, fanout 16         +17.2
AND3 with its wire     44.9, AND3x2_SL                  50.5, AND3x2_L                   +5.6
buffer to the pin      43.0, BUFx3_SL                   52.5, BUFx2_SL                   +9.5
output3990             45.9, BUFx2_SL                   59.9, BUFx2_L                    +14.0
=====================  ===============================  ===============================  =====

Most of it comes from repair after global routing. In signoff-06 the repair's sizing pass over all
cells was kept and resized 1,173 cells (252 down, 729 to a slower threshold voltage), three of them on
this path while it still met timing. In signoff-05 the same pass was taken back, because it left
``select.offer_q`` at -6.2 ps. With those three cells set back to their masters from the clock tree stage,
in the timer alone, the path gains 45.7 ps (+88.4 to +134.1 ps on the flow's parasitics). The rest comes
from the clock terms, the AND3 that the clock tree stage's repair already chose in the L flavour, and the
16 pins that the first buffer drives since that repair split the register's fanout in another way.

::

   signoff-06, redirect.valid_q to pred_valid at SS
     Fanout    Cap   Slew  Delay   Time   Description
          5   18.5   44.5   39.3  210.7 ^ clkbuf_leaf_4_clk/Y (BUFx6f_ASAP7_75t_L)
         14   10.0   32.4   36.7  296.1 ^ clkbuf_leaf_51_clk/Y (BUFx5_ASAP7_75t_L)
                     32.8    2.1  298.2 ^ redirect.valid_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
          4    3.7   58.3   84.5  382.7 ^ redirect.valid_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         16   18.1   81.1   56.9  440.1 ^ rebuffer2382/Y (BUFx3_ASAP7_75t_L)
          2    1.8   22.3   41.6  490.6 ^ _28484_/Y (AND3x2_ASAP7_75t_L)
         10   15.8   87.0   52.5  543.3 ^ rebuffer653/Y (BUFx2_ASAP7_75t_SL)
          1   10.2   67.5   59.9  606.0 ^ output3990/Y (BUFx2_ASAP7_75t_L)
                     67.6    1.5  607.5 ^ pred_valid (out)
                           -810.0  697.0   output external delay
                                    89.4   slack (MET)

The change is the repair's choice on a path that meets its budget, and the path keeps 89.4 ps of slack,
so nothing was changed for it. Which difference made the route stage
keep its sizing pass in signoff-06 was not traced; the pass's acceptance belongs to the router's repair.
In release 1.1 the worst output setup at SS is given in run record release-1.1.
