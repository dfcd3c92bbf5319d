=================
Integration notes
=================

Callander-BPU is delivered as a hard block of one flat level, ``callander_bpu``, in ASAP7, in two
revisions at 800 MHz and a speed grade at 900 MHz, each of the last two also with ECO 2. The base
revision serves the core's first top-level timing run. The ECO revision is made on the base's routed
database, moves the update bus to the east edge and meets the tighter budgets for branch resolution
on that side. The speed grade, ``callander_bpu_900``, is the same RTL built again at 1.111 ns in the
ECO revision's outline and pins (section 900 MHz speed grade). ECO 2 corrects the ring status after a
ring reset and fixes three faults of the training and of the counter snapshot, on the routed databases
of both, giving ``callander_bpu_eco2`` and ``callander_bpu_900_eco2``, the parts to build a core with
(section ECO 2). The compact derivative, ``callander_bpu_compact``, is the ECO 2 function built again
in a 14% smaller outline for a new core floorplan (section Compact derivative). The ports, registers
and their behaviour are defined in the Callander-BPU interface document, and the floorplan and
budgets in the Callander-BPU specification.

Figures in these notes are those of release 1.1, from the release run of commit c01c52b (run record
release-1.1), which the release run of release 1.2 (commit 4fff97b, run record release-1.2) gave again,
unless a sentence names another source; the speed grade's figures come from the release run of release
1.2. Release 1.1 differs from release 1.0 in its
power grid and supply pins, and in the layout that the new grid brought with it. The RTL, the
outline, the macros and every signal pin are those of release 1.0, so a core floorplan made from
the 1.0 abstracts still holds.

Hand-off views
==============

``make handoff`` builds one folder for each revision, ``build/handoff/base``,
``build/handoff/eco``, ``build/handoff/900``, ``build/handoff/eco2``, ``build/handoff/eco2-900`` and
``build/handoff/compact``. The files of the base revision, the speed grade and the compact derivative are
copied from their final stages and those of the ECOs from their own final stages, so all six are made by
the same scripts. Each file is renewed
when the content it is made from changes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``callander_bpu.odb``
     - Routed database of the place-and-route tool
   * - ``callander_bpu.def``
     - The same routed design as DEF, for tools that cannot read the database
   * - ``callander_bpu.gds``
     - Full layout, standard cells merged from the kit's GDS. The register files are left as empty
       cells, since the kit has no layout for them.
   * - ``callander_bpu.lef``
     - Abstract: outline, signal pins, the M8 supply pins, and an obstruction over the whole
       outline on M1 to M8 and the threshold-voltage layers
   * - ``callander_bpu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at SS, TT and FF
   * - ``callander_bpu_ss_reference.txt``, ``_tt_``, ``_ff_``
     - Clock arrival of the register from which the port budgets count, at each corner (see Port
       budgets)
   * - ``callander_bpu.v``
     - Routed Verilog netlist with the scan chains stitched, without taps and fill
   * - ``callander_bpu.spef``
     - Parasitics extracted from the routed layout
   * - ``callander_bpu_func.sdc``, ``callander_bpu_shift.sdc``
     - The block's constraints in the functional and shift modes
   * - ``comparison.txt`` (ECO only)
     - The ECO against the base: clock buffers and gates, and instances added, removed, resized
       and moved
   * - ``manifest.txt``
     - Every file above with its size and SHA-256 sum, and the commit that built them, with a note
       when the working tree held uncommitted changes

The timing models are written by the place-and-route tool, one session for each corner, so that
each model takes only its own corner's delays. The session reads the final database, the SPEF and
the functional constraints without their ``set_driving_cell`` lines. A driver on the clock port
would otherwise be counted into every arc of the model, and the top adds its own driver. Inputs of
one gate that carry the same signal are timed one by one, as the sign-off timer does (see Reading
the views back).

The constraints of each mode are written from the final database with the clock tree marked as
built, so the port delays count from the reference register that the constraints choose. The
writer binds every driving cell to the SS library. That binding is removed from the hand-off files,
because a session at TT or FF does not hold the SS library and stops at those lines.

Pins and edges
==============

The outline is a 3:2 rectangle with the long side north. The die measures 177.012 by 117.990 um and
the core, 2.16 um inside it, 172.692 by 113.670 um. Pins on the north and south edges are on M5, and
those on the west and east edges on M4. Positions below are pin centres along the edge, from its
west or south end. The LEF abstract of each revision gives every pin's layer and position.

.. list-table::
   :header-rows: 1
   :widths: 34 8 29 29

   * - Group
     - Pins
     - Base revision
     - ECO revision
   * - Fetch: ``pred_ready``, ``pred_valid`` and the ``pred_*`` payload
     - 68
     - North, 62.6 to 97.2 um
     - As the base
   * - Redirect: ``redirect_valid`` and the ``redirect_*`` payload
     - 59
     - South, 67.0 to 88.4 um
     - As the base
   * - Update: ``update_valid`` and the ``update_*`` payload
     - 125
     - South, 157.1 to 176.2 um
     - East, 3.2 to 15.1 um
   * - Register ring: ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - 34
     - West, 44.7 to 49.7 um
     - As the base
   * - Clocks, resets and test: ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 23
     - West, 32.2 to 79.8 um
     - As the base
   * - Supplies ``VDD`` and ``VSS``
     - 2
     - M8 straps across the core, 1.6 um wide, each rail every 5.4 um: 21 shapes on VDD and 22 on
       VSS, from the south edge row to the north edge row
     - As the base

In the ECO revision the update pins keep the base's bit order. The westmost update pin on the south
edge (``update_exception``) becomes the southmost on the east edge, and ``update_target[47]``, the
eastmost, becomes the northmost. They stand on every second M4 track, 0.096 um apart, from 1 um
above the core's south edge, as close to the update registers as the corner allows. The positions
are those of the ECO's routed DEF. The base revision has no pin on the east edge, and no other pin
moves between the revisions. Signals inside the block use M2 to M7.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Pin
     - Function
     - Requirement
   * - ``clk``
     - Core clock
     - 1.25 ns in functional mode, 10 ns in shift mode. The specification's insertion delay is at
       most 350 ps. The mean arrival at the registers is 269.2 ps at SS.
   * - ``ring_clk``
     - Register ring clock, asynchronous to ``clk``
     - 10 ns in both modes
   * - ``rst_n``
     - Core reset, active low, asynchronous
     - Low for at least two ``clk`` periods with the clock running. Held high in shift mode.
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous
     - Low for at least two ``ring_clk`` periods with the clock running. Held high in shift mode.
   * - ``scan_en``
     - Scan enable, also the test enable of every clock gate
     - Low in functional mode, held by case analysis. High while the chains shift. In shift mode
       it is timed as an input on the 500 ps budget against ``clk``, and against ``ring_clk`` for
       chain 8, to every scan flip-flop's select and every clock gate's test enable.

Each reset passes a two-stage synchronizer in its own domain, and either domain can be reset alone
while the other runs. The first redirect or update that the core takes is the one sampled at the
third rising edge of ``clk`` after ``rst_n`` rises, and the first flit that the ring port takes is
the one sampled at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. No port takes
a transfer while the logic behind it is in reset.

A core reset alone empties the prediction pipeline and starts a flush sweep that zeroes the tables.
The ring keeps running, and a ring request that needs the core completes with status 1 until the
core leaves reset. The fetch port offers nothing until the first redirect, which starts the unit,
and that redirect can be sent at once, since predictions during the sweep use no table hits. After
power-up the ring master therefore need not request a flush, and ``STATUS`` shows when the sweep
has ended.

A ring reset alone clears the ring node and returns ``CONTROL`` to its reset value. A packet cut by
the reset must be sent again whole, and flits sent before the third edge are dropped. The core
keeps predicting with its last controls and takes the defaults within eight ``ring_clk`` cycles.
The interface document gives both cases in full under Resets.

Port budgets
============

A budget is an input or output delay that counts from the mean arrival of the clock at the block's
registers, not from its clock pin. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs
with a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Base revision
     - ECO revision
   * - ``pred_ready`` input, ``pred_valid`` and ``pred_*`` outputs
     - 810 ps
     - 810 ps
   * - Redirect inputs
     - 560 ps
     - 685 ps
   * - Update inputs
     - 500 ps
     - 625 ps
   * - Ring inputs and outputs, and ``ring_rst_n``, on ``ring_clk``
     - 4 ns
     - 4 ns
   * - Every other port, on ``clk`` except ``scan_in[8]`` and ``scan_out[8]`` on ``ring_clk``
     - 500 ps
     - 500 ps

Every redirect, update and ring input goes straight into a register near its pin, and every output
leaves a register. ``pred_ready`` is the exception on the input side, because it stalls the
prediction loop in the cycle in which it arrives, and ``pred_valid`` on the output side, because it
is also gated by the registered redirect.

The block's constraints name as reference the register whose clock arrival is nearest the mean,
and that register's clock path is derated like any other. A -max delay therefore counts from its
late arrival and a -min delay from its early arrival. The timing model counts every arc from the
clock pin instead. A top that checks the budgets from the model adds the reference arrival to each
budget: the late arrival to a -max input delay, the early arrival to a -min input delay, and the
same arrivals subtracted from output delays. The reference files of the hand-off give these
arrivals for each corner. The ECO keeps the base's clock tree, so its reference files name the same
register with the same arrivals.

.. list-table::
   :header-rows: 1
   :widths: 16 46 19 19

   * - Clock
     - Reference register pin
     - SS, late and early (ps)
     - FF, late and early (ps)
   * - ``clk``
     - ``ras.g_entry[19].value_q[10]$_SDFF_PP0_/CLK``
     - 287.6, 245.5
     - 165.0, 142.2
   * - ``ring_clk``
     - ``ring.control_register[2]$_DFFE_PP_/CLK``
     - 121.0, 101.5
     - 62.1, 52.9

These arrivals were measured by the hand-off's reference stage on the base revision's final
database of the release run, with the clock port driven as in the block's constraints. A top that
times its own paths to the block from the model needs none of this, since the model's arcs already
hold the block's clock insertion delay.

Timing models
=============

Each model holds, for every port, setup and hold arcs against its clock, clock-to-output arcs with
an early and a late table, and the insertion delay of each clock from its pin to the registers and
register files. Each clock-to-output arc comes twice, and the copy marked with an ``sdf_cond``
holds the early times.

Setup and hold arcs carry the block's 5% derates and the 10% derates of the register files. The
clock-to-output arcs and the insertion delay are nominal, so the top must apply the same 5% cell
and net derates that the block's constraints set, which then derate those arcs as they derate the
top's own cells. The insertion delay of ``clk`` in the SS model runs from 237.6 to 298.9 ps without
derates, the shortest to a register file's read clock.

The asynchronous resets carry a bound instead of a budget (``set_max_delay -ignore_clock_latency``
from the pin to the first synchronizer stage), which a model counted from the clock pin cannot
hold. Their setup arcs in the model are no constraint for the top, and the bound is checked on the
flat layout at sign-off.

Every figure of a path through a register file rests on the register files' typical-only timing
views, with a 10% derate for the other corners, and is an estimate. That includes the setup and
hold of ``pred_ready``, which selects the register files' read address.

Reading the views back
======================

``make check-views`` reads the hand-off as the core will. For each revision at SS, TT and FF it
times a wrapper netlist that holds the block as one cell, from the LEF abstract and the timing model
alone, with the block's clocks, drivers, loads and derates, and with the port delays moved by the
reference arrivals. It times the same corner flat from the routed DEF, the SPEF and the block's
own constraints, one session for each side and corner. It then compares, port by port, the setup
and hold slack and the early and late clock-to-output time, and the insertion delay of each clock.
A figure more than 2 ps from its flat figure fails the check, and so does any missed budget. The
budgets are held by the check itself and compared with the hand-off constraints. The full table of
each case is in ``build/handoff/checks/views``.

On the base revision the model and the flat timing agreed within 0.8 ps on every port but the two
resets, whose bound is not compared, and within 0.4 ps on the insertion delay, at every corner. The
table gives the worst figure of each interface, model against flat, in ps. The ECO revision agrees
as closely, with its own redirect and update figures (run record release-1.1).

.. list-table::
   :header-rows: 1
   :widths: 16 7 13 13 13 13 13 12

   * - Interface
     - Ports
     - Setup, SS
     - Hold, SS
     - Setup, TT
     - Hold, TT
     - Setup, FF
     - Hold, FF
   * - Fetch in (estimate)
     - 1
     - 29.2 / 29.2
     - 66.2 / 66.2
     - 123.6 / 123.5
     - 37.9 / 38.0
     - 174.4 / 174.4
     - 15.7 / 15.8
   * - Fetch out
     - 67
     - 64.0 / 64.6
     - 169.5 / 169.7
     - 176.4 / 176.7
     - 115.3 / 115.5
     - 240.3 / 240.6
     - 83.8 / 83.9
   * - Redirect in
     - 59
     - 398.2 / 398.1
     - 77.8 / 77.8
     - 488.0 / 488.0
     - 47.5 / 47.6
     - 530.0 / 530.1
     - 28.6 / 28.7
   * - Update in
     - 125
     - 477.0 / 477.0
     - 63.9 / 63.8
     - 556.9 / 556.9
     - 33.4 / 33.4
     - 599.4 / 599.4
     - 14.7 / 14.8
   * - Ring in
     - 17
     - 5297.9 / 5297.8
     - 38.5 / 38.7
     - 5521.5 / 5521.3
     - 22.6 / 22.9
     - 5643.1 / 5642.8
     - 11.7 / 12.0
   * - Ring out
     - 17
     - 5755.3 / 5756.1
     - 140.6 / 140.3
     - 5827.6 / 5828.1
     - 91.1 / 90.8
     - 5868.3 / 5868.7
     - 62.9 / 62.6

Before the models timed the inputs of one gate one by one, the place-and-route tool timed them as
switching together, and an AO332 cell in the ring's data path whose two inputs share one net came
out faster than in the sign-off timer. The models of the ring data inputs then asked more hold and
setup than flat timing, and that of ``pred_ready`` more hold. The difference was on the safe side,
but the check failed on it, and the view stage now sets the one-by-one timing before it writes the
models. Those differences were measured on an earlier layout and were not measured again.

``make check-abstracts`` holds each abstract to its routed DEF. Every pin of the DEF, the supply
pins included, must stand in the abstract on the same layer with the same rectangles, and the
outline must be the die. The ECO's abstract may differ from the base's only in the update pins.

Register ring
=============

The ring node has no address of its own. A request names its node by a hop count, the number of
nodes that it passes first, and each node that passes it on reduces the count by one. Every copy of
the unit therefore uses the same netlist, and the ring's master sends a request for the k-th node
in ring order with hop count k - 1. The count has 7 bits, so one ring serves up to 128 nodes. Each
node adds one ``ring_clk`` cycle to every flit that passes it, whether the flit is for it or not.

Scan
====

Scan is full, with nine chains, each from ``scan_in[n]`` to ``scan_out[n]``. Every element is an
``SDFH`` flip-flop, whose ``QN`` feeds the next element's scan input, so a chain passes its data
inverted at every element. A chain's length is its count of flip-flops in the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Length each
   * - 0, 2, 5
     - ``clk``
     - 735
   * - 1, 3, 4, 6, 7
     - ``clk``
     - 736
   * - 8
     - ``ring_clk``
     - 332

The 6,217 scan flip-flops are every flip-flop of the block. No chain mixes clocks, and the ECO adds
no flip-flop.

Macros and power
================

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 16 12 12

   * - Macro
     - Count
     - Function
     - Size (um)
     - Power each
     - Power in all
   * - ``fakeregfile_128x64``
     - 8
     - Target buffer, one per way
     - 8.36 x 33.6
     - 2.0 mW
     - 16.0 mW
   * - ``fakeregfile_128x64``
     - 9
     - Base (1) and tagged tables (2 each)
     - 8.36 x 33.6
     - 2.0 mW
     - 18.0 mW
   * - ``fakeregfile_64x64``
     - 2
     - Side lookup
     - 8.36 x 28.0
     - 1.2 mW
     - 2.4 mW
   * - ``fakeregfile_32x46``
     - 3
     - Checkpoints
     - 6.08 x 16.8
     - 0.8 mW
     - 2.4 mW

The macro powers, 38.8 mW in all, are added to the standard cells' power from the workload's
activity for the static drop analysis. The block takes 143.2 mW on the workload and drops 1.04%
(7.26 mV) on VDD and 1.10% (7.68 mV) on VSS, measured with ideal supplies on every M8 supply
pin over its whole length. The worst VDD drop is at a register file of the target buffer (group 0,
way 1, by the north edge) and the worst VSS drop at the upper register file of direction table 3.
The ECO revision gives the same figures at the same places.

The specification's limit of 3% of the 0.7 V supply (21 mV) on each rail holds for the whole path
from the bumps to the cells, and the drops of the levels add. The block takes at most 1.5% of it,
and the core's grid, the chip's grid and the bumps above the block's supply pins share the other
1.5%:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 24 18

   * - Rail
     - The block's share
     - The block, measured
     - The core and chip
     - Whole path
   * - VDD
     - 1.5% (10.5 mV)
     - 1.04% (7.26 mV)
     - 1.5% (10.5 mV)
     - 3% (21 mV)
   * - VSS
     - 1.5% (10.5 mV)
     - 1.10% (7.68 mV)
     - 1.5% (10.5 mV)
     - 3% (21 mV)

The block's figure holds every one of its 43 M8 supply pins at the supply along its whole length,
so the core's grid must join each of them, normally by M9 straps across them. The drop along the
M8 pins between those straps, and any pin that the core's grid leaves unjoined, belong to the
core's share. Release 1.0's supply pins stood 21.6 um apart, 5 on VDD and 6 on VSS, and the block
took 2.87% and 2.44% of the limit there. The new pins replace them.

The power and the drop are estimates, since 136.6 mW of the 143.2 mW is the register files' power
as their Liberty views and the figures above give it.

900 MHz speed grade
===================

The speed grade is the same RTL, synthesized, placed, clocked and routed again by the same flow at
1.111 ns into its own build folder (``make grade-layout``), and signed off under its own
configuration and locked limits. It is not an ECO of either 800 MHz revision: its netlist, placement,
clock tree and hold buffers are its own. Its hand-off folder, ``build/handoff/900``, holds the same
files as the base's, made by the same rules: the routed database and DEF, GDS, LEF abstract, timing
models at SS, TT and FF with their reference arrivals, routed netlist, SPEF, the constraints of both
modes, and the manifest.

A core built for the ECO revision takes the grade in the same slot. ``make check-abstracts`` holds
the grade's outline and all 311 pins of its abstract, the two supply pins with their 21 and 22 shapes
on M8 included, equal to the ECO revision's abstract, so the core's floorplan, pin connections and
grid need no change. What a core at 900 MHz reads differently:

- The timing models and constraints carry ``clk`` at 1.111 ns in ``func``. The fetch budget is
  722.15 ps, 65% of the period, in and out; redirect stays at 685 ps, update at 625 ps, the ring at
  4 ns and the test ports at 500 ps. The bound between ``clk`` and ``ring_clk`` is 1.111 ns in
  ``func`` and 1.25 ns in ``shift``.
- The budgets count from the grade's own reference register, whose arrival the
  ``_reference.txt`` files give at each corner (250.6 ps mean clock arrival at the port registers at
  SS, against 269.2 ps in the 800 MHz revisions).
- The models' arcs are those of the grade's layout. The models were read back at SS, TT and FF
  like those of the other revisions, and every port agreed with flat timing within 1.1 ps (the
  fetch input's setup at FF), the insertion delays within 0.5 ps.
- The register files are budgeted at 2.25, 1.35 and 0.9 mW for the drop, their 800 MHz powers
  scaled with the clock. The block takes 160.7 mW on the workload at TT and drops 1.16% (8.12 mV) on
  VDD and 1.23% (8.62 mV) on VSS, within its 1.5% share.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ECO revision, 800 MHz
     - Speed grade, 900 MHz
   * - Clock buffers and gates
     - 494
     - 481 (396 buffers and 73 gates on ``clk``, 12 buffers on ``ring_clk``)
   * - Hold buffers
     - 1,693
     - 1,469
   * - Standard cells, routed (fill and taps aside)
     - 32,874
     - 32,637
   * - SLVT share of the final netlist
     - 2.8%
     - 8.5%
   * - Port-register skew at SS
     - 24.6 ps
     - 7.9 ps

The grade keeps the floorplan's ECO reserve along the east edge free (0.7% density against 41.7%),
so an ECO on its routed database could follow the ECO revision's method. None is planned.

The locked testbench's ring run fails at 1.111 ns, for a cause in the testbench (its 1 ps time
precision runs the clock at 1.112 ns while its model counts at 1.111 ns), so the grade's bench,
coverage, mutant and gate-level items stay open in ``signoff/pending`` and the grade is not signed
off (run record grade-01). The layout, timing, power, drop and every check of the layout passed.

What rests on estimates
=======================

The hand-off was checked as far as the kit allows, and the following rests on estimates or on
checks that are weaker than a full sign-off:

- Timing through the register files rests on their typical-only views with a 10% derate, and so do
  the power and the static drop.
- LVS takes the register files as black boxes on their LEF pins, since the kit has no layout for
  them and the GDS holds them as empty cells. The kit has no LVS deck either, so the GDS's metal
  and vias were traced to the cells' pins and no device was extracted.
- The static drop was analysed at the workload's activity only, and the dynamic drop not at all.
- DRC of the base revision ran on 44 of the die's 216 windows. Its 47,928 markers lie in 14 rules
  that stock blocks break too, and these rule classes are not judged. The largest class,
  V7.M8.AUX.2 (21,288 markers, 5,509 in release 1.0), lies at the M7 to M8 via arrays under the
  supply pins and asks each V7 cut to be exactly as wide as the M8 wire across it.

ECO revision
============

The ECO revision is made on the base's routed database and changes only these things:

- The update bus (``update_valid`` and the 124 payload pins) moves to the east edge near the
  south-east corner, in the same bit order.
- The redirect input budget becomes 685 ps and the update input budget 625 ps.
- The buffer that each update pin feeds moves beside its new pin (109 buffers, since 16 update
  inputs are not read). Repair runs again on the moved paths, and in the release run it added
  nothing and resized one input buffer (``BUFx2`` to ``BUFx4``).

The clock tree is frozen. No clock buffer or gate is added, removed, resized or moved, and any new
flip-flop would join an existing clock leaf and scan chain. The macros, the outline and every other
pin stay where they are, so only the update bus needs a new connection at the top.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Comparison with the base
     - ECO revision
   * - Clock buffers and gates
     - 494, unchanged
   * - Standard cells added, removed, resized, moved
     - 0, 0, 1, 109
   * - Standard cells touched, against the 1,315 allowed (4% of 32,874)
     - 109 (0.33%)

ECO 2
=====

ECO 2 corrects the ring node's ``STATUS[0]`` after a ring reset and fixes three faults of the
training and of the counter snapshot (see Errata below), on the routed databases of the ECO revision
and of the speed grade, giving ``callander_bpu_eco2`` at 800 MHz and ``callander_bpu_900_eco2`` at
900 MHz. These are the parts to build a core with. The base revision stays as released for the
core's top-level timing. Each ECO 2 revision has the outline, macros, clock tree and every signal
and supply pin of its start, so it drops into its start's slot with no change to the core's
floorplan, pins or grid, and its timing models, constraints and budgets are read as its start's.
``make check-abstracts`` holds each abstract, all 311 pins with the supply pins included, equal to
its start's.

The ring status fix is three gates in the ``ring_clk`` half of the ring node. The busy copy's next
state is ORed with the synchronized ring reset, and the copy of the busy flag that the status logic
reads is ORed with the XOR of the launched and acknowledged flush toggles. They are placed on free
sites beside their loads, with every other cell where it was, and only their nets and the nets whose
pins they joined were routed again. The training and snapshot fix changes the update unit and both
halves of the ring node, as the specification describes under ECO 2, and adds four flip-flops to the
update unit. The hand-off folders, ``build/handoff/eco2`` and ``build/handoff/eco2-900``, hold the
same files as the other revisions' and the comparison with the start.

The table and the figures after it are those of the ring status fix alone, from the sign-off runs of
run record eco2-01, which the release run of release 1.3 (commit 2d6c6ea) gave again.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Comparison with the start
     - ``callander_bpu_eco2``
     - ``callander_bpu_900_eco2``
   * - Clock buffers and gates
     - 494, unchanged
     - 481, unchanged
   * - Standard cells added, removed, resized, moved
     - 3, 0, 0, 0
     - 3, 0, 0, 0
   * - Cells with a pin on a new net
     - 2 (the busy copy and one OR4 of the status logic)
     - 2 (the same)
   * - Standard cells touched, against 4% of the start's
     - 5 of 1,315 (0.02%)
     - 5 of 1,305 (0.02%)
   * - Nets routed again
     - 5
     - 6
   * - Pins added, removed or moved
     - 0 of 311
     - 0 of 311

The added cells are ``eco2_busy_reset`` (OR2x2), ``eco2_flush_xor`` (XOR2x1) and
``eco2_status_gate_true`` (OR2x2), all RVT, so the SLVT share (2.8% and 8.5%), the power (143.2 and
160.8 mW) and the static drop (1.10% and 1.23% on the worst rail) are those of the starts. The
equivalence tool proves each routed netlist equal to the patched RTL. The timing models agree with
flat timing within 1.1 ps, as the starts' do. At 800 MHz every slack lies within 0.2 ps of the ECO
revision's. At 900 MHz the input paths from ``pred_ready`` lose 1.4 ps of setup at SS (+13.3 ps) and
0.8 ps of hold at FF (+6.4 ps), because the register that the constraints pick as the reference of
the input budgets, the one nearest the mean clock arrival, changed and sits 1.4 ps later in clock
arrival; the paths themselves are unchanged (run record eco2-01).

Errata
------

The base revision, the ECO revision and the 900 MHz grade can report a flush as complete while the
core still sweeps. The sweep itself runs in full, so the tables end cleared, but training that a
master sends on the strength of the early 0 can be lost to it.

- After a ring reset, two flush requests sent close together, the first before the node's second
  exchange with the core (e6 or e7) and the second with its header at e7, e8 or e9: a ``STATUS``
  read sent right behind the second can return ``STATUS[0]`` = 0 for about two ``ring_clk`` cycles
  while the first request's sweep is pending or running. A master avoids it by sending the first
  flush request after a ring reset with its header at e11 or later, or by sending no second
  request until ``STATUS[0]`` has read 0.
- A short ring reset during a sweep, when the request toggle was 1 at the reset: a ``STATUS`` read in
  the first ``ring_clk`` cycles after the ring reset returns ``STATUS[0]`` = 0 while the core sweeps.
  A master avoids it by reading ``STATUS`` no earlier than eight ``ring_clk`` cycles after e3.

The ECO 2 revisions correct both. Their ``STATUS[0]`` reads 1 from a ring reset until the node's
second exchange with the core, at e6 or e7, and with no sweep running reads 0 from e7 or e8 at the
latest, so a master that polls ``STATUS`` right after a ring reset sees one or two extra reads of 1.
A flush request whose header arrives in the last four ``ring_clk`` cycles of a running sweep (eight
in the first cycles after a ring reset) may be served by a second sweep, in every revision; the
interface document states the window under Flush requests and a running sweep.

The base revision, the ECO revision and the 900 MHz grade also carry three faults, which the
interface document describes under Errata:

- Updates that wait in the queue when a flush sweep starts are trained when redirects keep them from
  reading their checkpoints until the sweep's last cycle, so their training survives the flush. A
  master avoids it by sending no flush request while updates can wait behind a burst of redirects.
- The target-buffer entry of a block whose exit branch has gone is not removed, and the block is
  redirected at every visit until a training write replaces its way or a flush sweep clears it.
- A counter read near the rise of a core reset can return a torn value. After a ring reset, a
  counter read with its data low flit before e8 can return a value from before the ring reset.

The ECO 2 revisions, the compact derivative and the low-power revision carry the fixes of all three.

Compact derivative
==================

The compact derivative, ``callander_bpu_compact``, is the ECO 2 revision's function at 800 MHz in a
smaller outline, for a new core floorplan. It is built by the whole flow from synthesis on
(``make compact``). Its netlist, placement, clock tree and hold buffers are its own, and it is not an
ECO of any other revision. Its function, clocks and budgets are those of ``callander_bpu_eco2``.
The outline and the pin positions differ, so a core floorplan made for the ECO or ECO 2 revision
cannot take it, and the core's floorplan, pin connections and grid are made for it.

Its hand-off folder, ``build/handoff/compact``, holds the same files as the base's, made by the same
rules: the routed database and DEF, GDS, LEF abstract, timing models at SS, TT and FF with their
reference arrivals, routed netlist, SPEF, the constraints of both modes, and the manifest. It has no
comparison file, since it is not made from another revision's database.

Outline and pins
----------------

The die measures 163.998 by 109.350 um (17,933.2 um2, against 20,885.6 um2 for the ECO revision), and
the core, 2.16 um inside it, 159.678 by 105.030 um. Every signal pin is on the edge on which the ECO
revision has it, and the pins of each edge stand in the ECO revision's order from the edge's west or
south end, and each bus keeps its bit order. The positions differ. Each edge's pins are centred on the
stretch that the floorplan gives their interfaces, and pins on the north and south edges are on M5
and those on the west and east edges on M4, each on its own track. The LEF abstract gives every pin's
layer and position.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 27 27

   * - Group
     - Pins
     - Edge
     - Compact derivative, stretch and pins (um)
     - ECO revision, pins (um)
   * - Fetch: ``pred_ready``, ``pred_valid`` and the ``pred_*`` payload
     - 68
     - North
     - 54.661 to 109.337, pins 64.716 to 99.276
     - 62.6 to 97.2
   * - Redirect: ``redirect_valid`` and the ``redirect_*`` payload
     - 59
     - South
     - 59.922 to 81.999, pins 60.252 to 81.660
     - 67.0 to 88.4
   * - Update: ``update_valid`` and the ``update_*`` payload
     - 125
     - East
     - 0 to 20.0, pins 4.044 to 15.948
     - 3.2 to 15.1
   * - Register ring, clocks, resets and test
     - 57
     - West
     - 32.160 to 71.440, pins 32.268 to 71.436
     - 32.2 to 79.8, the ring 44.7 to 49.7
   * - Supplies ``VDD`` and ``VSS``
     - 2
     - M8 straps
     - Across the core, 1.6 um wide, each rail every 5.4 um: 19 shapes on VDD and 20 on VSS, from the
       south edge row to the north edge row
     - 21 shapes on VDD and 22 on VSS

The north, south and east pins keep the ECO revision's spacing, and the west pins stand at 0.821 of
it, because their stretch is shorter. The ring pins stand among the clock, reset and test pins in the
ECO revision's order. ``make check-abstracts`` holds the derivative's signal pins to the ECO
revision's edges and to its order along each edge, and does not compare positions.

Budgets and views
-----------------

The timing models and constraints carry the ECO revision's clocks and budgets: ``clk`` at 1.25 ns in
``func`` and 10 ns in ``shift``, ``ring_clk`` at 10 ns, fetch 810 ps in and out, redirect inputs
685 ps, update inputs 625 ps, the ring 4 ns and every other port 500 ps. The budgets count from the
derivative's own reference register, whose arrivals its ``_reference.txt`` files give at each corner
(``hash.history_q[100]``, late and early 282.5 and 242.0 ps at SS, 157.9 and 136.0 ps at FF).
``make check-views`` reads its models back against the same budgets as the ECO revision's
(within 0.9 ps of flat timing at SS, TT and FF).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``callander_bpu_eco2``
     - ``callander_bpu_compact``
   * - Function, clocks and budgets
     - The patched RTL, the ECO revision's
     - The same
   * - Die
     - 177.012 by 117.990 um
     - 163.998 by 109.350 um
   * - Signal pins
     - 309, the ECO revision's
     - 309, on the same edges in the same order, at other positions
   * - Supply pin shapes, VDD and VSS
     - 21 and 22
     - 19 and 20
   * - Clock buffers and gates
     - 494
     - 480
   * - Hold buffers
     - 1,693
     - 1,605
   * - Power on the workload run, TT
     - 143.2 mW
     - 143.1 mW
   * - Static drop, worst rail
     - 1.10% (7.68 mV)
     - 1.09% (7.62 mV)
   * - ECO reserve
     - 20 um along the east edge
     - None

The derivative carries the same 6,217 flip-flops on nine chains, stitched by its placement
(332 to 736 flip-flops a chain). It has the same register files with the same
powers for the drop, and the block's share of the drop is 1.5% as in the other revisions. The core's
grid must join each of its M8 supply pins, as for the other revisions.

It has no ECO reserve and no spare cells, so a later change of function is made by building it again
rather than by an ECO on its routed database.

Neither erratum of section ECO 2 applies to the derivative, which is built from the RTL of ECO 2. Its
``STATUS[0]`` and counters after a ring reset behave as in the ECO 2 revisions, and the flush window
that the interface document states under Flush requests and a running sweep applies to it as to every
revision. The figures in this section were measured on the derivative built from the RTL with the
ring status fix alone.

Low-power revision
==================

The low-power revision, ``callander_bpu_low_power``, is the compact derivative with its register-file
clocks gated by the macros' own enables. It has the compact derivative's function, clocks, budgets,
outline and every pin, supply pins included, so a core swaps the two parts in one slot without a
change to its floorplan, pin connections or grid. ``make check-abstracts`` holds the low-power
abstract to the compact derivative's in the outline and every pin's layer and rectangles. The parts
differ inside: the netlist, placement, clock tree, hold buffers and routing are the low-power
revision's own, made by the whole flow from synthesis on (``make low-power``). Like the compact
derivative it is built from the RTL of ECO 2, so neither erratum of section ECO 2 applies to it. The
figures in this section were measured on the revision built without the training and snapshot fix.

Its hand-off folder, ``build/handoff/low_power``, holds the same files as the compact derivative's,
made by the same rules, with its manifest. The timing models carry the same budgets, counted from the
revision's own reference register, whose arrivals its ``_reference.txt`` files give at each corner.

To swap it for the compact derivative, the core replaces the LEF, the timing models, the netlist and
the SPEF of the compact derivative by those of ``build/handoff/low_power``, and times again with the
low-power models. The port budgets are the same, and ``make check-views`` reads the revision's models
back against them (within 0.7 ps of flat timing at SS, TT and FF). The scan chains keep their ports and length (nine chains, 332 to 736
flip-flops), but their order follows the revision's own placement, so the core's test patterns are
made again from the revision's netlist.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``callander_bpu_compact``
     - ``callander_bpu_low_power``
   * - Function, clocks, budgets, outline and pins
     - The ECO 2 function, the ECO revision's budgets
     - The same; every pin where the compact derivative has it
   * - Reference register of the budgets, late and early arrival at SS, FF
     - ``hash.history_q[100]``, 282.5 and 242.0 ps, 157.9 and 136.0 ps
     - ``ras.g_entry[29].value_q[0]``, 257.6 and 220.3 ps, 147.8 and 127.5 ps
   * - Clock buffers and gates
     - 395 and 73
     - 423 and 94
   * - Hold buffers
     - 1,605
     - 1,647
   * - Power on the workload run, TT
     - 143.1 mW
     - 99.0 mW
   * - Static drop, worst rail
     - 1.09% (7.62 mV)
     - 0.99% (6.95 mV)
   * - Setup at SS, hold at FF
     - +24.1 ps, +9.3 ps
     - +31.8 ps, +7.3 ps

Power on the workload is the figure that changes. A core's power budget for the unit falls by about
44.1 mW (30.8%), of which almost all is the register files' clock pins. The static drop is within the same
1.5% share. The register files' read data, when no read was made in a cycle, stays at the last read's
value on a gated read clock, where the compact derivative leaves it unknown; nothing at the ports
depends on it.
