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
core's top-level budgets. A 900 MHz speed grade is the same RTL built again by the whole flow at
1.111 ns in the ECO revision's outline and pins (section 900 MHz speed grade). ECO 2, on the routed
databases of both, corrects the ring status and fixes the training around a flush sweep, the
removal of stale target-buffer entries and the crossing of the counter snapshot (section ECO 2).
The compact derivative is the ECO 2 function built again in the smallest outline that the floorplan
rules allow (section Compact derivative), and the low-power revision is the compact derivative with
gated register-file clocks (section Low-power revision). Everything seen at the ports and
registers, including the table formats and hashes, is defined in the Callander-BPU interface
document. This document gives the structure, the floorplan, the clocking and the budgets from which
the implementation is built.

Level and units
===============

There is one level, ``callander_bpu``, implemented flat. The base revision and the ECO revision
each have their own sign-off configuration, and both include the same locked limits. The speed grade
and the compact derivative include locked limits of their own, and the ECO 2 revisions those of their
starts.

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
     - Ring node addressed by hop count, control registers, event counters, crossing to the core
       clock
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
     - timed as an input, high while the chains shift

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has an
asynchronous one. Each reset input passes a two-stage synchronizer in its own domain, and the
interface document gives the first cycle at which each port takes a transfer after its reset.
The only signals that cross between the two clocks are the ring's control values, the flush
request, the core's flush-busy flag, the counter snapshots and the synchronized core reset. They
cross in a toggle request and acknowledge loop. The two toggles and the core reset pass ``bpu_sync``
wrappers. The values are held from the toggle that offers them until the other side has answered,
so their paths need no synchronizer, only the bound between the clocks that section 900 MHz speed
grade gives. In the revisions built with ECO 2 this holds for the counter snapshot and its busy flag
in a core reset too, because the core loads them only in an exchange of the loop (section ECO 2).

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
first block after a redirect. A second redirect before any retirement finds that id taken too, so
its block m waits until the oldest id is freed, and two live blocks never share an id. The history buffer holds 576 bits, the 512-bit window plus two bits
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

A call that the target buffer missed is resolved by a redirect that carries no return address, so
the recovery pushes a placeholder marked with the block's id, which the block's update fills. A
redirect that frees that id kills the placeholder, including one pushed in the same cycle, so that
a later block given the same id cannot fill it.

Exceptions and interrupts come from retire and name the oldest block that has not retired, which
still sends its update. When nothing is left to name, the core names the id after the last block
that it retired, and an exception redirect whose id is not in flight is a start, as after a reset. Each node on the register ring takes a request whose hop count
is 0 and passes any other on with the count reduced by one, so every copy of the unit uses the same
netlist.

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

Updates that wait in the queue when a sweep begins read their checkpoints but are not trained,
however long redirects hold the read port. A trained update whose block hit in the target buffer
but now ends at the window edge with a mispredict clears the hit way, which removes the entry of a
branch that has gone. Section ECO 2 gives both rules, which the base revision, the ECO revision and
the 900 MHz grade lack.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle with the long side north. It is sized from the synthesized netlist
so that the standard cells after scan insertion, the tap cells and the macros fill 52% of the
core, and the core lies 2.16 um inside the die on every side. At a ``RAS_DEPTH`` of 48 the sizing
takes these areas:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Standard cells, 26,871 as synthesized
     - 4,088
   * - Growth of the 6,217 flip-flops into scan flip-flops
     - 453
   * - Tap and endcap cells
     - 150
   * - Macros
     - 5,550
   * - Total
     - 10,241

The macros are the 17 register files of 128x64 at 8.36 by 33.6 um (4,775 um2 in all), the two of
64x64 at 8.36 by 28.0 um (468 um2) and the three of 32x46 at 6.08 by 16.8 um (306 um2). The taps
are counted at one every 25 um in alternate rows, with two endcaps for every piece of a row left
between the macros, and the pieces are counted again on the arrangement. At 52% the core needs
about 19,690 um2. Of the row counts that stay within half a point of 52%, the one that brings the
north macro row closest to the north edge is taken.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Core
     - 172.692 by 113.670 um, 421 rows of 3,198 sites
   * - Die
     - 177.012 by 117.990 um
   * - Utilization at the floorplan
     - 52.04%, with about 4,665 um2 of standard cells after the scan swap and the taps
   * - Utilization of the signed-off design
     - 54.88%, with 32,874 standard cells of 5,098 um2 besides the taps

These figures are those of the frozen RTL (run record release-1.1). The floorplan and scan check
accepts 51% to 53% and a die within 1% of 3:2. Hold buffers are not part of the sizing. They are
added after the clock tree, and with the clock tree, the port buffers and the timing repairs they
raise the utilization from 52.04% at the floorplan to 54.88% in the signed-off design. Coordinates
in this section are in um from the south-west corner of the die.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Contents
   * - Select region, north centre, x 49.3 to 127.7, from the foot of the north row to the core
       edge (78.3 by 33.8 um)
     - Block register B, next-block select, fetch pins, return-stack top and pointer
   * - North row, y 82.1 to 115.7, either side of the select region
     - The 8 target buffer macros, four a side
   * - Second row, y 38.9 to 72.5
     - The 9 direction macros, with the tag compare of each tagged table in its channel
   * - Centre, x 81.4 to 115.0, between the two parts of the second row
     - Lower part of the select, hash unit, global and folded histories, return-stack array
   * - South-west corner
     - Side lookup and checkpoint macros, redirect registers east of the checkpoint, redirect
       pins
   * - South-east corner
     - Update pins within 20 um of the corner, update registers and queue beside them
   * - East edge, between the update unit and the second row
     - ECO reserve
   * - West, between the side lookup and the north row
     - Ring node, counters, synchronizers, clock, reset, ring and test pins

The floorplan fixes the macros, the keep-outs and the pins. The standard cells are placed by
global placement and settle into these regions through their connections, except the registers of
the inputs that feed only registers, which are held in the rows beside their pins.

The fetch interface sits at the north centre because the loop register drives ``pred_*`` on the
same 65% budget on which ``pred_ready`` arrives. The loop's macros cannot all sit at the north
edge, so the target buffer takes the north row, nearest the select, and the direction tables the
row below.

Macro arrangement
-----------------

Every macro stands with its long side vertical and has all its signal pins on one long edge (M4).
Every pin edge faces a channel or open space, and no pin edge faces another macro's back. Macros
that do not face each other stand back to back, in nine pairs. Each row of macros stands on the
placement row nearest its intended height at which the macro pins land on their M4 tracks. The
table gives each group from west to east, with the side of each pin edge in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Group
     - Macros and channels, west to east
     - Extent (x)
   * - North row, west part
     - Edge channel, way 0 (west), way 1 (east), shared channel, way 2 (west), way 3 (east, on
       the select region)
     - 2.2 to 49.3
   * - North row, east part
     - Way 4 (west, on the select region), way 5 (east), shared channel, way 6 (west), way 7
       (east), edge channel
     - 127.7 to 174.8
   * - Second row, west part
     - Table 1 low half (east), channel, table 1 high half (west), table 2 low half (east),
       channel, table 2 high half (west)
     - 29.9 to 81.4
   * - Second row, east part
     - Base (west, on the centre), table 3 low half (east), channel, table 3 high half (west),
       table 4 low half (east), channel, table 4 high half (west)
     - 115.0 to 174.8
   * - South-west, from y 2.2
     - Side lookup low half (east), channel, side lookup high half (west), checkpoint 0 (east),
       channel, checkpoint 1 (west), checkpoint 2 (east, toward the redirect registers)
     - 2.2 to 60.6

The target buffer takes the north row, flush with the north edge, because its read data enters the
loop and the select sits at the north centre beside the fetch pins. Ways 3 and 4 have their pins
on the select region, and the outer ways 0 and 7 face a channel along the core edge. The select
region between the two parts is 78.3 um wide, and the floorplan script fails if it is narrower
than 60 um.

The direction tables form the second row. The two halves of each tagged table face each other
across the channel that holds their tag compare and write registers. The base has its back on
table 3 and its pins on the centre, where the provider select takes its output. The row is split
around the centre, 33.6 um wide under the select region, which holds the lower part of the select
and the hash. The script fails if the centre is narrower than 20 um, the width below which a pin
edge no longer counts as facing open space. Tables 1 and 2 start where the side lookup ends, and
the east part stands flush with the east edge.

The side lookup macros are 28 um tall and cannot stand under the second row. With 10% less
standard-cell area only 32.4 um are left below the row, and the macros need 28 um and a gap above
them for their nets. They stand in the south-west corner, their pin edges facing each other across
one channel and their backs on the west edge and on the checkpoint. The checkpoint macros (16.8
um) stand beside them under the second row. A redirect reads both the checkpoint and the side
lookup in its cycle 1, so both groups sit next to the redirect pins and registers. The first two
checkpoint macros face each other, and the third faces the redirect registers.

Channels
--------

A channel holds the write registers of the macros that face it and the hold buffers of their live
write pins. A write register that also drives another channel's macros is counted by its share of
the pins it drives, as a scan flip-flop with the inverters and buffers between it and the pins.
The hold allowance is three ``BUFx2_ASAP7_75t_R`` (0.073 um2 each) for every live write pin in the
netlist. The rows of a channel must take that area at 44% occupancy over the macro height, the
middle of the 36% to 52% expected with the compare and way-select logic beside each group. A 2 um
halo on each side keeps the vias of the pin wires to M5 and M6 clear of cells. The width is
therefore 4 um plus the area divided by 0.44 times the macro height, rounded up to the site grid.
The narrowest channel is 6.38 um, the two halos and rows that take one scan flip-flop (1.35 um),
its three buffers (0.81 um) and two endcaps (0.22 um) side by side.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 14 13

   * - Channel
     - Write pins
     - Registers
     - Area (um2)
     - Width (um)
     - Occupancy
   * - Target buffer, along the core edge (two)
     - 72
     - 19
     - 23.4
     - 6.43 (narrowest)
     - 29%
   * - Target buffer, ways 1 and 2, ways 5 and 6
     - 144
     - 38
     - 46.8
     - 7.18
     - 44%
   * - Side lookup
     - 142
     - 135
     - 86.2
     - 11.02
     - 44%
   * - Checkpoint
     - 103
     - 95
     - 61.4
     - 12.31
     - 44%
   * - Tagged table halves (four)
     - 272
     - 33
     - 73.0
     - 8.96
     - 44%

The channels serve 1,765 of the netlist's 2,035 live write pins. The write registers of ways 3 and
4, the base and checkpoint 2 stand in the open space that their pin edges face.

A macro write input needs 58 ps of hold after its clock at FF, the hold uncertainty included, and
a write register gives 53 ps through its clock to output and inverter (run record place-01, an
estimate, since the macro's hold comes from its typical-only view). With up to 20 ps of skew
between a write register and its macro, about 25 ps must be added at worst. Two buffers of about
15 ps each give that, and the channels are sized for three, 5,295 buffers for the pins they serve.
Run record place-01 estimates 486 hold buffers in all, 215 of them at macro write inputs, with
ideal clocks at FF, and 1,165 and 436 with 20 ps more latency at the register-file clock pins.
These figures are estimates, because they rest on ideal clocks and on the typical-only
register-file views. The signed-off design holds 1,693 hold buffers in all (run record release-1.1),
685 of them at macro write inputs, far fewer than the 5,295 for which the channels are sized. Each
macro's clock is fed from the net of its write registers, so that the hold check at its write
inputs shares most of the clock path (run record cts-02).

During global placement each channel is held to 44% density, and a soft blockage 3 um deep covers
each of the 14 open channel ends (mouths) to keep other logic out. Rows stop 2 um from every
macro, and no M5 strap of the power grid runs over a pin edge. In the placement of run record
release-1.1 the channels use 6.8% to 27.4% of their rows before hold buffers.

Row gaps
--------

The gap between the north row and the second row carries the nets that leave each target buffer
group for the centre: the group's distinct read and write inputs and the selected entry, 146 nets.
The gap over the checkpoint carries the checkpoint's inputs and its read word, 173 nets. Half of
the horizontal M4 and M6 tracks are taken as free for them, 18.2 tracks an um, so the north gap
needs 8.0 um and the gap over the checkpoint 9.5 um. The second row stands on the first placement
row at least 8.0 um below the north row at which its pins meet their tracks, which gives a north
gap of 9.6 um. The gap over the checkpoint is what remains below the second row, 19.9 um, and the
floorplan script fails if it is under 9.5 um.

ECO reserve
-----------

The ECO reserve is a soft blockage 20 um wide along the east edge. It runs from 22 um above the
south edge of the core, clear of the update registers, up to the halo of the second row (x 154.9
to 174.9, y 24.2 to 36.9, 12.7 um tall). Placement leaves it empty, and the ECO can still use it.
It must take buffers for 4% of the 26,871 synthesized cells (1,075 ``BUFx2_ASAP7_75t_R``) at half
density, which needs about 7.9 um of height over its width, and the floorplan script fails if it is
shorter. The placement of run record release-1.1 leaves 0.8% density in the reserve against an
average of 41.6%.

Pins
----

Pins on the north and south edges are on M5 and those on the west edge on M4, each on its own
track. The base revision carries no pin on the east edge. Positions are along the edge from its
west or south end. Pin placement keeps each interface within its stretch, and the last column
gives where the pins of the signed-off design lie (run record signoff-06). Release 1.1 keeps every
signal pin where release 1.0 has it (run record release-1.1).

.. list-table::
   :header-rows: 1
   :widths: 20 10 16 38 16

   * - Interface
     - Edge
     - Stretch (um)
     - Derived from
     - Pins (um)
   * - Fetch (``pred_*``)
     - North
     - 59.0 to 118.0
     - The middle third of the edge, inside the select region
     - 62.6 to 97.2
   * - Redirect (``redirect_*``)
     - South
     - 66.9 to 88.5
     - One narrowest channel east of the last checkpoint macro (60.6) to the middle of the edge
     - 67.0 to 88.4
   * - Update (``update_*``)
     - South
     - 157.0 to 177.0
     - The last 20 um before the south-east corner
     - 157.1 to 176.2
   * - Ring
     - West
     - 32.2 to 80.1
     - The stretch of the edge with no macro or channel within 13.3 um (the widest channel and 1
       um), between the halos of the side lookup and the north row
     - 44.7 to 49.7
   * - Clocks, resets and test
     - West
     - 32.2 to 80.1
     - As the ring
     - 32.2 to 79.8

Size margin
-----------

The floorplan script lays the same arrangement out again for 90% and 110% of the standard-cell
area and fails if any of its checks fails for either. The netlist can therefore change by 10% in
either direction before the arrangement must change. For the frozen netlist the script gives
these figures (run record release-1.1):

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 12 18 18

   * - Standard-cell area
     - Core (um)
     - Select (um)
     - Centre (um)
     - Gaps (um)
     - ECO reserve height (um)
   * - 90%
     - 169.5 by 111.5
     - 75.1
     - 30.4
     - 9.6 and 17.8
     - 10.6
   * - 100%
     - 172.7 by 113.7
     - 78.3
     - 33.6
     - 9.6 and 19.9
     - 12.7
   * - 110%
     - 175.9 by 115.8
     - 81.5
     - 36.8
     - 9.6 and 22.1
     - 14.9

ECO provisions
--------------

The ECO moves the update bus to the east edge in the same bit order, tightens the redirect input
budget to 685 ps and the update budget to 625 ps, and must keep the clock tree, the macros, the
outline and the other pins as they are, adding or moving at most 4% of the standard-cell instances
(about 1,315 of the 32,874 in the signed-off design of run record release-1.1). The base revision
therefore carries no pin on the east edge, clusters the update pins and registers near the
south-east corner so that the moved pins stay near their registers, and keeps the ECO reserve free
along the east edge north of them. The base configuration states the redirect budget of 560 ps
itself, and the ECO's states 685 ps and 625 ps, because the locked limits hold only the 500 ps
floor for these inputs.

Clocking
========

One tree serves ``clk``. The macros hang on the register tree, so that their clock arrives with
the registers' clock and the read-enable and address setup is not eaten by an early macro clock.
Each macro has a buffer of its own at its clock pins, fed from the ungated net that feeds most of
the registers launching its write inputs (the net into their write clock gate), so that the hold
check at those inputs shares the clock path down to that net. Up to four macros share such a net,
as the four ways of a target buffer group share their write registers.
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
for each 128x64 macro, 1.2 mW for each 64x64 and 0.8 mW for each 32x46. The limit holds for the
whole path from the chip's bumps to the cells, and the drops of the levels add. The block takes at
most 1.5% of the 0.7 V supply (10.5 mV) on each rail, measured from its M8 supply pins with ideal
supplies there, and the core's and chip's grids above those pins take the other 1.5%.

.. list-table::
   :header-rows: 1
   :widths: 16 22 26 36

   * - Layer
     - Width and pitch (um)
     - Where
     - Connects to
   * - M1, M2
     - 0.018, every row
     - Rails along the rows
     - Each other, and M5 by stacked vias
   * - M5
     - 0.12, 5.4; 2.16 over macros
     - Straps across the core, and over each macro onto its M4 rails
     - M6
   * - M6
     - 0.288, 5.4; 2.16 over the checkpoint macros
     - Straps across the core
     - M7
   * - M7
     - 0.544, 10.8; 3.2 over the checkpoint macros
     - Straps across the core
     - M8
   * - M8
     - 1.6, 5.4 for each rail
     - Supply pins across the core, from the south edge row to the north edge row
     -

The M8 pins take no signal track, so they stand close enough that no M7 strap carries a row's
current more than 2.7 um. Each checkpoint register file draws about 7.5 mA on each rail on a
footprint 6.08 um wide, so it has a grid of its own with denser M6 and an M7 strap over it, which
gives its current 16 M5 to M6 vias and a short way up to the pins (run record grid-01). A halo
keeps the core straps 2 um off each macro's long sides, where its pins are, and 1 um off its ends.

Scan
====

Scan is full. Eight chains run on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one, chain
8, on ``ring_clk``, and no chain mixes clocks. Chains are stitched by placement and balanced in
length. Once the clock tree is built, each chain is ordered again so that the flip-flops of one
clock leaf follow each other, with its members and both ends unchanged, because a shift between two
flip-flops of one leaf needs no hold buffer. In the RTL ``scan_in`` is unread and ``scan_out`` is
tied low, and the layout stitches the chains. A flip-flop added by the ECO joins an existing chain of its own clock.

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
     - 3% of the supply on each rail from the chip's bumps to the cells, of which the block takes at
       most 1.5%, measured from its supply pins, with the macro powers above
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

Measured at sign-off
--------------------

Both revisions of release 1.1 passed the sign-off command, with its release bars, and the
project's own checks (run record release-1.1); the release run of release 1.2 gave the same figures
(run record release-1.2). Figures of paths through a register file, the power
and the drop rest on the typical-only register-file views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Item
     - Limit
     - Measured
   * - Setup at SS
     - 0 ps
     - +30.1 ps, ``pred_ready`` to a target buffer register file's read address (the stall path)
   * - Hold at SS, TT and FF
     - 0 ps
     - +26.0, +20.5 and +10.3 ps
   * - Setup in shift mode at SS
     - 0 ps
     - +143.5 ps, ``scan_en`` to a scan flip-flop's select
   * - Insertion delay (mean clock arrival at the port registers, SS)
     - 350 ps
     - 269 ps
   * - Skew at the port registers, SS
     - 62.5 ps
     - 24.6 ps
   * - Slew at the register clock pins, TT
     - 60 ps
     - 29.3 ps
   * - Static IR drop, the block's share
     - 1.5%
     - 1.04% (7.26 mV) on VDD, 1.10% (7.68 mV) on VSS
   * - Power on the workload run, TT
     -
     - 143.2 mW
   * - SLVT cells
     - 28%
     - 2.8% of the final netlist
   * - Throughput
     - 1.0 blocks per cycle
     - 1.0 blocks per cycle
   * - Redirect latency
     - 7 cycles
     - 3 cycles

900 MHz speed grade
===================

The speed grade, ``callander_bpu_900``, is the frozen RTL at ``RAS_DEPTH`` 48 built again by the
whole flow at 1.111 ns, from synthesis on, in its own build folder and with its own design
description. Its outline, its signal pins and its supply pins are those of the ECO revision, so a
core's floorplan takes the grade's abstract in the ECO revision's slot unchanged. Inside the outline
the macro positions, the grid below M8, the placement and the clock tree are the grade's own; the
floorplan and grid scripts derive them by query from the synthesized netlist and the fixed outline,
and for this netlist they give the same macro positions and grid as the 800 MHz revisions. The 800
MHz revisions keep rebuilding as released, every hand-off file equal but for the dates in the GDS
headers.

Clocking and budgets
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ECO revision, 800 MHz
     - Speed grade, 900 MHz
   * - ``clk`` in ``func``
     - 1.25 ns
     - 1.111 ns
   * - ``clk`` in ``shift``, ``ring_clk``
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 38 ps, 8 ps
     - 38 ps, 8 ps
   * - Fetch, ``pred_ready`` in and ``pred_*`` out
     - 810 ps
     - 722.15 ps, 65% of the period
   * - Redirect inputs
     - 685 ps
     - 685 ps
   * - Update inputs
     - 625 ps
     - 625 ps
   * - Register ring, in and out
     - 4 ns
     - 4 ns
   * - Other ports
     - 500 ps
     - 500 ps
   * - Bound between ``clk`` and ``ring_clk`` in ``func``
     - 1.25 ns
     - 1.111 ns
   * - Bound between ``clk`` and ``ring_clk`` in ``shift``
     - 1.25 ns
     - 1.25 ns
   * - Insertion delay
     - at most 350 ps
     - at most 350 ps
   * - Register-file power added for the drop (each of 17, 2 and 3)
     - 2.0, 1.2, 0.8 mW
     - 2.25, 1.35, 0.9 mW
   * - Static drop, the block's share
     - 1.5%
     - 1.5%
   * - SLVT share
     - at most 28%
     - at most 28%

Fetch is the one interface whose budget the specification states as a share of the cycle, so it
keeps 65% of the period, 0.65 x 1,111 = 722.15 ps, in and out. The redirect and update budgets are
absolute times, set by the length of the core's wires to the block, so they stay at the ECO
revision's 685 and 625 ps. A path between two registers therefore loses the full 139 ps by which
the period shrinks. A path from ``pred_ready`` or to a fetch output keeps 65% of the cycle for the
core, so its own share shrinks from 440 to 388.85 ps, 51.15 ps less. A path from a redirect or update
input loses 139 ps, because its budget stays while the cycle shrinks. The ring and test ports sit on
the 10 ns clocks, which do not change.

The bound between the two clocks is set per mode. In ``func`` it is one functional period of
``clk``, so it follows the period down to 1.111 ns. In ``shift`` it stays at 1.25 ns, the bound of
the 800 MHz revisions, because ``scan_en``, given against ``ring_clk`` for chain 8, reaches every
scan flip-flop and clock gate of ``clk`` through a tree of 335 buffers and inverters, and the
shift mode runs both clocks at 10 ns. The path from ``rst_n`` to its synchronizer is bounded by the
same per-mode figure, and that from ``ring_rst_n`` by 5,000 ps in both modes, its 4 ns ring budget
and 1 ns on chip.

Paths to close
--------------

Every group of paths that the plan named is met in the grade's first routed trial, without a change
to the RTL, the floorplan or the clock tree. The flow's repair after the clock tree and after
global routing moved cells on the critical groups to the faster threshold voltages, within the 28%
share and without a change of footprint (run record grade-01).

Measured at sign-off
--------------------

The grade's figures (run record release-1.2). Figures of paths through a register file, the power
and the drop rest on the typical-only register-file views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Item
     - Limit
     - Measured
   * - Setup at SS, TT and FF
     - 0 ps
     - +14.7 ps (``pred_ready`` to ``btb.held_row_q[1]``), +96.4 and +138.3 ps
   * - Hold at SS, TT and FF
     - 0 ps
     - +28.8, +17.8 and +7.3 ps
   * - Setup in shift mode at SS
     - 0 ps
     - +242.2 ps
   * - Insertion delay (mean clock arrival at the port registers, SS)
     - 350 ps
     - 251 ps
   * - Skew at the port registers, SS
     - 55.6 ps
     - 7.9 ps
   * - Slew at the register clock pins, TT
     - 60 ps
     - 29.2 ps
   * - Static IR drop, the block's share
     - 1.5%
     - 1.16% (8.12 mV) on VDD, 1.23% (8.62 mV) on VSS
   * - Power on the workload run, TT
     -
     - 160.7 mW
   * - SLVT cells
     - 28%
     - 8.5% of the final netlist, 3.9% of the synthesized one
   * - Throughput
     - 1.0 blocks per cycle
     - 1.0 blocks per cycle
   * - Redirect latency
     - 7 cycles
     - 3 cycles

The locked testbench's ring run fails at 1.111 ns, for a cause in the testbench, and its
``bench``, ``coverage``, ``mutants`` and ``gatesim`` items stay open (run record grade-01).

ECO 2
=====

ECO 2 is made on the routed databases of the two revisions that carry the east-edge update bus: the
ECO revision at 800 MHz, giving ``callander_bpu_eco2``, and the 900 MHz grade, giving
``callander_bpu_900_eco2``. It corrects the ring node's ``STATUS[0]`` after a ring reset and fixes
three faults of the update unit and of the counter crossing. The base revision stays as released for
the core's top-level timing, and the ECO revision and the grade stay buildable as the starts of
ECO 2, so these three carry the faults, which the interface document lists under Errata. The
compact derivative and the low-power revision are built by the whole flow from the RTL of ECO 2 and
carry both changes.

Ring status
-----------

Both defects are in the ``ring_clk`` half of the node (``rtl/bpu_ring.sv``):

- After a ring reset, a flush request that waits for the fresh bundles and a second request right
  behind it flip the toggle twice. The second flip returns the toggle to the acknowledged value while
  the first is still on its way to the core, and with the busy copy still 0, ``STATUS[0]`` reads 0
  for about two ``ring_clk`` cycles while the first request's sweep is pending or running.
  ``STATUS[0]`` now also reads 1 while the launched toggle differs from the acknowledged one.
- A short ring reset during a sweep cleared the busy copy to 0, and the first exchange after it
  waits for the synchronized acknowledge, so a ``STATUS`` read just after the ring reset returned 0.
  The busy copy is now set while the ring is in reset and is refreshed only by an exchange with the
  core (from the second after the ring reset, as given under Training and snapshot).

The node does not merge a flush request into a sweep on its own copy of the busy flag, which lags the
core by two to six ``ring_clk`` cycles. A merge on that view could let about 50 cycles of training
survive a flush reported complete, so the core keeps deciding, and a request whose header arrives in
the last four ``ring_clk`` cycles of a sweep (eight for one sent in the first cycles after a ring
reset) may be served by a second sweep. The interface document states that window and both outcomes
(Flush requests and a running sweep).

Training and snapshot
---------------------

The fixes change the update unit (``rtl/bpu_update.sv``) and both halves of the ring node
(``rtl/bpu_ring_core.sv`` and ``rtl/bpu_ring.sv``):

- In the starts, updates that wait in the queue when a sweep begins are trained when they read their
  checkpoints after the sweep has ended, which a burst of redirects holding the read port allows.
  These updates are the oldest in the queue, so a 3-bit register counts them. When a sweep begins
  the count takes the queue's next count, so that an update registered in that cycle joins them,
  and each checkpoint read steps it down while it is above zero. A flag registered with
  the read keeps the retiring update from training, and counter 4 counts it. A core reset clears the
  count with the queue. The retire window records of these updates are still written.
- In the starts, the target buffer is written only for an exit kind other than NONE, so the entry of
  a block whose exit branch has gone is never removed. With the fix, a trained update with kind
  NONE, a target-buffer hit and ``update_mispredict`` set writes way ``btb_way`` of its row through
  the write mask with valid clear, and the other fields as a training write gives them. The victim
  counter does not step, because the way comes from the hit.
- In the starts, a core reset clears the core's acknowledge toggle and loads the counter snapshot and
  its busy flag at its first edge, outside the request and acknowledge loop, so the node can copy
  them while they change. With the fix the acknowledge has no reset and follows the synchronized
  request in every ``clk`` cycle, so an exchange is a cycle in which the two differ. The snapshot is
  loaded in every exchange and at no other time. The busy flag is loaded with the core's busy flag,
  the starting flush or the core reset, because the reset's first edge has not yet set the busy
  flag that the sweep after it will hold. From the reset's second cycle the counts are zero, so the
  node receives zeros and busy through the loop. The control bundle is still captured only out of reset. The node changes
  its request only at the edge at which it copies the snapshot, so the snapshot is stable whenever
  it is copied. The node copies it from its second exchange after a ring reset, because the first
  can be completed by an acknowledge from before the reset and after power-up the core holds no
  snapshot yet. Until then the counter copy reads 0 and the busy copy 1.

Build
-----

ECO 2 is made as the first ECO was made. The frozen RTL, scripts and testbench stay as they are.
Make applies ``eco/ring_status.patch`` and then ``eco/training_snapshot.patch`` to copies of
``bpu_ring.sv``, ``bpu_ring_core.sv`` and ``bpu_update.sv`` in ``build/eco2/source/rtl``, and
``eco/bench.patch`` to a copy of the testbench. For the ring status, ``eco/eco2.tcl`` runs on each
start's routed database. It finds the busy copy, the launched and acknowledged toggles and the
synchronized ring reset by their register names, and traces the busy copy's next-state logic and its
loads through the netlist. It ORs the ring reset into the busy copy's next state and ORs the toggles'
XOR into the copy of the busy flag that the status logic reads, on the polarity that each load takes.
The new gates are placed on free sites beside their loads with every other cell locked, the changed
nets are routed incrementally, and repair may touch only the new gates' nets. The patched RTL is
synthesized for each configuration, and that netlist is the reference of the routed netlist's
equivalence.

For the training and snapshot fixes, ``eco/mend.tcl`` runs on the ring status ECO's routed database of
each revision. It ties every core reset net in the cones of the acknowledge, the snapshot's clock gate
and the 256 snapshot bits to its level out of reset, so those pins see the fixed function. In the cones
of the node's 257 copy registers it puts a gate that also reads ``launched`` behind each comparison of
the request with the synchronized acknowledge. It adds the count and its flag as four scan flip-flops
on the clock leaf and scan chain of the queue's first count register, extends the chain list, and
gates every load of the update enable but its own next state with the flag. It builds the removal from
the retiring update's registers and the checkpoint's metadata outputs and ORs it into the target
buffer's write enables and write clock gates, and ANDs the written valid bit with a kind other than
NONE. A gate on these paths whose output also feeds other logic is copied, so that the other loads keep
their function. Placement, repair and routing then run as for the ring status fix.

ECO 2 keeps the first ECO's targets: no clock buffer or gate added, removed, resized or moved, any
new flip-flop on an existing leaf and scan chain, the macros, the outline and every signal and supply
pin in place, and at most 4% of the standard-cell instances added or moved. The ring status fixes
need no new flip-flop, and the training fix adds four in the update unit, the count and its flag.

Measured
--------

Figures of the ring status fixes alone, from the sign-off runs of run record eco2-01, which the
release run of release 1.3 (commit 2d6c6ea) gave again. Every target of the starts holds, at the
starts' figures but for the grade's input paths, whose budget reference register moved (-1.4 ps
setup at SS, -0.8 ps hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``callander_bpu_eco2``
     - ``callander_bpu_900_eco2``
   * - Cells added, moved, resized, rewired
     - 3, 0, 0, 2 (5 of 1,315 allowed)
     - 3, 0, 0, 2 (5 of 1,305 allowed)
   * - Clock buffers and gates
     - 494, unchanged
     - 481, unchanged
   * - Setup at SS, TT and FF
     - +30.7, +124.8 and +176.9 ps
     - +13.3, +96.4 and +137.5 ps
   * - Hold at SS, TT and FF
     - +26.0, +20.5 and +10.3 ps
     - +28.8, +17.8 and +6.4 ps
   * - Static drop, worst rail
     - 1.10% (7.68 mV)
     - 1.23% (8.62 mV)
   * - SLVT cells of the final netlist
     - 2.8%
     - 8.5%

Compact derivative
==================

The compact derivative, ``callander_bpu_compact``, is the function of the ECO 2 revision at 800 MHz,
implemented again from synthesis on in the smallest 3:2 outline that the floorplan rules allow, for a
new core floorplan. Its RTL is the patched copy that make builds for ECO 2, the frozen RTL with
``eco/ring_status.patch`` and ``eco/training_snapshot.patch``. It is a new block and not an ECO. Its
netlist, floorplan, placement, clock tree, hold buffers and routing are its own, made by the whole
flow in ``build/compact`` (``make compact-X`` makes stage X for it) under its own design description
and sign-off configuration, which includes a copy of the locked limits. The other revisions are built
as released. The figures of this section were measured on the RTL with ``eco/ring_status.patch``
alone.

The derivative keeps the ECO 2 revision's function, clocks and budgets, and the edge of every pin with
the order of the pins along each edge. The outline and the pin positions are new. A core floorplan made
for the ECO or ECO 2 revision cannot take it, because its die is 14.1% smaller than the ECO revision's.

Clocking and budgets
--------------------

Every clock, mode and budget is the ECO revision's, as the table in section 900 MHz speed grade gives
it: ``clk`` at 1.25 ns in ``func`` and 10 ns in ``shift``, ``ring_clk`` at 10 ns, fetch 810 ps in and
out, redirect inputs 685 ps, update inputs 625 ps, the ring 4 ns and every other port 500 ps. The
uncertainty, the bound between the clocks, the 350 ps insertion delay, the register-file powers for
the drop and the block's 1.5% share of the drop are also the ECO revision's.

Outline
-------

The outline is searched rather than sized for a utilization. The floorplan script starts from the
stacked macro heights, the two macro rows of 33.6 um and the checkpoint's 16.8 um (84.0 um, 311
rows), and adds one placement row at a time. For each row count it takes the number of sites that
brings the die nearest 3:2, with the core 2.16 um inside the die on every side, and lays the
arrangement of section Floorplan out in that core. The first row count at which every rule of the
arrangement holds and the cells fill at most 65% of the core is taken. The rule that failed one row
lower is reported as the binding rule. The areas are counted as in section Floorplan, on the
synthesized netlist of the patched RTL:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Standard cells, 26,819 as synthesized
     - 4,099
   * - Growth of the 6,217 flip-flops into scan flip-flops
     - 453
   * - Tap and endcap cells
     - 140
   * - Macros
     - 5,550
   * - Total
     - 10,242

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Core
     - 159.678 by 105.030 um, 389 rows of 2,957 sites
   * - Die
     - 163.998 by 109.350 um (1.4998:1), 17,933.2 um2
   * - Die area against the ECO revision (20,885.6 um2)
     - 14.1% less
   * - Utilization expected by the floorplan script
     - 61.1%
   * - Utilization at the floorplan
     - 60.94%
   * - Utilization of the signed-off design
     - 63.9%

At 388 rows (core 159.300 by 104.760 um) the second row leaves 9.1 um above the checkpoint, under the
9.5 um that this gap needs. The gap over the checkpoint is therefore the binding rule. The utilization
ceiling does not bind, since the cells fill 61.1% of the core at 389 rows. The two macro rows, the
checkpoint and the two gaps need about 105 um of core height, which a core sized for 65% does not
have.

The floorplan check holds the utilization at the floorplan to 61 +- 1%, the die to 3:2 within 1%, and
the die area to at most 18,000 um2, the goal of the derivative's configuration. Coordinates in this
section are in um from the south-west corner of the die.

Regions
-------

The macros keep the groups, pairs and pin sides of section Floorplan (Regions and Macro arrangement),
with the channels below between them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Extent
   * - Select region, from the foot of the north row to the core edge
     - x 48.6 to 115.4, y 73.4 to 107.2 (66.8 by 33.8 um)
   * - North row, the target buffer
     - y 73.4 to 107.0
   * - Second row, the direction tables
     - y 30.2 to 63.8
   * - Centre, between the two parts of the second row
     - x 74.7 to 104.5 (29.8 um)
   * - South-west, side lookup and checkpoint
     - x 2.2 to 53.5, from y 2.2
   * - South-east corner
     - Update pins on the east edge within 20 um of the corner, update registers beside them
   * - West, between the side lookup and the north row
     - Ring node, counters, synchronizers, clock, reset, ring and test pins

The select region is 66.8 um wide, against the floorplan script's minimum of 60 um and 78.3 um in the
other 800 MHz revisions. The centre is 29.8 um wide, against the minimum of 20 um. Whether the
narrower select region holds the loop's wires is judged on the congestion map of a global route
(``make compact-congestion-map``), whose figures run record compact-place-01 gives.

Channels
--------

Each channel is sized from what the same channel holds in release 1.1's base revision as make builds
it, instead of from three hold buffers on every live write pin. The channel takes the area of the
placed cells on its rows before hold repair, from the fullest channel of its kind, and twice the area
of the hold buffers that the routed base put at its macros' write inputs, from the channel of its kind
with the most. Twin channels carry the same logic, which placement spreads unevenly between them, so
each is sized for the fullest. The factor of two on the hold buffers allows for the denser rows and
shorter wires of the smaller outline. Each hold buffer is followed through any other hold buffers to
the write pins that it reaches, and is shared among the channels of those macros. The routed base
holds 360 hold buffers whose output reaches a macro write pin, and 279 of them serve macros that face a
channel.

The rows must take that area at 44% occupancy over the macro height, with the 2 um halo on each side,
and the width is rounded up to the site grid. The narrowest channel holds one register, its three
buffers and two endcaps between the halos, 6.43 um on the site grid. The measured areas are written by
the channel demand script (``make compact-channels``) into a table that is committed, so that the
derivative's floorplan does not wait for the base to be routed.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 14 10 12

   * - Channel
     - Placed in release 1.1 (um2)
     - Hold buffers in release 1.1
     - Area (um2)
     - Width (um)
     - Occupancy
     - Width in release 1.1 (um)
   * - Target buffer, along the core edge (two)
     - 6.5
     - 16.8
     - 8.9
     - 6.43 (narrowest)
     - 11%
     - 6.43
   * - Target buffer, ways 1 and 2, ways 5 and 6
     - 24.8
     - 42.3
     - 31.4
     - 6.43 (narrowest)
     - 38%
     - 7.18
   * - Side lookup
     - 35.5
     - 7.0
     - 36.5
     - 6.97
     - 44%
     - 11.02
   * - Checkpoint
     - 31.0
     - 57.0
     - 39.4
     - 9.34
     - 44%
     - 12.37
   * - Tagged table halves (four)
     - 45.3
     - 57.0
     - 53.9
     - 7.67
     - 44%
     - 8.96

Hold buffers shared between channels count by their share and need not come to whole numbers. The
placed areas include whatever placement put on the channel's rows in release 1.1, such as the tag
compare in the tagged tables' channels. In the final placement the channels fill
6.6% to 35.1% (the tagged tables' 18.8% to 29.6%)
of their rows before hold repair.

Row gaps
--------

The gaps carry the nets of section Floorplan, Row gaps: 146 under the north row, which need 8.0 um,
and 173 over the checkpoint, which need 9.5 um. The second row stands only on placement rows at which
its pins meet their M4 tracks, and these recur every 2.16 um, so the north gap can be 7.44 or 9.6 um.
It is 9.6 um. The gap over the checkpoint is 11.3 um at 389 rows and binds the outline, as given
under Outline.

Pins
----

Every signal pin stays on the edge on which the ECO revision has it, and the pins of each edge keep the
ECO revision's order. Each edge's pins are centred on the stretch that its interfaces take here, at
the ECO revision's spacing, scaled down where the stretch is shorter than the ECO revision's row of
pins. Each pin then takes the next free track at least 0.096 um past the previous one. Pins on the
north and south edges are on M5 and those on the west and east edges on M4, each on its own track.
Positions are along the edge from its west or south end.

.. list-table::
   :header-rows: 1
   :widths: 20 10 16 38 16

   * - Interface
     - Edge
     - Stretch (um)
     - Derived from
     - Pins (um)
   * - Fetch (``pred_*``), 68 pins
     - North
     - 54.661 to 109.337
     - The middle third of the edge, inside the select region
     - 64.716 to 99.276
   * - Redirect (``redirect_*``), 59 pins
     - South
     - 59.922 to 81.999
     - One narrowest channel east of the last checkpoint macro (53.5) to the middle of the edge
     - 60.252 to 81.660
   * - Update (``update_*``), 125 pins
     - East
     - 0 to 20.0
     - The first 20 um from the south-east corner
     - 4.044 to 15.948
   * - Ring, clocks, resets and test, 57 pins
     - West
     - 32.160 to 71.440
     - Between the halos of the side lookup and the north row
     - 32.268 to 71.436

The ring pins stand among the clock, reset and test pins, as in the ECO revision, and the west edge is
one stretch for all of them. Its pins are at 0.821 of the ECO revision's spacing, and those of the other edges at the
ECO revision's spacing. The floorplan check holds every edge to the ECO revision's order.

Power grid
----------

The grid is that of section Power grid, laid over the smaller core. The supply pins are M8 straps every
5.4 um on each rail across the core, 19 shapes on VDD and 20 on VSS. Both side lookup register files
also get the grid of the checkpoint register files (M6 straps at 2.16 um and M7 straps at 3.2 um over
the macro).

In this outline the second side lookup register file (``side.g_macro[1]``) stood between two M7
straps of the core grid, which are 10.8 um apart. It draws about 8 mA on each rail, and at the first
routed trial it had the worst drop on both rails, 9.58 mV (1.37%) on VDD and 9.28 mV on VSS. On VDD it
was fed through 19 M5 to M6 vias and no M6 to M7 via. The drop analysis needs routed parasitics (on
the first placement it stopped with "extraction found no routed net"), so the grid was judged at that
trial (run record compact-route-01). With both side lookup register files on the checkpoint's grid,
the worst drop is
7.62 mV (1.09%) on VDD at the target buffer's group 0 way 1, as in release 1.1, and 6.73 mV (0.96%) on VSS at a register-file clock buffer beside the checkpoint, with the side lookup's register files at 3.0 mV.

Placement
---------

Global placement spreads the standard cells to a target density of 0.73, where the other revisions
use 0.60. The rows here are about 55% full on average, and at 0.60 the loop's logic in the select
region could not cluster. A target of 0.73 keeps the headroom of about 18 points over the average row
density that 0.60 gives in the other 800 MHz revisions. The table gives the loop from
``select.block_q[93]`` to ``select.block_q[74]`` at placement, which makes no timing repair (repair
starts at the clock tree), and the worst setup slack after the repair at global routing.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target density
     - Loop at placement, SS
     - Worst setup after repair at global route, SS
   * - 0.60
     - -83.8 ps
     - +3.9 ps
   * - 0.73
     - -41.4 ps
     - +14.7 ps
   * - 0.73, with the side lookup's grid (the final layout)
     - -79.8 ps
     - +11.1 ps

The grid's new straps are blockages to the placer, which then found another placement at the same
density, in which the loop missed by about as much as at 0.60. The repair after the clock tree closed
it in both (+21.9 and +22.8 ps at SS), and the final layout signs off at +24.1 ps (run record
compact-closure).

ECO reserve and spare cells
---------------------------

The derivative has no ECO reserve and no spare cells. Every cell must serve the function, since room
kept for a later change would enlarge the outline that the derivative exists to shrink. A change of
function is therefore made by building the derivative again, not by an ECO on its routed database.
The floorplan check fails if a soft blockage more than 6 um wide keeps cells off the east edge.

Size margin
-----------

The floorplan script lays the same outline and arrangement out again for 97% and 103% of the
standard-cell area, and fails if any rule or the 65% ceiling fails for either. A change of 3% moves
the utilization by about 0.8 points, which keeps it in the floorplan check's band of 61 +- 1%. For
the patched netlist the script gives these figures (run record compact-outline):

.. list-table::
   :header-rows: 1
   :widths: 20 24 12 12 16 16

   * - Standard-cell area
     - Core (um)
     - Select (um)
     - Centre (um)
     - Gaps (um)
     - Utilization
   * - 97%
     - 159.678 by 105.030
     - 66.8
     - 29.8
     - 9.6 and 11.3
     - 60.3%
   * - 100%
     - 159.678 by 105.030
     - 66.8
     - 29.8
     - 9.6 and 11.3
     - 61.1%
   * - 103%
     - 159.678 by 105.030
     - 66.8
     - 29.8
     - 9.6 and 11.3
     - 61.9%

Measured at sign-off
--------------------

The first routed trial, at a placement density of 0.60 and on the core grid alone, passed 29 of the 30
checks of the sign-off command, the one failure being the comparison with recorded figures, of which
the part had none yet. Its setup at SS was +16.2 ps and its hold at FF +9.9 ps, DRC found no
violation (39,103 markers in the stock classes that are not judged) and LVS passed (run record
compact-route-01). The figures below are those of the signed-off design, from its whole sign-off
run with ``--record`` on the layout of commit 43495bd (run record compact-01), which the release run
repeated (run record release-1.4). Figures of paths through a register file, the power and the drop rest on the
typical-only register-file views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Item
     - Limit
     - Measured
   * - Setup at SS, TT and FF
     - 0 ps
     - +24.1, +120.2 and +171.1 ps, from ``pred_ready`` to ``dir.held_row_q[17]`` at SS
   * - Hold at SS, TT and FF
     - 0 ps
     - +27.3, +17.5 and +9.3 ps
   * - Setup in shift mode at SS
     - 0 ps
     - +178.2 ps
   * - Insertion delay (mean clock arrival at the port registers, SS)
     - 350 ps
     - 258.5 ps
   * - Skew at the port registers, SS
     - 62.5 ps
     - 13.8 ps
   * - Static IR drop, the block's share
     - 1.5%
     - 1.09% (7.62 mV) and 0.96% (6.73 mV)
   * - Power on the workload run, TT
     -
     - 143.1 mW
   * - SLVT cells
     - 28%
     - 4.3% (2.0% synthesized)
   * - Standard cells
     -
     - 32,238, of which 1,605 hold buffers

Low-power revision
==================

The low-power revision, ``callander_bpu_low_power``, is the compact derivative's next revision. It has
the same function, clocks, budgets, outline and pins, so that a core floorplan made for the compact
derivative takes it in the same slot, and it gates the register files' clock pins by the enables that
the design already has. Its RTL is the frozen RTL with the ECO 2 copies of the update unit and of
both halves of the ring node, and with ``eco/low_power.patch`` applied by make in
``build/low_power/source`` to copies of the register-file wrappers and the modules that instantiate
them. The frozen RTL and the ECO 2 copies stay as they are. The revision is built by the whole flow
in ``build/low_power`` (``make low-power-X`` makes stage X for it) under its own design description
and sign-off configuration, which includes a copy of the locked limits. The locked testbench with the
locked ECO 2 patch runs on the copy unchanged. The figures of this section were measured on copies
without ``eco/training_snapshot.patch``.

Power budget
------------

Each register-file clock pin charges 1.345 pJ on every edge, which is 2.15 mW for a pin that runs
at 800 MHz, whether the macro reads or writes. In the compact derivative both pins of all 22 macros
run in every cycle, 94.7 mW of its 143.1 mW on the workload. A gated pin runs only in the cycles in
which its enable is high, so its power is its enable's duty times 2.15 mW. The duties below are
counted on the workload run of the RTL (``make low-power-duty``, run record low-power-duty).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Compact derivative
     - Low-power revision, budget
     - Low-power revision, signed off
   * - Register-file clock pins that run every cycle
     - 94.7 mW (44 pins)
     - 49.5 mW (23 pins)
     - 49.5 mW
   * - Gated register-file clock pins
     - none
     - 1.3 mW (21 pins at 1.7% to 5.8%)
     - 1.3 mW
   * - Register files' stated power (2.0, 1.2 and 0.8 mW a macro)
     - 38.8 mW
     - 38.8 mW
     - 38.8 mW
   * - Register files' leakage
     - 2.8 mW
     - 2.8 mW
     - 2.8 mW
   * - Clock tree, gates included
     - 1.9 mW
     - about the same
     - 1.7 mW
   * - Sequential and combinational cells
     - 4.5 mW
     - about the same
     - 4.5 mW
   * - Total on the workload
     - 143.1 mW
     - about 99 mW, at most 115 mW
     - 99.0 mW

The pins that run every cycle are the loop's 17 read clocks and the checkpoint's six clock pins.
The bounds from the update unit's write conditions alone, at least 7 of 8 target buffer write clocks
and 7 of 9 direction table write clocks stopped, give 15.1 mW each. On the workload 16.8 and 18.9 mW are
stopped, and the side lookup's four pins stop another 8.1 mW of its 8.6 mW.

Gating
------

Each gated pin has a ``bpu_clock_gate`` of its own in the register-file wrapper, with ``scan_en`` on
its test enable, as every other gate has. Its enable is the net on the macro's own enable pin, so the
pin pulses exactly at the edges at which the macro writes or reads. The wrappers take a parameter for
each pin (``GATE_READ``, ``GATE_WRITE``), which the instantiating module sets.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 24 12 12

   * - Register files
     - Count
     - Read clock
     - Write clock
     - Read duty
     - Write duty
   * - Target buffer
     - 8
     - ungated
     - gated by ``write_enable_q[w]``
     - 100%
     - 2.4%
   * - Direction tables, base and tagged
     - 9
     - ungated
     - gated by ``write_enable_q``, ``write_low_q`` or ``write_high_q``
     - 100%
     - 2.3%
   * - Side lookup
     - 2
     - gated by ``read``
     - gated by ``write_enable_q``
     - 5.0%
     - 5.8%
   * - Checkpoint
     - 3
     - ungated
     - ungated
     - 69.6%
     - 76.8%

The checkpoint is written for every block and read for every update, so its enables are high in most
cycles and gates would save little, and a gate would also delay the start of the history restore. The
loop reads the target buffer and the direction tables in every cycle with an address that settles
after ``pred_ready``, which leaves no time for a gate's enable, and a stalled loop re-reads its held
row, which must see a training write to that row between the two reads. A pin whose enable is high
in most cycles is left ungated, and the duty count fails on a gated pin over 50%.

A gate that stops a clock pin leaves the macro's read data as it was, where the ungated pin with a low
read enable leaves it unknown. The select logic takes the side lookup's data only in the cycle after
a redirect's read, and the compact derivative passes its four-state and gate-level runs with that data
unknown after every edge without a read, so the difference does not reach a port.

Clock balance
-------------

The clock-tree stage hangs each register file's clock drivers on the ungated net that feeds most of
the registers launching its write inputs, as in section Clocking. In the other revisions one buffer
drives both pins. In this revision the gate takes the place of that buffer on its pin: it is placed at
the pins and hung on the same net, and an ungated pin of a gated macro gets a buffer of its own. The
tree then brings each macro's ``wclk``, its ``rclk`` and the clock of its write registers to one
arrival.

The gate is an ``ICGx5`` and the ungated pin's buffer a ``BUFx5``, both SLVT. The gates with faster
arcs are 2.59 um wide and do not fit the 2.4 um that a narrow channel leaves between its halos. On a
sharp input edge an RVT ``ICGx5`` and ``BUFx5`` match within 0.6 ps, but on the feeds' 35 to 76 ps
slews at SS the gate is 30 to 40 ps slower, while a gate and a buffer of one size and threshold
voltage stay within 3 ps at SS and FF. The SLVT pair also brings the gated pin within about 15 ps of
the write registers' clock at FF, where the RVT gate was 30 ps after it. Repair leaves both cells
alone, because a resized or faster buffer on one pin undoes the match (run record
low-power-place-01).

The two clock pins of a register file must stay within 8 ps of each other at SS, TT and FF, in
either order. A read and a training write to one row in the same cycle return the old row
(interface document, section Ordering), and the register-file views have no collision arc, so they give no time by which a
write edge may lead a read edge and still leave the old row to the read. In the released parts the
two pins share one net and are within 0.6 ps. The bound is the specification's hold uncertainty,
the margin that every same-edge check keeps for clock differences that the views do not show: a pin
pair within it orders its read and write no worse than any register pair that passes hold. The same
bound holds at the side lookup, where both pins are gated and a write after one mispredict can meet
the read of the next redirect on the same row. ``make tree-report`` measures both pins and the write
registers' clock of all 22 register files at each corner and fails on a pair outside the bound.

Scan is unchanged. No flip-flop is added, and in shift mode ``scan_en`` holds every gate open, so the
macro clocks run as before. The loop's paths keep their read clocks on ungated drivers.

Measured at sign-off
--------------------

The figures below are those of the signed-off design, from its whole sign-off run with ``--record`` in
the working build folder on the layout of commit 377b8e2 (run record low-power-01). Figures of paths
through a register file, the power and the drop rest on the typical-only register-file views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Item
     - Limit
     - Measured
   * - Power on the workload run, TT
     - 115 mW
     - 99.0 mW (compact derivative 143.1 mW)
   * - Setup at SS, TT and FF
     - 0 ps
     - +31.8, +126.6 and +174.3 ps, from ``pred_ready`` to ``dir.held_row_q[3]`` at SS
   * - Hold at SS, TT and FF
     - 0 ps
     - +33.1, +20.4 and +7.3 ps
   * - Setup in shift mode at SS
     - 0 ps
     - +113.4 ps
   * - A register file's two clock pins, SS, TT and FF
     - 8 ps
     - 2.7, 2.3 and 1.6 ps at the worst register file
   * - Write registers' mean clock against ``wclk``, SS
     -
     - 15.2 ps before to 15.9 ps after
   * - Insertion delay (mean clock arrival at the port registers, SS)
     - 350 ps
     - 237.6 ps
   * - Skew at the port registers, SS
     - 62.5 ps
     - 15.2 ps
   * - Static IR drop, the block's share
     - 1.5%
     - 0.99% (6.95 mV) and 0.73% (5.13 mV)
   * - SLVT cells
     - 28%
     - 1.9% (2.6% synthesized)
   * - Standard cells
     -
     - 32,848, of which 1,647 hold buffers and 94 clock gates

Budgets
=======

Every timing figure in this section is an estimate made before placement, at SS with RVT cells from the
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
In the signed-off design SLVT cells are 2.8% of the final netlist, and 2.1% of the synthesized
netlist, against the specification's 28% (run record release-1.1).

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

Cell count
----------

The planned size of the block is 26,871 standard cells as synthesized, the specified function at
``RAS_DEPTH`` 48 (run record release-1.1). The plan's first figure of about 50,000 standard cells
before hold buffers was an estimate made before any synthesis, and the function was neither padded
nor cut to meet it.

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

Every depth in the range falls well short of the planned count, and 48 comes nearest. With the
frozen RTL at 48, synthesis gives 26,871 standard cells of 4,088 um2, of which 6,217 are
flip-flops, and these figures size the outline. The clock tree, the port buffers, the hold buffers
and the timing repairs bring the signed-off design to 32,874 standard cells besides the taps and
the fill (run record release-1.1).

Power
-----

The macros add 17 x 2.0 + 2 x 1.2 + 3 x 0.8 = 38.8 mW to the standard cells' power, which comes
from the activity of the workload run. At the typical supply of 0.7 V the 3% limit allows 21 mV of
static drop on each rail from the bumps to the cells, of which the block takes at most 10.5 mV. On
the workload run the signed-off design takes 143.2 mW at TT, of which 136.6 mW is the register
files' power as their Liberty views and the figures above give it (run record release-1.1), so the
power and the drop are estimates.
