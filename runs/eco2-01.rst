eco2-01: ECO 2 on the routed databases of the ECO revision and the 900 MHz grade
================================================================================

ECO 2 corrects the ring node's ``STATUS[0]`` after a ring reset (design review F1 and F2). This record
covers its first builds on both starts and the sign-off runs that followed: ``make eco2-layout``
(``eco/eco2.tcl`` on each start's routed database, then the final stage, GDS and timing models),
``make eco2-synth eco2_900-synth`` (the patched RTL synthesized as the reference of equivalence),
the comparisons, the equivalence proofs, the project's own checks, ``make handoff``, ``make
check-abstracts``, ``make check-views``, and a full sign-off run of each configuration with
``--record``. The starts are release 1.2's layouts, rebuilt in the same build folder from the frozen
RTL (their hand-off files equal release 1.2's). Everything ran at 4 threads, on commits 882df4d to
333a482, the sign-off runs on 333a482.

.. image:: eco2-01.png
   :alt: routed layout of callander_bpu_eco2 round the ring node, 20 um across, with the three added
         gates in red among the placed and routed cells and the edge of a side lookup register file on
         the right

Edit
----

The script finds the busy copy (``ring.busy_copy$_SDFFE_PP1P_``), the launched and acknowledged
toggles (``ring.sent_flush``, ``ring.acked_flush``) and the second stage of the ring reset
synchronizer by their register names, and traces the netlist from them. The busy copy's next-state
logic is 12 cells; its inverted output feeds one inverter, whose output feeds that logic and one input
of an OR4 of the status logic (``_43365_/B`` in the 800 MHz start, ``_42562_/B`` in the grade). The
edit adds three RVT gates and rewires two pins:

::

   added eco2_busy_reset OR2x2_ASAP7_75t_R        busy copy's next state OR synchronized ring reset
   added eco2_flush_xor XOR2x1_ASAP7_75t_R        launched XOR acknowledged toggle
   added eco2_status_gate_true OR2x2_ASAP7_75t_R  busy copy OR the XOR, into the status OR4
   rewired _43365_ B _22787_ eco2_status_busy_true
   rewired ring.busy_copy$_SDFFE_PP1P_ D _28380_ eco2_busy_next

The gates were placed beside their loads with every other cell locked, at 21.4 to 23.0 um east and
45.9 to 47.5 um north in the 800 MHz revision (22.5 to 23.1, 49.4 to 50.2 in the grade); eight nets
were routed again. Repair was allowed on the new gates' nets only and had nothing to do: no hold
violation, and the setup endpoints that it reported under its 20 ps margin lay on paths that it may
not touch. The ECO stage took 48 s and 36 s.

Comparison with the start
-------------------------

::

   callander_bpu_eco2 (build/eco2/comparison.txt)
   clock buffers and gates: 494 in the base, 494 after the ECO, 496 clock nets
   clock tree: unchanged
   standard cells in the base: 32874 (fill and taps aside)
   added 3, removed 0, resized 0, moved 0, rewired 2
   touched: 5 of 1315 allowed (0.02% against 4%)
   pins: 311 in the base, 0 added, removed or moved
   registers whose next state the change feeds: 2

   callander_bpu_900_eco2 (build/eco2_900/comparison.txt)
   clock buffers and gates: 481 in the base, 481 after the ECO, 483 clock nets
   clock tree: unchanged
   standard cells in the base: 32637 (fill and taps aside)
   added 3, removed 0, resized 0, moved 0, rewired 2
   touched: 5 of 1305 allowed (0.02% against 4%)
   pins: 311 in the base, 0 added, removed or moved
   registers whose next state the change feeds: 2

A comparison of the DEFs' routing found 5 nets routed differently in the 800 MHz revision and 6 in
the grade, the new gates' nets and the nets whose pins they joined (and in the grade one neighbour),
and no clock net.

Checks
------

Both full sign-off runs passed, with the record written (``build/signoff_eco2``,
``build/signoff_eco2_900``; 48 minutes each, the two side by side):

::

   PASS  frozen       8 of 8 items passed, 557 s
   PASS  equiv        6 of 6 items passed, 517 s
   PASS  rtl          6 of 6 items passed, 657 s
   PASS  bench        16 of 16 items passed, 665 s
   PASS  coverage     3 of 3 items passed, 677 s
   PASS  gatesim      24 of 24 items passed, 1943 s
   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  faults       2 of 2 items passed, 570 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS callander_bpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_900_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

(the item lines are those of ``callander_bpu_eco2``; the grade's are alike). The frozen check found no
change beyond its two listed registers, the busy copy and ``ring.ring_out_data[0]``, the bit of the
outgoing flit that carries ``STATUS[0]``. The equivalence checks compare each final netlist with the
patched RTL's own synthesis (26,785 cells at 1.25 ns, 26,934 at 1.111 ns; the routed netlists hold
their starts' cells and the three gates), and the project's proof (``make eco2-equivalence
eco2_900-equivalence``) finds both final netlists equal to the patched RTL. Coverage is 566 of 566
lines and 291 of 292 branches (the same unreachable branch in ``rtl/bpu_update.sv`` as in release
1.0), and 28 of 30 mutants and 20 of 20 in control logic are caught, the survivors being the two that
run record release-1.0 argues equivalent, 6 and 23; none of the six mutants drawn in the ring node
survived. Both faults were caught: the RTL patch taken back on the copy failed ``ring_reset`` (BENCH
FAIL 14 errors), and a moved clock buffer failed the comparison.

The project's own checks passed on both: the floorplan and scan rules (the 800 MHz revision held to the
first ECO's rules against the base, the grade to its own targets), the scan shift through all 9 chains
and 6,217 flip-flops with 0 mismatches, the four-state reset check on the patched RTL and the final
netlist, and SLVT at 2.8% and 8.5% of the final netlists. ``make check-abstracts`` holds each abstract,
outline and all 311 pins, equal to its start's (all four abstracts, of the ECO revision, the grade and
both ECO 2 revisions, are byte-equal), and ``make check-views`` read all five revisions' models back
within 1.1 ps of flat timing at SS, TT and FF.

Failures along the way
----------------------

- The sign-off command's netlist reader stopped on the first build, whose XOR gate and its output net
  had the same name (``eco2_flush_differs``). Cells and nets now have distinct names.
- The frozen check's logic item names the registers whose next state changed, not the rewired gates,
  so an except list of the rewired cells failed (``ring.ring_out_data[0]`` unlisted, ``_43365_``
  matching no change). ``eco/compare.py --connections`` now traces from the added and rewired cells
  to the registers that they feed, and ``eco/frozen_except.py`` writes those.
- The make rule of the ECO 2 revisions' own checks passed the patched design description to a second
  make, which, on its way to the final netlist, rebuilt the base and the ECO revision from the patched
  RTL. The scan check then failed once on chains of that rebuilt base, and a first full sign-off run
  of ``callander_bpu_eco2`` failed LVS on a GDS older than its rebuilt DEF; that run was stopped. The
  rule now takes the built netlists and chains as they are and never changes the design description,
  and the base and the ECO revision were rebuilt from the frozen RTL, equal to release 1.2's hand-off
  files, before the ECO 2 layouts were built again and the runs below started.

Before and after
----------------

Sign-off figures at SS, TT and FF. The starts' figures are those of release 1.2's runs of the ECO
revision (equal to release 1.1's) and of the grade.

=====================================  ======================  ======================  ======================  ======================
Figure                                 ECO revision            ``callander_bpu_eco2``  900 MHz grade           ``_900_eco2``
=====================================  ======================  ======================  ======================  ======================
setup WNS at SS, TT, FF (ps)           +30.7, +124.8, +176.9   +30.7, +124.8, +176.9   +14.7, +96.4, +138.3    +13.3, +96.4, +137.5
hold WNS at SS, TT, FF (ps)            +26.0, +20.5, +10.3     +26.0, +20.5, +10.3     +28.8, +17.8, +7.3      +28.8, +17.8, +6.4
setup WNS in shift mode at SS (ps)     +144.2                  +144.0                  +242.2                  +242.2
mean clock arrival at SS (ps)          269.2                   269.4                   250.6                   250.6
port-register skew at SS (ps)          24.6                    24.6                    14.4                    14.4
power on the workload, TT (mW)         143.2                   143.2                   160.7                   160.8
static drop, worst rail                1.10% (7.68 mV)         1.10% (7.68 mV)         1.23% (8.62 mV)         1.23% (8.62 mV)
placed cells                           32,874                  32,877                  32,637                  32,640
stock DRC markers                      47,973                  47,973                  46,924                  46,926
=====================================  ======================  ======================  ======================  ======================

The worst setup path at SS is ``pred_ready`` to a target buffer register file's read address in the
800 MHz revision and ``pred_ready`` to ``btb.held_row_q[1]`` in the grade, as in their starts; the worst
hold at FF is ``hash.folds_q[7]`` to ``update.older_q[93]`` (800 MHz) and ``pred_ready`` to a direction
table's read address (900 MHz).

In the grade, setup at SS and hold at FF moved by -1.4 and -0.8 ps on the input paths from
``pred_ready``: the paths' cells and wires are unchanged, and the register that the constraints pick as
the reference of the input budgets (the one nearest the mean clock arrival) changed from
``ras.g_entry[25].value_q[41]`` (clock arrival 268.6 ps) to ``ring.core_side.snapshot[177]`` (270.0 ps),
after the mean arrival at the port registers rose by 0.04 ps. The clock nets' wires are unchanged; the
clock root buffer's load rose from 10.99 to 11.02 fF, which can only be coupling to one of the nets
routed again.

Not run or not judged: as in the start's runs, antenna rules (the kit has none), DRC stock classes
beyond a stock block's, LVS inside the register files, and dynamic drop.
