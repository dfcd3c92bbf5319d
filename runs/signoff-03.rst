signoff-03: the base revision passes sign-off
=============================================

``make signoff RECORD=1`` was run at commit 7eb2283, on the RTL as frozen at commit f0aa546. Synthesis, the
floorplan and placement were current by their input stamps and were not run again. The clock tree (35 s),
routing (56 s) and the final database (9 s) were rebuilt from the placement, the sign-off command ran with
``--record`` on the synthesized netlist, the final DEF and the merged GDS, and the project's own checks then
ran on the final netlist. The whole run took 885 s, of which the command took about 770 s.

The routed design is the one of route-02 and signoff-02. Since the back end was committed (542dc88), only
the testbench, its reference model, the sign-off configuration, a fault script and the Makefile have
changed, and the rebuilt database gives the same 33,738 standard cells, the same 328,187 um of signal wire,
the same slacks and a picture identical to the one of route-02.

.. image:: signoff-03.png
   :alt: routed design as signed off, with the target buffer along the north edge, the second row split
         around the centre, the side lookup and checkpoint in the south-west corner, and the signal wires
         on M2 to M7

Verdict
-------

::

   SIGNOFF PASS callander_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The checks and their times:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  crossings    9 of 9 items passed, 136 s
   PASS  macros       15 of 15 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  rtl          6 of 6 items passed, 209 s
   PASS  electrical   13 of 13 items passed, 213 s
   PASS  parasitics   3 of 3 items passed, 219 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  corners      11 of 11 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  routing      5 of 5 items passed, 400 s
   PASS  gatesim      22 of 22 items passed, 510 s
   PASS  exceptions   3 of 3 items passed, 576 s
   PASS  clocks       16 of 16 items passed, 576 s
   PASS  constrained  19 of 19 items passed, 576 s
   PASS  sdc          21 of 21 items passed, 577 s
   PASS  drc          3 of 3 items passed, 609 s
   PASS  power        4 of 4 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 667 s
   PASS  ir           2 of 2 items passed, 732 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 34 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The figures line:

::

   figures: bench_blocks_per_cycle=1 bench_redirect_cycles_max=3 bench_cycles=17106 synth_cells=25953
   die_area_um2=20886 core_area_um2=19630 cell_area_um2=5139 wire_length_um=3.2819e+05 power_mw=143.14
   period_ns=1.25 setup_slack_ns=0.024716 hold_slack_ns=0.009639 timed_endpoints=29382 exceptions=10
   excepted_endpoints=1096 max_delays_ns=6.25

Changes since signoff-02
------------------------

**Testbench and mutants.** The reference model's return stack is now the exact circular stack of 48
entries, programs start at a random base so that every address bit toggles, call nests reach 46 levels, the
history run has loops that only the longest tagged table predicts, and placeholder fills arrive just before
and just after their redirects. The mutant check now catches 27 of 30 mutants in its general draw (90%,
against 85%) and 19 of 20 in control logic (95%, against 70%). Coverage passed with 564 of 564 lines and
290 of 291 branches, the missed one being the then-branch at ``rtl/bpu_update.sv`` line 434. CI now runs
the coverage and mutant checks beside the bench. These mutants survive and stay open for the testbench:

======  ========  =================================================================================
Mutant  Draw      Change
======  ========  =================================================================================
2       all       ``rtl/bpu_ring_core.sv`` line 93, bit 144 of the counter snapshot held at 0
6       all       ``rtl/bpu_dir_tagged.sv`` line 39, bit 6 set in the zero that a flush writes into
                  tagged table 2
23      all       ``rtl/bpu_ras.sv`` line 173, the return-stack pointer reset to 2 instead of 0
94      control   ``rtl/bpu_ras.sv`` line 64, the position compare inverted in the wait of a restored
                  top (``ras.restore_top_waits``)
======  ========  =================================================================================

**Unread inputs.** The configuration now lists ``update_not_taken``, ``update_reserved`` and
``update_target[47:44]`` under ``[[allow]]`` as unread inputs, with the reasons that the interface
specification gives. ``update_not_taken`` records the conditional branches that a block passed not taken,
which tables of block exits never train. The reserved bits are driven 0. The tables keep target bits 43:0
and take bits 47:44 of a predicted target from the block's own start. The structure check passes 7 of 7 and
notes 16 listed unread inputs.

**Faults.** In signoff-02 three fault entries wrote a damaged copy under another name and pointed their
check at it through a make variable, so on intact inputs the check read a file that was missing or already
damaged. Each fault now damages the file that its check reads in the command's copy of the project (the
placed DEF for ``macro_overlap`` and ``fetch_pin_east``, the constraints for ``constraint_unmatched``), and
the check runs with its usual inputs. Every check passed on intact inputs and failed with its message on
the damaged ones, 7 of 7.

**Gate simulation.** The bench no longer reaches inside the design (the design check finds no such place),
so it builds on the flat netlists. All eleven runs pass on the synthesized and on the final netlist, each
from four start states of the flip-flops (three seeds and all ones), 22 of 22 items.

**Record.** ``make signoff RECORD=1`` passes ``--record`` to the command and then runs the project's own
checks on the final netlist. The command wrote 16 figures to ``runs/signoff.csv``. The record check is not
applicable in the run that writes the file, and later runs must keep their main figures within 2% of it.

Before and after
----------------

====================================  ==========================  ==========================
Figure                                signoff-02                  signoff-03
====================================  ==========================  ==========================
verdict                               FAIL, 26 passed             PASS, 29 passed
structure                             5 of 6                      7 of 7
gate simulation                       11 of 12, bench not built   22 of 22
faults                                4 of 7                      7 of 7
record                                no row                      16 figures written
mutants, general draw                 86.7% (26 of 30)            90.0% (27 of 30)
mutants, control logic                not recorded                95.0% (19 of 20)
setup WNS at SS                       +24.7 ps                    +24.7 ps
hold WNS at SS / TT / FF              +33.9 / +18.3 / +9.6 ps     +33.9 / +18.3 / +9.6 ps
output setup at SS                    +73.7 ps                    +73.7 ps
mean clock arrival at SS              206.4 ps                    206.4 ps
port-register skew at SS              19.1 ps                     19.1 ps (limit 62.5)
clock-pin slew at TT                  28.3 ps                     28.3 ps (limit 60)
router violations, DRC                0, 0                        0, 0
static IR drop                        2.87%                       2.87% (limit 3%)
power                                 143.2 mW                    143.1 mW
standard-cell area (no fill, taps)    5,139 um2                   5,139 um2
utilization                           55.1%                       55.1%
signal wire                           328,187 um                  328,187 um
====================================  ==========================  ==========================

The layout figures are those of the same routed design. Power moved by 0.1 mW with the activity of the
reworked workload run.

The worst setup path at SS is still ``pred_ready`` to the read address of tagged table 1's low macro
(``dir.g_tagged[0]``), the stall path of the budgets. The worst hold at FF is a scan path in the ring node's
counters, from ``ring.core_side.snapshot[29]`` to the scan input of a counter bit. The worst drop is 2.87%
(20.1 mV) on VDD at checkpoint macro 0 and 2.44% (17.1 mV) on VSS at checkpoint macro 1. Of the 143.1 mW,
136.7 mW is the register files' as their Liberty views and the stated macro powers give it. The final
netlist holds 3,701 hold buffers.

Floorplan of the frozen netlist
-------------------------------

The floorplan that this run used was made from the synthesized netlist of the frozen RTL: 25,953 standard
cells with 6,173 registers, 3,972 um2 by Liberty before scan. The floorplan script sized for 450 um2 of
scan growth, about 149 um2 of taps and endcaps and 5,550 um2 of macros, 10,121 um2 in all. It took a core
of 172.692 by 113.670 um (421 rows of 3,198 sites) in a die of 177.012 by 117.990 um. After the scan swap
and the taps the floorplan holds 4,548 um2 of standard cells and 10,098 um2 in all, 51.44% of the core.
The signed-off design has 33,738 placed standard cells of 5,139 um2, at 55.09%.

The script also laid the arrangement out for 10% less and 10% more standard-cell area:

====================  ===============  ======  ======  ==========  ===========
Standard-cell area    Core (um)        Select  Centre  Gaps        ECO reserve
====================  ===============  ======  ======  ==========  ===========
90%                   167.4 x 110.2    73.0    28.3    9.6, 15.6   8.4 um tall
100%                  172.7 x 113.7    78.3    33.6    9.6, 19.9   12.7 um tall
110%                  175.9 x 115.8    81.5    36.8    9.6, 22.1   14.9 um tall
====================  ===============  ======  ======  ==========  ===========

The pins of the final DEF lie within their regions:

=======================  =====  ==============  ================
Interface                Edge   Region (um)     Pins placed (um)
=======================  =====  ==============  ================
fetch                    north  59.0 to 118.0   59.1 to 97.5
redirect                 south  66.9 to 88.5    67.0 to 88.4
update                   south  157.0 to 177.0  157.1 to 176.2
register ring            west   32.2 to 80.1    47.7 to 52.0
clocks, resets and test  west   32.2 to 80.1    32.2 to 79.4
=======================  =====  ==============  ================

Own checks
----------

========================================  =================================================================
Check                                     Result
========================================  =================================================================
scan shift, final netlist                 9 chains, 6,173 scan flip-flops, 794 shift cycles, 0 mismatches
four-state reset, RTL                     100 blocks taken (34 calls, 33 returns), 38 redirects; control
                                          outputs unknown in 0 cycles, payload unknown while valid in 0 cycles
four-state reset, final netlist           the same, with LVT and SLVT cells simulated as their RVT twins
SLVT share                                2.2% of 25,953 synthesized cells, 1.2% of 33,738 final (limit 28%)
floorplan and scan rules                  every item passed in the faults check's run on intact inputs:
                                          51.44% at the floorplan (52 +- 1), ECO reserve at 0.9% against
                                          40.5% placed, channels at 6.8% to 26.0% before hold buffers
placed-design check                       constraints, macros and supplies clean, in the same run
insertion delay                           206.4 ps mean arrival at SS against 350 ps, read from the
                                          report; the clean-checkout run below holds it as a goal
========================================  =================================================================

Not checked
-----------

The register files have typical-only timing views, and the 10% derate stands in for their corners, so every
path through them, their power and the drop are estimates. LVS takes them as black boxes on their LEF pins,
and ASAP7 has no device-level LVS deck, so the check traced the GDS's metal and vias to the cells' pins and
extracted no device. The DRC deck ran on 44 of the die's 216 windows, and its 30,899 markers in the 14
rules that stock blocks also break were not judged, as the command's ASAP7 rule allows. The kit has no
antenna rules. One set of extraction rules serves the slow and the fast corner. Activity comes from a run
without cell delays, so glitch power is left out. The crossing check is structural and did not search the
shift mode, and equivalence was proved with ``scan_en`` low only and left out the scan outputs, which the
scan shift check covers.

The margins are small: +24.7 ps of setup at SS on the ``pred_ready`` stall path, +9.6 ps of hold at FF, and
a static drop of 2.87% against 3%. The ECO revision has no configuration yet and was not part of this run.

Repeated from a clean checkout
------------------------------

The run above was made in the working build folder, so synthesis, the floorplan and placement were taken
as current. ``make signoff`` was then run from a clean checkout of commit 3dff85d, which adds the insertion
delay goal (at most 350 ps), with an empty build folder and an empty HOME. Every stage was rebuilt, and the
whole run took 16 minutes:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 13 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS callander_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equalled this run's (setup +24.716 ps, hold +9.639 ps, 25,953 synthesized cells, 143.14 mW),
and the own checks passed again on its final netlist (SCAN PASS, RESET PASS on the RTL and the netlist,
SLVT PASS).
