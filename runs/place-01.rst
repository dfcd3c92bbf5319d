place-01: floorplan for the synthesized size, first placement
==============================================================

With the return stack at a depth of 48, synthesis gives 25,782 standard cells of 3,958 um2 and 6,172
flip-flops, where the plan assumed about 6,500 um2. At the fixed 52% utilization the core is 171.1 by
112.6 um, not 186 by 124, and the planned rows (a 12 um gap under the target buffer, a second row of nine
direction macros, 14 um above the side lookup and checkpoint) needed 121 um of height. The floorplan was
therefore arranged again from the data flow, and the run took the design through placement at 4 threads:
synthesis, floorplan, placement, the placed-design check, the floorplan and scan check, sign-off's early
checks and the equivalence check of the placed netlist. The RTL was the committed version with the depth
of 48.

Arrangement
-----------

The target buffer keeps the north row, flush with the north edge, ways 0 to 3 west of the select region
and 4 to 7 east of it, ways 3 and 4 with their pins on the select. The side lookup macros (28 um tall) can't
stand under the second row: with 10% less standard-cell area 32.4 um are left below it, and they need 28 um
and a gap for their nets above. They stand in the south-west corner, their pin edges facing each other and
their backs on the west edge and on the checkpoint. The checkpoint macros (16.8 um) stand beside them,
under the second row, the first two facing each other and the third facing the redirect registers.

The second row is split around a centre gap of 32.1 um under the select region, which holds the lower
part of the select and the hash. Tables 1 and 2 stand west of the gap, starting where the side lookup
ends, and the base, tables 3 and 4 stand east of it, flush with the east edge. The two halves of each
tagged table face each other across the channel of their tag compare, and the base has its back on table
3 and its pins on the centre.

.. image:: place-01.png
   :alt: placed design, with the target buffer along the north edge, the second row split around the
         centre, and the side lookup and checkpoint in the south-west corner

Channel widths come from what each channel holds: the write registers of the macros that face it (shared
registers by their share of pins) and three hold buffers (BUFx2) for each live write pin counted in the
netlist, over the macro height at 44% occupancy, plus a 2 um halo on each side. The minimum, 6.38 um, is
the two halos and a row that takes one register, its three buffers and two endcaps. The gap under the
north row carries the 146 nets that leave a target buffer group (its read and write inputs and the selected
entry) at 18.2 free tracks an um of M4 and M6 (half of them), so it needs 8.0 um. It came out at 9.6 um,
the next place at which the second row's pins meet their tracks.

=====================================  ===========  =========  =========  ============  =========
Channel                                Write pins   Registers  Area um2   Width um      Occupancy
=====================================  ===========  =========  =========  ============  =========
target buffer, along the core edge     72           19         23.4       6.43 (min.)   29%
target buffer, ways 1 and 2, 5 and 6   144          38         46.8       7.18          44%
side lookup                            142          135        86.2       11.02         44%
checkpoint                             103          95         61.4       12.31         44%
tagged table halves (four)             272          33         73.0       8.96          44%
=====================================  ===========  =========  =========  ============  =========

The floorplan script also lays out the outlines for 90% and 110% of the standard-cell area, and fails
if either does not fit:

====================  ===============  ======  ======  ==========  ===========
Standard-cell area    Core (um)        Select  Centre  Gaps        ECO reserve
====================  ===============  ======  ======  ==========  ===========
90%                   167.4 x 110.2    73.2    28.5    9.6, 15.6   8.4 um tall
100%                  171.1 x 112.6    76.9    32.1    9.6, 17.8   10.6 um tall
110%                  175.9 x 115.8    81.8    37.0    9.6, 22.1   14.9 um tall
====================  ===============  ======  ======  ==========  ===========

The ECO reserve must take buffers for 4% of the cells at half density, which needs 7.5 um of height over
its 20 um width.

Fixes after the first placement
-------------------------------

Three things seen in the first placement were changed before the figures below were taken:

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Seen
     - Fix
     - After
   * - Update input registers 37 to 62 um (median) from their pins, up to 88 um, and the pins' corner
       left empty
     - The registers of every input that feeds only registers are put in the rows beside the pin and
       held there through global placement
     - 2.3 to 6.6 um from their pins
   * - 2,321 INVxp33, 126 HB1xp67 and other ``xp`` cells from placement repairs
     - Repairs get the platform's barred sizes as dont_use, as synthesis does
     - None
   * - The channel of table 2, beside the centre, at 53.9% before hold buffers
     - Each channel capped at 44% during global placement
     - 28.4%

Results
-------

``check_place`` found the constraints, macros and supplies clean. The floorplan and scan check passed
every item: utilization at the floorplan 52.35%, the outline 175.4 by 116.9 um, nine back-to-back pairs,
16 pin edges on shared channels, 2 on edge channels and 4 on open space, 14 channel mouths under soft
blockages, and the pins on their edges. Sign-off's early run gave SIGNOFF PARTIAL with lock, placement
(taps), constrained, exceptions and sdc passed, and the placed netlist was proved equal to the RTL.

Timing is at SS with the project's SDC (scan flip-flops in, clock gates, 5% OCV, 10% on the register
files, 38 ps setup uncertainty), ideal clocks and placement wire estimates. Setup meets: WNS 0, TNS 0,
worst slack +25.2 ps. The worst endpoint is ``select.offer_q``, reached from a queued update through the
id accounting and the room check of the offer, and the next 19 are ``pred_ready`` into ``select.block_q`` at +50.3 to +59.4 ps,
through 6 to 9 cells. The worst path of each group named in the budgets, with the cells between its
launching register or port and its endpoint:

============================================================  ==========  ===========
Path                                                          Slack (ps)  Logic cells
============================================================  ==========  ===========
update queue to ``select.offer_q``                            +25.2       25
``pred_ready`` to ``select.block_q``                          +50.3       6
``redirect.valid_q`` to ``pred_valid``                        +68.2       4
``pred_ready`` to the direction tables' read address          +81.6       6
``select.block_q`` to ``select.block_q`` (fall-through add)   +84.5       32
``pred_ready`` to the target buffer's read address            +85.3       6
history restore, checkpoint to ``hash.leaving_newer_q``       +108.9      23
return stack pointer to ``select.block_q``                    +109.6      17
``hash.leaving_pair_q`` to ``hash.leaving_older_q``           +121.3      18
target buffer read data to ``select.block_q``                 +223.7      14
``select.block_q`` to the target buffer's read address        +235.7      14
direction read data to ``select.block_q``                     +288.7      17
============================================================  ==========  ===========

``pred_valid`` arrives 334 ps after the clock, against the plan's 280 ps. Four placements of nearly the
same netlist during this work gave worst slacks of +25 to +39 ps, each time on another of these paths,
so the margin before the clock tree is about 25 ps.

The channels hold 6.6% to 28.4% of their rows before hold buffers, the channel mouths 0 to 7%, and the
ECO reserve 0.8% against an average of 41.9%. The nine scan chains hold 729 or 730 flip-flops on ``clk``
and 335 on ``ring_clk``, and five synchronizer first stages are kept off the chain ends. SLVT cells are
4.8% of 28,777 standard cells. A trial global route (not part of the flow) ended with one track of
overflow on one gcell edge, 20.7% usage and the tightest spot in the select region, level with the foot of
the north row.

Hold-buffer estimate
--------------------

This is an estimate before the clock tree, made on a copy of the placed database at FF with placement wire
estimates: ``repair_timing -hold`` with ideal clocks and the SDC's 8 ps hold uncertainty. A propagated
clock without a tree gave latencies of up to 5.4 ns on the one unbuffered clock net, which is no estimate
at all.

=============================================  =========  =======  =====================
Case                                           Endpoints  Buffers  At macro write inputs
=============================================  =========  =======  =====================
ideal clocks                                   199        486      215
20 ps more at the register-file clock pins     839        1,165    436
=============================================  =========  =======  =====================

Of the 199 endpoints, 166 are the redirect and update input registers beside their pins, whose inputs
have no minimum delay. A write register's clock to output and inverter give 53 ps at FF against the 58 ps
that a write input needs, so most write inputs need one buffer or none, and a buffer on a shared net serves
all its pins. The plan's 8,600 buffers, and the three buffers a pin on which the channels are sized, are
several times what this shows, so the channels have room to spare.

Run times
---------

Synthesis took 17 s, the floorplan 5 s, placement 13 s (10 s of global placement), the placed-design
check 2 s, the floorplan and scan check 5 s, the equivalence check 15 s and the early run 155 s.

Not checked
-----------

No clock tree was built and nothing was routed, so setup and hold rest on ideal clocks and placement
estimates, and the hold figures are estimates. The register files have typical views only. Fast-corner
setup, the shift mode on its own, power, static IR drop, DRC and LVS were not run. The picture was
checked by eye for overlaps, channel mouths, pin edges and crowding.
