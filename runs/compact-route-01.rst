compact-route-01: first routed trial of the compact derivative
==============================================================

Trial t1, whose placement run record compact-place-01 gives, went on through the clock tree (46 s), routing
(56 s) and the final stage in ``build/compact``. A full sign-off run, ``signoff run
signoff/callander_bpu_compact.toml --out build/signoff_compact_t1``, then took 2,493 s. The derivative had no
row in ``runs/signoff.csv`` yet, so the run could not pass its record check, and every other check passed.
Later builds overwrote t1's layout, and the sign-off folder holds what remains of it.

Global route
------------

From t1's route log, at the global route before and after its repair:

=====================================  ======================  ======================
Figure                                 Before repair           After repair
=====================================  ======================  ======================
setup WNS at SS (ps)                   +25.5                   +3.9
hold WNS at FF (ps)                    -3.5                    +10.4
gcell edges over capacity (router)     12                      4
=====================================  ======================  ======================

Every edge over capacity was one track over with free tracks, and none was short of tracks. Detailed
routing ended with no violation. Where the 12 edges of the first route lay is given in run record
compact-place-01.

Sign-off
--------

The sign-off command's console, in part:

::

   PASS  lvs          7 of 7 items passed, 354 s
   PASS  electrical   13 of 13 items passed, 375 s
   PASS  slack        36 of 36 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 1254 s
   PASS  bench        16 of 16 items passed, 1415 s
   PASS  routing      5 of 5 items passed, 1564 s
   PASS  power        4 of 4 items passed, 1697 s
   PASS  gatesim      24 of 24 items passed, 1854 s
   PASS  drc          3 of 3 items passed, 1906 s
           note: 39103 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1932 s
   PASS  mutants      2 of 2 items passed, 1950 s
   PASS  faults       2 of 2 items passed, 534 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for callander_bpu_compact: run once with --record, and commit it
   SIGNOFF FAIL callander_bpu_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The figures below are those of ``build/signoff_compact_t1/report.json``, beside those of the ECO 2
revision's sign-off run (``build/signoff_eco2``, run record eco2-01), which has the same function in the ECO
revision's outline.

=====================================  ======================  ======================
Figure                                 ``callander_bpu_eco2``  compact, t1
=====================================  ======================  ======================
setup WNS at SS, TT, FF (ps)           +30.7, +124.8, +176.9   +16.2, +113.7, +165.8
hold WNS at SS, TT, FF (ps)            +26.0, +20.5, +10.3     +28.1, +18.7, +9.9
setup WNS in shift mode at SS (ps)     +144.0                  +134.0
mean clock arrival at SS (ps)          269.4                   236.4
port-register skew at SS (ps)          24.6                    19.0
power on the workload, TT (mW)         143.2                   143.2
static drop, worst rail                1.10% (7.68 mV)         1.37% (9.58 mV)
die area (um2)                         20,885.6                17,933.2
utilization                            54.9%                   64.1%
cells as synthesized                   26,785                  26,819
placed cells                           32,877                  32,415
signal wire (um)                       334,180                 341,401
vias                                   421,370                 420,923
router violations, DRC violations      0, 0                    0, 0
stock DRC markers                      47,973                  39,103
=====================================  ======================  ======================

The worst setup path at SS is ``pred_ready`` to a read address of tagged table 3's upper register file, an
input path, and the block register's loop, which missed at placement, is not among the worst. The worst hold
at FF is ``ring_in_data[8]`` to ``ring.ring_out_data[8]``. Both corners' slack is smaller than the ECO 2
revision's but positive, and the mean clock arrival is 33 ps shorter in the smaller core.

Drop
----

The drop held the block's 1.5% share, but its worst place was new:

::

   PASS  drop/VDD : 1.3686 % (at most 1.5), 9.58 mV at side.g_macro[1].macro.macro (21.676, 16.08)
   PASS  drop/VSS : 1.3257 % (at most 1.5), 9.28 mV at side.g_macro[1].macro.macro (21.676, 16.08)

The second side lookup register file draws 8.06 mA on each rail. In this outline it stands between two M7
straps of the core grid, which are 10.8 um apart, and on VDD its current reached M6 through 19 M5 to M6 vias
and found no M6 to M7 via above it, so it ran sideways on M6 to the straps. The checkpoint register files,
which have their own grid, dropped 5.98 to 6.91 mV on VDD, and the target buffer's worst 7.63 mV. The drop
map of this run is in run record compact-place-01, and run record compact-closure gives both side lookup
register files the checkpoint's grid (trial t3).

Not judged here, as in the other revisions' runs: antenna rules (the kit has none), DRC markers in the
classes that stock blocks break, LVS inside the register files, and dynamic drop. The DRC deck ran on 38 of
the die's 187 windows. The record check can pass only in a run with ``--record``, which was left to the
final layout.
