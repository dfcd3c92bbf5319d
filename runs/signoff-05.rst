signoff-05: both revisions pass from a clean checkout
======================================================

``make signoff RECORD=1`` was run from a clean clone of commit 851c0fe. It rebuilt synthesis, the floorplan
(2 s), placement (15 s), the clock tree (42 s), routing (59 s), the final database (10 s) and the GDS (8 s)
at 4 threads, ran the sign-off command on the base with ``--record``, ran the project's floorplan, scan
shift, reset and SLVT checks on the final netlist, and then built the ECO revision on that database
(``eco/eco.tcl``, 30 s) and signed it off the same way. The base's final DEF is byte for byte the one of
signoff-04, which was built from another clean clone, so the layout repeats at a fixed thread count.

.. image:: signoff-05.png
   :alt: routed base revision, with the target buffer along the north edge, the second row split around
         the centre, the side lookup and checkpoint in the south-west corner, and the signal wires on M2 to
         M7

Base revision
-------------

::

   PASS  faults       8 of 8 items passed, 283 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_blocks_per_cycle=1 bench_redirect_cycles_max=3 bench_cycles=17114 synth_cells=26871
   die_area_um2=20886 core_area_um2=19630 cell_area_um2=5304.8 wire_length_um=3.3901e+05 power_mw=143.21
   period_ns=1.25 setup_slack_ns=0.03121 hold_slack_ns=0.010088 timed_endpoints=29558 exceptions=10
   excepted_endpoints=1096 max_delays_ns=6.25
   SIGNOFF PASS callander_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The two fixes after signoff-04 did what was meant. The faults check passed 8 of 8, the swapped scan
neighbours now failing the scan shift check, and the testbench's own redirect-order check failing the
bench with the planted ``+forbidden_redirect_order``. Every other figure equals signoff-04's.

The worst setup path runs from ``pred_ready`` to the direction unit's held row register (+31.2 ps at SS).
The worst hold at FF (+10.1 ps) is a scan path from the history folds into the update unit's retire
record, and at SS and TT (+27.1 and +16.5 ps) scan paths inside the block register. The mean clock
arrival at the port registers is 267 ps at SS against 206 ps in signoff-03, with 601 clock buffers and
gates against 453. The tree builder made 494 buffers for the core clock at latencies of 302 to 315 ps on
placement estimates. The cause of the larger tree was not traced in this round. It stays within the
350 ps limit, and the port-register skew fell from 19.1 to 9.0 ps.

Own checks on the final netlist: the floorplan and scan rules passed (52.04% at the floorplan), the scan
shift simulation passed 9 chains with 0 mismatches, the four-state reset check passed on the RTL and the
netlist, and SLVT cells are 3.9% of 35,762.

Coverage reached 566 of 566 lines and 291 of 292 branches, the missed one being the then-branch at
``rtl/bpu_update.sv`` line 434. The mutant check caught 27 of 30 in its general draw and 20 of 20 in
control logic. The survivors are mutant 2 (``rtl/bpu_ring_core.sv`` line 93, bit 144 of the counter
snapshot held at 0, which only a very long run reaches), mutant 6 (``rtl/bpu_dir_tagged.sv`` line 39, a
bit of the zero that a flush writes into an invalid entry) and mutant 23 (``rtl/bpu_ras.sv`` line 180, the
return-stack pointer reset to 2, which a start clears again before any return reads it). The last two are
argued unobservable at the ports and were not proved so.

ECO revision
------------

See run record eco-02.

Before and after
----------------

====================================  ==========================  ==========================
Figure                                signoff-03                  signoff-05
====================================  ==========================  ==========================
verdict                               PASS, 29 passed             PASS, 29 passed
bench items, runs                     15, 11 runs                 16, 12 runs
synthesized cells                     25,953                      26,871
standard cells, routed                33,738                      35,762
hold buffers                          3,701                       4,475
utilization at the floorplan          51.44%                      52.04%
setup WNS at SS                       +24.7 ps                    +31.2 ps
hold WNS at SS / TT / FF              +33.9 / +18.3 / +9.6 ps     +27.1 / +16.5 / +10.1 ps
output setup at SS                    +73.7 ps                    +111.6 ps
mean clock arrival at SS              206.4 ps                    266.9 ps
port-register skew at SS              19.1 ps                     9.0 ps
clock-pin slew at TT                  28.3 ps                     25.8 ps
signal wire                           328,187 um                  339,015 um
router violations, DRC                0, 0                        0, 0
static IR drop, power                 2.87%, 143.1 mW             2.87%, 143.2 mW
SLVT share of the final netlist       1.2%                        3.9%
mutants, general and control          27 of 30, 19 of 20          27 of 30, 20 of 20
faults                                7 of 7                      8 of 8
====================================  ==========================  ==========================

Not run or not judged: antenna rules (the kit has none), the DRC deck on 44 of the die's 216 windows as
the command draws them, with 31,083 markers of the 14 classes that stock blocks break too, and LVS with
the register files as black boxes, since ASAP7 has no device-level deck.
