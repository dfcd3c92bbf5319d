signoff-06: the base with register files fed from their write registers' net, from a clean checkout
====================================================================================================

``make signoff RECORD=1`` was run from a clean clone of commit a007c8c, the first with the clock tree
stage of run record cts-02 and with the hand-off in ``make signoff``. It built synthesis, the floorplan
(3 s), placement (24 s), the clock tree (54 s), routing (68 s), the final database (13 s) and the GDS
(13 s) at 4 threads, then the ECO revision (run record eco-03), the timing views, each mode's constraints
and the hand-off folders of both revisions, ran the sign-off command on the base with ``--record``, and
then the project's own checks and the read-back of the views. The base's final DEF is byte for byte the
one that the trial of cts-02 built from the same inputs in another folder.

.. image:: signoff-06.png
   :alt: routed base revision, with the target buffer along the north edge, the second row split around
         the centre, the side lookup and checkpoint in the south-west corner, and the signal wires on M2 to
         M7

Base revision
-------------

::

   PASS  faults       10 of 10 items passed, 336 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_blocks_per_cycle=1 bench_redirect_cycles_max=3 bench_cycles=17114 synth_cells=26871
   die_area_um2=20886 core_area_um2=19630 cell_area_um2=5072.1 wire_length_um=3.311e+05 power_mw=143.12
   period_ns=1.25 setup_slack_ns=0.030307 hold_slack_ns=0.010689 timed_endpoints=29558 exceptions=10
   excepted_endpoints=1096 max_delays_ns=6.25
   SIGNOFF PASS callander_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The outline goal of the locked limits (``die_area_um2`` at most 20,886) passes at 20,885.6 um2, with the
insertion delay goal (276 ps against 350 ps) and the two bench goals. The faults check now plants ten
faults, the two of the view and abstract read-back among them.

The hold buffers fell from 4,475 to 1,465 and the routed standard cells from 35,762 to 32,825, as cts-02
explains. No timing margin was given for it. The worst setup path still runs from ``pred_ready`` into the
block register (+30.3 ps at SS, against +31.2 ps). The worst hold at FF (+10.7 ps) is the scan input of
the ring reset synchronizer's first stage from ``scan_in[8]``, and at SS and TT (+28.5 and +16.5 ps) a scan
path from the block register's offer flag into the return-stack pointer. The mean clock arrival at the port
registers is 276 ps at SS (267 ps in signoff-05), since the register files now hang higher in the tree and
the tree was evened out around them, and the port-register skew is 9.1 ps.

Own checks on the final netlist: the floorplan and scan rules passed (52.04% at the floorplan), the scan
shift simulation passed 9 chains with 0 mismatches on the chain order that the clock tree stage wrote, the
four-state reset check passed on the RTL and the netlist, and SLVT cells are 3.3% of the final netlist.

Coverage and mutants are those of the testbench of this commit: 566 of 566 lines, 291 of 292 branches,
27 of 30 mutants in the general draw and 20 of 20 in control logic. The testbench that kills mutant 2
came after this run, and run record release-1.0 gives its figures.

Before and after
----------------

====================================  ==========================  ==========================
Figure                                signoff-05                  signoff-06
====================================  ==========================  ==========================
verdict                               PASS, 29 passed             PASS, 29 passed
synthesized cells                     26,871                      26,871
standard cells, routed                35,762                      32,825
hold buffers                          4,475                       1,465
standard-cell area                    5,304.8 um2                 5,072.1 um2
utilization, floorplan and routed     52.04%, 55.94%              52.04%, 54.75%
setup WNS at SS                       +31.2 ps                    +30.3 ps
hold WNS at SS / TT / FF              +27.1 / +16.5 / +10.1 ps    +28.5 / +16.5 / +10.7 ps
output setup at SS                    +111.6 ps                   +89.4 ps
mean clock arrival at SS              266.9 ps                    276.2 ps
port-register skew at SS              9.0 ps                      9.1 ps
clock-pin slew at TT                  25.8 ps                     26.3 ps
signal wire                           339,015 um                  331,098 um
router violations, DRC                0, 0                        0, 0
static IR drop, power                 2.87%, 143.2 mW             2.87%, 143.1 mW
SLVT share of the final netlist       3.9%                        3.3%
faults                                8 of 8                      10 of 10
====================================  ==========================  ==========================

The output setup at SS fell from +111.6 to +89.4 ps on ``pred_valid`` behind the registered redirect. It
stays within its budget, and the cause of the change was not traced.

Not run or not judged: antenna rules (the kit has none), the DRC deck on 44 of the die's 216 windows as
the command draws them, with 30,480 markers in 14 rules that stock blocks break too, and LVS with the
register files as black boxes, since ASAP7 has no device-level deck.
