=================
Integration notes
=================

Callander-BPU is delivered as a hard block of one flat level, ``callander_bpu``, in two revisions.
The base revision serves the core's first top-level timing run, and the ECO revision moves the
update bus to the east edge and meets tighter budgets for branch resolution on that side. The
ports, registers and their behaviour are defined in the Callander-BPU interface document, and the
floorplan and budgets in the Callander-BPU specification.

Pins and edges
==============

The outline is a 3:2 rectangle with the long side north. The die measures 177.012 by 117.990 um
and the core, 2.16 um inside it, 172.692 by 113.670 um, sized from the synthesized area of the
frozen RTL (run record signoff-05). Pins on the north and south edges are on M5 and those on the
west edge on M4. Positions below are pin centres along the edge from its west or south end in the
signed-off design, each group within the stretch that the specification reserves for it. The LEF
abstract gives every pin's layer and position.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Group
     - Pins
     - Edge
   * - Fetch: ``pred_valid``, ``pred_ready``, ``pred_*`` payload
     - 68
     - North, 59.1 to 97.5 um, in the middle third (59.0 to 118.0 um)
   * - Redirect: ``redirect_valid``, ``redirect_*`` payload
     - 59
     - South, 67.0 to 88.4 um
   * - Update: ``update_valid``, ``update_*`` payload
     - 125
     - South, 157.1 to 176.2 um, in the last 20 um before the south-east corner. East edge near
       the same corner in the ECO revision.
   * - Register ring: ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - 34
     - West, 47.7 to 52.0 um
   * - Clocks, resets and test: ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 23
     - West, 32.2 to 79.4 um
   * - Supplies
     -
     - M8 straps over the whole block

The base revision carries no pin on the east edge. Signals inside the block use M1 to M7, and M8
carries only the supply straps.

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
     - 1.25 ns in functional mode, 10 ns in shift mode. Insertion delay at most 350 ps, 267 ps
       at SS in the signed-off design (run record signoff-05).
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
     - Low in functional mode, high in shift mode

Each reset passes a two-stage synchronizer in its own domain, and either domain can be reset
alone. The first redirect or update that the core takes is the one sampled at the third rising
edge of ``clk`` after ``rst_n`` rises, and the first flit that the ring port takes is the one
sampled at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. Flits sent before
that are dropped, and a packet cut by a ring reset must be sent again whole. The fetch port offers
nothing after a core reset until the first redirect, which starts the unit.

Every core reset starts a flush sweep that zeroes the tables, so the ring master need not request
a flush after power-up, and ``STATUS`` shows when the sweep has ended. The core can send its first
redirect at once, since predictions during the sweep use no table hits. Updates that arrive during
the sweep are dropped untrained.

Scan has nine chains. Chains 0 to 7 run on ``clk`` and chain 8 on ``ring_clk``, from
``scan_in[n]`` to ``scan_out[n]``.

Port budgets
============

A budget is an input or output delay counted from the mean arrival of the clock at the block's
port registers, not at its clock pin. The top must therefore add the block's insertion delay when
it times these paths from its own clock, which the block's Liberty model does.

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
   * - Ring inputs and outputs, on ``ring_clk``
     - 4 ns
     - 4 ns
   * - Every other port
     - 500 ps
     - 500 ps

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a load of 10 fF. Every
redirect, update and ring input goes straight into a register near its pin, and every output
leaves a register. ``pred_ready`` is the exception on the input side, because it stalls the
prediction loop in the cycle in which it arrives, and ``pred_valid`` on the output side, because it
is also gated by the registered redirect.

Ring position
=============

The ring node has no address of its own. A request names its node by a hop count, the number of
nodes that it passes first, and each node that passes it on reduces the count by one. Every copy
of the unit therefore uses the same netlist, and the ring's master sends a request for the k-th
node in ring order with hop count k - 1. The count has 7 bits, so one ring serves up to 128 nodes.
Each node adds one ``ring_clk`` cycle to every flit that passes it, whether the flit is for it or
not.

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
activity for the static drop analysis. The drop is at most 3% of the supply on each rail (21 mV at
0.7 V), measured from the block's M8 supply pins. The signed-off design takes 143.2 mW on the
workload and drops 2.87% (20.1 mV) on VDD and 2.44% on VSS (run record signoff-05), both estimates,
since the register files' power comes from their Liberty views and the figures above. Whatever drop
the core and chip grids add above those pins must be budgeted at those levels, because the drops
add.

The macros have typical timing models only. The block's timing is signed off with a 10% derate on
them, so the figures of any path through a macro, including the setup of ``pred_ready`` in the
block's timing model, are estimates.

Hand-off views
==============

Each revision is handed over with its routed database and the views below, which the Makefile
builds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The full layout, standard cells and macros merged
   * - LEF abstract
     - Outline, signal pins, obstructions and the M8 supply pins
   * - Liberty
     - Timing models of the block at SS, TT and FF
   * - Netlist
     - The routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - The block's constraints for the functional and shift modes

With the two revisions goes a comparison showing that the ECO keeps every clock buffer and clock
gate of the base unchanged, and the count of standard-cell instances that the ECO added or moved.

ECO revision
============

The ECO revision is made on the base's routed database and changes only these things:

- The update bus (``update_valid`` and the 124 payload pins) moves to the east edge near the
  south-east corner, in the same bit order.
- The redirect input budget becomes 685 ps and the update input budget 625 ps.
- At most 4% of the standard-cell instances are added or moved.

The clock tree is frozen. No clock buffer or gate is added, removed, resized or moved, and any new
flip-flop joins an existing clock leaf and scan chain. The macros, the outline and every other pin
stay where they are, so only the update bus needs a new connection at the top.
