synth-01: first synthesis
=========================

The first synthesis of the complete RTL counted the cells at the planned return stack depth of 32 and at
the two ends of the accepted range, to see how close the design comes to the planned 50,000 cells. It ran
the project's synthesis script (``make synth``, with the depth given on the command line) at the slow
corner with RVT, LVT and SLVT cells and 4 threads. Each run took 14 to 18 s and about 450 MB.

Cell count
----------

==========  ==============  =========  ============  ==========  ==========
RAS_DEPTH   Standard cells  Registers  Clock gates   SLVT cells  SLVT share
==========  ==============  =========  ============  ==========  ==========
32          21,258          5,288      57            364         1.7%
16          18,079          4,424      41            353         2.0%
48          24,224          6,152      73            524         2.2%
==========  ==============  =========  ============  ==========  ==========

Each entry of the return stack costs about 190 cells. Within the accepted range the count comes nearest
50,000 at a depth of 48, and even there it reaches only 48% of the plan. The plan's estimate of about
50,000 cells does not hold for this RTL, and no depth in the range closes the gap. The depth is therefore
a decision of the plan, not of the count. The netlists stay well below the size limit of 150,000 cells.

The units take the cells as follows at a depth of 32 (a run with the hierarchy kept, which counts 2.6%
more cells than the flat one):

==============  =====  ======
Unit            Cells  Share
==============  =====  ======
return stack    6,419  29.4%
hashes          5,518  25.3%
ring node       3,011  13.8%
update          2,472  11.3%
direction       1,334   6.1%
select          1,047   4.8%
target buffer     808   3.7%
checkpoint        502   2.3%
side lookup       343   1.6%
redirect          328   1.5%
==============  =====  ======

The plan expected about 12,000 cells in the update unit and 8,000 in the target buffer and direction
compare. The synthesized units hold 2,472 and 2,142.

Area
----

================  ===========  ===========  ===========
Area (um2)        Depth 16     Depth 32     Depth 48
================  ===========  ===========  ===========
Standard cells    2,658        3,255        3,776
Register files    5,384        5,384        5,384
Total             8,042        8,639        9,160
================  ===========  ===========  ===========

The register files are 17 of 128x64 (4,678 um2), 2 of 64x64 (459 um2) and 3 of 32x46 (247 um2). The
standard-cell area at depth 32 is half of the 6,500 um2 that sized the plan's outline, and the sequential
cells take 1,542 um2 of it.

Timing
------

By the layout estimate, which buffers wide nets as layout will, the clock of 1,250 ps is met with 2 ps to
spare at depth 32. The estimate's worst paths are the next-block loop (``select.effect_valid_q`` to
``select.block_q``, +2 ps), the history leaving the fold window (``hash.leaving_pair_q`` to
``hash.leaving_newer_q``, +4 ps) and the fetch stall (``pred_ready`` to ``select.block_q``, +6 ps).

Timed on the netlist as written, with ideal clocks and wires by fan-out, the ten worst paths of distinct
register groups are these:

========  ====================================  ======================================  ==============================
Slack     From                                  To                                      Stage
========  ====================================  ======================================  ==============================
-215.1    ``pred_ready``                        ``btb.held_row_q``                      fetch stall, held row mux
-125.8    ``pred_ready``                        target buffer ``raddr_in``              fetch stall, address mux
-37.3     ``ring.core_side.counter.value``      ``ring.core_side.counter.value``        event counter increment
-19.0     ``hash.leaving_pair_q``               ``hash.leaving_newer_q``                history leaving the folds
-6.9      checkpoint ``rclk``                   ``hash.leaving_newer_q``                history restore after redirect
-3.5      checkpoint ``rclk``                   ``hash.leaving_older_q``                history restore after redirect
-2.3      ``update.length_q``                   ``update.fill_address_q``               placeholder fill address
+15.9     ``hash.leaving_pair_q``               ``hash.leaving_older_q``                history leaving the folds
+24.9     ``select.id_q``                       ``select.id_q``                         id allocation
+29.3     ``select.history_valid_q``            ``hash.leaving_older_q``                history append
========  ====================================  ======================================  ==============================

The fetch stall paths fail there because ``pred_ready`` drives about 120 loads through one AND2x6 and one
INVx4 (slews of 140 and 290 ps). Layout buffers that net, and the estimate puts the same paths at +6 ps,
so they are the first to watch after placement. The 32-bit event counters follow at -37 ps.

An early run without a clock latency setting placed the ports 140 ps off, since the estimate counted the
clock tree against the outputs and for the inputs. The script now sets the clocks to arrive at the
registers at 0, as the port budgets count from the mean clock arrival. That raised the count by 6%.

Equivalence
-----------

The depth-32 netlist was proved equal to the RTL in 12 s, with ``scan_en`` held at 0 and ``scan_out`` taken
off both sides. The reference holds one unknown constant, so the proof lets the netlist take either value
there.

Not checked
-----------

Hold is not timed at synthesis, and nothing here was placed. The RTL changed while the runs were made, and
two synthesis runs at depth 32 on consecutive versions differed by 4% in cells.
