signoff-02: sign-off after the port buffers and the slew repair
===============================================================

The flow was run again from the floorplan with the two layout fixes of signoff-01 (a buffer on every port,
and slew repaired after hold in the clock tree and routing stages), and the routed design went through the
sign-off command in full (``make signoff``). The run took 889 s. The routed design is the one of route-02.

Verdict
-------

::

   SIGNOFF FAIL callander_bpu (not signed off): 26 passed; failed: gatesim, structure, faults, record;
   not applicable: frozen, antenna, rebuilt, levels

Every check of the layout passed: electrical, slack, clocks, placement, macros, grid, routing, parasitics,
drc, lvs, power and ir. The failing lines:

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
         update_not_taken[0], update_not_taken[1], update_not_taken[2], update_reserved[0], update_reserved[1]
         and 11 more
   ERROR gatesim      11 of 12 items passed
         error synth/build: the bench does not build: %Error: tb/callander_bpu_tb.sv:932:13: Can't find
         definition of 'select' in dotted scope/variable: 'dut.select'
   ERROR faults       4 of 7 items passed
         (the same three entries as in signoff-01)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for callander_bpu: run once with --record, and commit it

Diagnosis
---------

**Gate simulation.** The testbench changed between the two runs. Its new line 932 reads signals inside
``dut.select`` and ``dut.ras``, which the flat synthesized netlist does not have, so the bench does not
build on that netlist. The same bench passed all eleven runs on the final netlist from four start states.
This belongs to the testbench and stays open.

**Unread inputs, faults, record.** Unchanged from signoff-01, and open for the same reasons. The 16 unread
inputs are ``update_not_taken[2:0]``, ``update_reserved[8:0]`` and ``update_target[47:44]``, each listed
as unread in the interface document.

The mutant check passed this time (86.7%, against 76.7% in signoff-01), since the testbench had grown.

Before and after
----------------

====================================  =====================  =====================
Figure                                signoff-01             signoff-02
====================================  =====================  =====================
setup WNS at SS                       +31.0 ps               +24.7 ps
hold WNS at SS / TT / FF              +25.2 / +14.6 / +4.3   +33.9 / +18.3 / +9.6
output setup at SS                    +50.4 ps               +73.7 ps
slew over the limit at SS             6 pins (0.425 ns)      none
ports with no buffer                  25                     none
mean clock arrival at SS              220.3 ps               206.4 ps
port-register skew at SS              15.8 ps                19.1 ps (limit 62.5)
clock-pin slew at TT                  28.4 ps                28.3 ps (limit 60)
router violations, DRC                0, 0                   0, 0
static IR drop                        2.87%                  2.87% (limit 3%)
power                                 142.8 mW               143.2 mW
standard-cell area (no fill, taps)    5,102 um2              5,139 um2
utilization                           54.9%                  55.1%
signal wire                           328,706 um             328,187 um
====================================  =====================  =====================

The worst setup path runs from ``pred_ready`` to the read address of a direction table, the path that the
budgets call the stall path. The worst hold at FF is now a scan path in the ring node's counters, no longer
``pred_ready``. The flow's own timing at the final stage gave +22.0 ps of setup at SS and +10.2 ps of hold
at FF, 2.7 ps and 0.6 ps from sign-off's figures.

Not checked
-----------

The register files have a typical timing view only, so their paths, power and drop are estimates. The DRC
deck ran on 44 of the die's 216 windows, as the command does for a die of this size. The static drop
leaves 0.13 points to its limit, with the register files' power given, not simulated.
