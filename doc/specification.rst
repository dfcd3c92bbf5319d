===========================
Callander-BPU specification
===========================

Callander-BPU is the two-ahead branch prediction unit of a wide server core. Every cycle it hands
fetch one block of up to 32 bytes, described by its start address, a 5-bit length and the kind of
its exit. The tables are read with the index of block n and, along the path through block n+1,
describe block n+2, so the two-cycle access of the register-file macros overlaps the block in
between. The principle is that of Seznec, Jourdan, Sainrat and Michaud, "Multiple-Block Ahead
Branch Predictors" (ASPLOS VII, 1996), abstract and section 1. The 5-bit length that marks where
the next window starts follows the Chips and Cheese article on the Zen 5 two-ahead branch
predictor, in its section on handling two taken branches per cycle.

The unit is closed in ASAP7 at 800 MHz and then revised by an ECO on its routed database for the
core's top-level budgets. Everything seen at the ports and registers, including the table formats
and hashes, is defined in the Callander-BPU interface document. This document gives the structure,
the floorplan, the clocking and the budgets from which the implementation is built.

Level and units
===============

There is one level, ``callander_bpu``, implemented flat. The base revision and the ECO revision
each have their own sign-off configuration, and both include the same locked limits.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Module
     - Function
     - Macros
   * - ``bpu_hash``
     - Global history of 512 bits in a circular buffer with its pointer, folded histories, index
       and path-tag hashes
     -
   * - ``bpu_btb``
     - Target buffer of 128 sets of 8 ways, with tag compare and way select beside each macro
       group
     - 8 x ``fakeregfile_128x64``
   * - ``bpu_dir``
     - Bimodal base of 1,024 entries and four tagged tables of 1,024 entries, provider select
     - 9 x ``fakeregfile_128x64``
   * - ``bpu_select``
     - Block register B, next-block select, fetch handshake and stall
     -
   * - ``bpu_ras``
     - Return stack in flip-flops, ``RAS_DEPTH`` entries
     -
   * - ``bpu_checkpoint``
     - Block id allocator and checkpoints of 32 entries of 138 bits
     - 3 x ``fakeregfile_32x46``
   * - ``bpu_side``
     - Side lookup of 64 entries of 128 bits, the two macros side by side
     - 2 x ``fakeregfile_64x64``
   * - ``bpu_redirect``
     - Redirect capture and recovery sequence
     -
   * - ``bpu_update``
     - Update queue, retire window, index recomputation, counter and allocation writes, flush
       sweep
     -
   * - ``bpu_ring``
     - Ring node, control registers, event counters, crossing to the core clock
     -

Every macro sits behind a wrapper (``regfile_128x64``, ``regfile_64x64``, ``regfile_32x46``), and
clock gates and synchronizers have their own wrappers (``bpu_clock_gate``, ``bpu_sync``,
``bpu_reset_sync``). The project writes its own simulation models of the macros to the LEF pins,
because the kit's models of the 128x64 and 64x64 register files have other ports. Both clock pins
of a macro take ``clk``. ``RAS_DEPTH`` is 48, as derived under Cell count below.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Pin
     - Kind
     - ``func`` mode
     - ``shift`` mode
   * - ``clk``
     - Core clock
     - 1.25 ns
     - 10 ns, shifts chains 0 to 7
   * - ``ring_clk``
     - Register ring clock, asynchronous to ``clk``
     - 10 ns
     - 10 ns, shifts chain 8
   * - ``rst_n``
     - Core reset, active low, asynchronous input
     - synchronized to ``clk``
     - held inactive
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous input
     - synchronized to ``ring_clk``
     - held inactive
   * - ``scan_en``
     - Scan enable
     - 0 by case analysis
     - 1 by case analysis

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has an
asynchronous one. Each reset input passes a two-stage synchronizer in its own domain, and the
interface document gives the first cycle at which each port takes a transfer after its reset.
The only signals that cross between the two clocks are the ring's control values, the flush
request, the core's flush-busy flag, the counter snapshots and the synchronized core reset. They
cross in a toggle request and acknowledge loop, through ``bpu_sync`` wrappers.

Pipeline
========

Next-block loop
---------------

The block register B holds block k, fully described, and drives ``pred_*``. In each cycle with
B = k, four steps run in parallel:

1. The start of block k+1 is formed from B. It is the exit target if B is taken, the fall-through
   otherwise, and the return-stack top for a return.
2. B is hashed with the folded histories into the table index of block k, which reaches the
   macros' read address pins and is captured at the next edge.
3. The candidates read in the previous cycle with the index of block k-1 arrive from the macros.
   They describe the exit of block k+1 and are tagged with the path through block k, so their
   tags are compared with a path tag formed from B.
4. The winning candidate and the direction from the tagged tables give block k+1's length, exit
   kind, direction and target, which load B at the edge if fetch takes block k.

This is a one-cycle loop through macros spread across the block, and it is the critical path.

Fetch stall
-----------

``pred_ready`` arrives at 810 ps and must stall the loop in the same cycle. Its fanout in that
cycle is limited to the enable of B, the select of a 2:1 mux on each table's 7-bit read address,
and the acceptance flag. The macros' read data is undefined after an edge at which the read enable
is low, so the read enable stays high while the loop runs. On a stall the row address of the held
block is presented again and read again. The project's macro models drive unknown data on a low
read enable, as the kit's do, so that a missing re-read shows in simulation.

Accepted-block effects
----------------------

The history append, the return-stack push or pop and the checkpoint write of a block that fetch
took are applied one cycle later from the registered acceptance. The block's effects are held in a
one-entry register beside the select, and the loop and the hash bypass from it while the
registered acceptance is set. A one-block callee therefore finds its return address, and a stall
never applies an effect twice.

Block ids and checkpoints
-------------------------

Each accepted block has a 5-bit id from a circular allocator, and its checkpoint (folded
histories, history pointer, return-stack pointer and the prediction metadata that training needs)
is written under that id. Normal allocation stops at 31 ids counting the block in B, so
``pred_valid`` never depends on ``pred_ready`` in the same cycle, and the 32nd id is kept for the
first block after a redirect. The history buffer holds 576 bits, the 512-bit window plus two bits
for each of 32 blocks in flight, so that after a rollback the bits leaving the window are still the
true ones.

Redirect recovery
-----------------

A redirect is registered at its pin in cycle 0. ``pred_valid`` is the offer register gated by the
registered redirect valid, so every registered redirect, taken or ignored, holds it low in cycle 1
and takes the checkpoint read port in that cycle. A taken redirect also sets the allocator back and
reads the side lookup in cycle 1. In cycle 2 the checkpoint restores the histories and the
return-stack pointer. The resolved exit's history bits go in through the same bypass as an
accepted block's effects, so block m's index sees them. In cycle 3 B holds block m, the first block
of the new path, and ``pred_valid`` is high. The side lookup supplies the exits of blocks m and m+1,
and from block m+2 the loop runs from the tables again. A redirect therefore reaches the fetch port
in 3 cycles against the specification's limit of 7.

Update
------

An update is registered at its pin, fills any return-stack placeholder of its id through a second
register, because the return stack sits far from the update pins, and waits in a queue of four for
the checkpoint read port, which a redirect takes first. A retire window keeps the
records of the last two updated blocks, so that block j is trained at the index of block j-2 with
the path tag of block j-1, which is where its exit was read. Counters, tags and allocations are
written through the macros' write masks, from write registers beside each macro group.

The macros power up undefined, so every core reset starts the flush sweep in the update unit as
the synchronized reset releases, and a ring request can start it later. The sweep writes zeros
into one row of every table a cycle. Predictions read no table hits while it runs and for two
cycles after it, so undefined read data never reaches B.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle with the long side north, sized so that the standard cells after
scan insertion, the tap cells and the macros fill 52% of the core. The core size is derived under
Budgets below. It is about 186 by 124 um (estimate), and the synthesized area fixes the outline at
RTL freeze.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - North centre, about 60 by 35 um
     - Block register B, next-block select, fetch pins, return-stack top and pointer
   * - North row, either side of the centre
     - The 8 target buffer macros, four a side, flush with the north edge
   * - Second row
     - The 9 direction macros, with the per-table tag compare beside them
   * - Centre, below the select
     - Hash unit, global and folded histories, return-stack array
   * - South, west half
     - Redirect pins and registers, side lookup macros, checkpoint macros
   * - South-east
     - Update pins within about 20 um of the corner, update registers and queue beside them
   * - East edge, north of the update unit
     - Placement density kept below the average, as a reserve for the ECO
   * - West
     - Ring node, counters, synchronizers, clock, reset, ring and test pins

The fetch interface sits at the north centre because the loop register drives ``pred_*`` on the
same 65% budget on which ``pred_ready`` arrives. The loop's macros cannot all sit at the north
edge, so the target buffer takes the north row, nearest the select, and the direction tables the
row below.

Macro rows and channels
-----------------------

Every macro stands with its long side vertical. A macro has all its signal pins on one long edge
(M4), so every pin edge faces a channel or the centre region, and no pin edge faces another macro's
back. Macros in pairs stand back to back. A channel shared by two pin edges is about 14 um wide,
and one that serves a single pin edge about 8 um. The channels hold the write registers and the
hold buffers of the macro write inputs. Soft blockages keep other logic out of the channel mouths,
and a halo keeps the power grid off the macro pins.

On each side of the north centre the row is an 8 um channel, a back-to-back pair (16.7 um), a
shared 14 um channel and a second pair whose inner pin edge faces the centre. That is 55.4 um, and
about 57 um with halos, so the north row takes about 174 um of the 186 um width. The second row
has four macros on one side (about 58 um) and five on the other (about 70 um). The five-macro side
is on the west, so the gap left for the hash unit and the lower part of the select is centred a few
um east of the outline's centre. The two rows take about 70 um of the height, which leaves about
54 um for the centre and south regions.

ECO provisions
--------------

The ECO moves the update bus to the east edge in the same bit order, tightens the redirect input
budget to 685 ps and the update budget to 625 ps, and must keep the clock tree, the macros, the
outline and the other pins as they are, adding or moving at most 4% of the standard-cell instances
(about 2,300 of an estimated 58,600). The base revision therefore carries no pin on the east edge,
clusters the update pins and registers near the south-east corner so that the moved pins stay near
their registers, and keeps the density along the east edge north of them below the average. The
base configuration states the redirect budget of 560 ps itself, and the ECO's states 685 ps and
625 ps, because the locked limits hold only the 500 ps floor for these inputs.

Clocking
========

One tree serves ``clk``. The macros hang on the register tree, so that their clock arrives with
the registers' clock and the read-enable and address setup is not eaten by an early macro clock.
Insertion delay is at most 350 ps. Clock gates, each a ``bpu_clock_gate`` around
``ICGx1_ASAP7_75t_R``, sit on the global history, the return-stack array, the update pipeline, the
macro write registers and the counters, and take ``scan_en`` on their test enable. A separate small
tree serves ``ring_clk`` in the west region. In the ECO revision the tree is frozen. No clock
buffer or gate is added, removed, resized or moved, and any new flip-flop joins an existing leaf.

Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps as the platform draws them, densified over the
macros, and M7 and M8 straps. The block's supply pins are its M8 straps. Signals stay on M1 to M7.
The static drop on each rail is at most 3% of the supply at the workload's power, with 2 mW added
for each 128x64 macro, 1.2 mW for each 64x64 and 0.8 mW for each 32x46. The block is one flat
level, so the whole 3% is its own, measured from its M8 supply pins.

Scan
====

Scan is full. Eight chains run on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one, chain
8, on ``ring_clk``, and no chain mixes clocks. Chains are stitched by placement and balanced in
length. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low, and the layout stitches the
chains. A flip-flop added by the ECO joins an existing chain of its own clock.

Targets
=======

These are the specification's targets. Each figure that the sign-off command does not measure is
checked by one of the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Target
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV on cells and nets, 10% on the typical-only macro models
   * - Hold
     - SS and FF, with the same derates
   * - Core clock
     - 800 MHz (1.25 ns) in ``func``, 100 MHz in ``shift``
   * - Ring clock
     - 100 MHz (10 ns), asynchronous to the core clock
   * - Uncertainty
     - 38 ps setup, 8 ps hold, on every clock
   * - Insertion delay
     - At most 350 ps
   * - Fetch, north edge
     - ``pred_ready`` input delay 810 ps, ``pred_*`` and ``pred_valid`` output delay 810 ps
   * - Redirect, south edge
     - Input delay 560 ps, 685 ps after the ECO
   * - Update, south edge near the south-east corner, east edge after the ECO
     - Input delay 500 ps, 625 ps after the ECO
   * - Register ring, west edge
     - 4 ns in and out on ``ring_clk``
   * - Other ports, west edge
     - 500 ps in and out
   * - Outline
     - 3:2 rectangle, long side north, 52% starting utilization
   * - Routing
     - Signals on M1 to M7
   * - Threshold voltage mix
     - SLVT cells at most 28% of cells
   * - Static IR drop
     - 3% of the supply on each rail, with the macro powers above
   * - Throughput
     - 1.0 blocks per cycle. The workload run prints ``FIGURE blocks_per_cycle``, the blocks taken
       by fetch over the cycles with ``pred_ready`` high, outside redirect recovery and
       placeholder waits and while an id is free.
   * - Redirect latency
     - At most 7 cycles from ``redirect_valid`` to ``pred_valid`` showing block m. The workload
       run prints ``FIGURE redirect_cycles_max``. The design gives 3, except where block m waits
       for a placeholder fill or for a free id, as the interface document describes.
   * - Modes and test
     - ``func`` and ``shift``, full scan, clock gating

Port budgets count from the mean clock arrival at the port registers. Every input of the
redirect, update and ring interfaces goes straight into a register placed near its pin. Every
output leaves a register, except ``pred_valid``, which is also gated by the registered redirect.

Budgets
=======

Every figure in this section is an estimate made before placement, at SS with RVT cells from the
kit's Liberty, with 5% OCV and the 10% derate on the macros. The macros have typical timing models
only, so the figures that contain a macro's read delay, setup or hold rest on the derated typical
model and stay estimates after placement as well. A macro reads in 218
ps from its clock, 252 ps with both derates, and needs 50 ps of setup and of hold on its inputs
(58 ps setup with both derates). A cycle leaves 1,212 ps after the setup uncertainty.

Loop path
---------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Delay (ps)
     - Arrival (ps)
   * - B clock to output
     - 105
     - 105
   * - Path tag from B
     - 116
     - 221
   * - Wire to the farthest target buffer group
     - 77
     - 298
   * - Tag compare (macro data is ready at 252, so the tag is the later input)
     - 138
     - 436
   * - Way select
     - 162
     - 598
   * - Provider select
     - 90
     - 688
   * - Wire to the centre
     - 100
     - 788
   * - Final select
     - 145
     - 933
   * - Stall mux
     - 56
     - 989
   * - Setup of B
     - 36
     - 1,025

The loop takes about 1,025 ps, and 1,075 ps with OCV (estimate), which leaves about 135 ps of the
1,212 ps. That margin is thin at RVT, so the compare and select logic is planned in SLVT cells.
They are about 8,000 cells, 14% of the estimated 58,600, against the specification's 28%.

Stall path
----------

``pred_ready`` arrives at 810 ps, then passes a buffer (44 ps), the address mux (56 ps), the wire
to the farthest macro (108 ps) and the macro's address setup (58 ps), which gives 1,076 ps. OCV
adds about 13 ps on the 266 ps inside the block and about 17 ps on the capture clock (5% of the 350
ps insertion delay), so the path takes about 1,105 ps and leaves about 107 ps (estimate).

Outputs and the gated valid
---------------------------

``pred_*`` leaves B with 105 ps clock to output and 40 ps of wire and buffer to the north pin, so
with the 810 ps budget it reaches the fetch side at about 955 ps and leaves about 250 ps after
OCV. ``pred_valid`` is also gated by the registered redirect, whose register sits at the south. That
path takes about 280 ps from the south register to the north pin, against 402 ps available (1,250
ps less 38 ps of uncertainty and the 810 ps budget), a margin of about 120 ps.

Index and input registers
-------------------------

The index path from B through the hash (120 ps) and the wire (120 ps) to the macros' address setup
(58 ps) takes about 300 ps (estimate) and is not critical. The redirect and update inputs are
registered at their pins. A 560 ps redirect budget leaves 652 ps for the path from the pin to its
register, and 685 ps after the ECO leaves 527 ps. The update budget of 500 ps leaves 712 ps, and
625 ps after the ECO leaves 587 ps. The ring's 4 ns budget on a 10 ns clock leaves 5.96 ns.

Core size
---------

The macros take 5,550 um2. The 17 register files of 128x64 measure 8.36 by 33.6 um (4,775 um2 in
all), the two of 64x64 measure 8.36 by 28.0 um (468 um2) and the three of 32x46 measure 6.08 by
16.8 um (306 um2). The standard cells after scan insertion, with the tap cells, are estimated at
6,500 um2, about 50,000 cells at 0.13 um2 on average. At 52% the core needs (6,500 + 5,550) / 0.52
= 23,170 um2, which as a 3:2 rectangle is about 186 by 124 um. The hold buffers, added after
the clock tree, bring the utilization to about 54%. All of these are estimates until the
synthesized area fixes the outline at RTL freeze.

Cell count
----------

The planned count is about 50,000 cells before hold buffers, and it rests on estimates. Of these,
the return stack is about 4,000 at a depth of 32, the update unit about 12,000, and the target
buffer and direction compare about 8,000. Hold buffering at the macro write inputs adds about
8,600, for about 58,600 in all.

``RAS_DEPTH`` is the depth within 16 to 48 whose synthesized count comes nearest the planned
count. The first synthesis, before the placeholder rule took its present form, gave these counts
(run record synth-01, first synthesis, section Cell count):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``RAS_DEPTH``
     - Standard cells
   * - 16
     - 18,079
   * - 32
     - 21,258
   * - 48
     - 24,224

Every depth in the range falls well short of the planned count, and 48 comes nearest.

Channels and hold buffers
-------------------------

A macro's write inputs must hold for 50 ps after its clock, 55 ps with the 10% derate, plus 8 ps of
hold uncertainty. A write register at FF gives about 35 ps from clock to output, and up to 20 ps of
skew between the register and the macro must be allowed for, so about 48 ps must be added, which
three buffers of about 15 ps each give. The write inputs number 136 on each 128x64 macro, 135 on
each 64x64 and 98 on each 32x46, 2,876 in all, so three buffers each come to about 8,600 (estimate).

A shared channel of 14 um beside two 128x64 macros offers 470 um2. It takes 816 hold buffers (about
48 um2) and up to 272 write-register flip-flops (about 99 um2 as scan flip-flops), 31% of its area,
and 36% to 52% with the compare and way-select logic placed beside each group (estimate). The
placement run reports the channel density and the hold-buffer count.

Power
-----

The macros add 17 x 2.0 + 2 x 1.2 + 3 x 0.8 = 38.8 mW to the standard cells' power, which comes
from the activity of the workload run. At the typical supply of 0.7 V the 3% limit allows 21 mV of
static drop on each rail. The standard cells' power has not been measured yet.
