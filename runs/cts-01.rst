cts-01: clock trees, register files on the register tree, repair at both corners
================================================================================

The clock tree stage (``make cts``, ``flow/cts.tcl``) takes the placed design, puts a buffer on every
port, builds the trees of ``clk`` and ``ring_clk``, hangs the register files on the register tree, reads
the constraints again with the port budgets counted from the mean arrival of the built tree, and repairs
setup and hold at SS and FF with the register files' typical view in both corners. It ran at 4 threads
in 39 s. Figures are at SS unless marked, with placement wire estimates and the SDC's derates.

Tree
----

The skew bound decides the size of the core clock's tree. A trial on the placed design of place-01 gave:

===========  =============  =====  ================  =============================
Skew bound   Tree buffers   Depth  Latency (ps)      Slew at the registers (ps)
===========  =============  =====  ================  =============================
25 ps        784            7-8    297.6 to 309.8    37.5
40 ps        349            6-7    270.0 to 284.4    45.2
===========  =============  =====  ================  =============================

The bound of 40 ps includes the tree builder's own reserve for routing (about 25 ps), and the tree came
out with 14 to 19 ps of skew in every run, so the smaller tree is kept. Clock wires are estimated on M5.

In the run recorded here the core clock's tree has 345 buffers (321 of them leaves, 5 to 7 levels) for
5,837 sinks, with 261.6 to 276.5 ps of latency, 14.9 ps of skew and 45.1 ps of slew at the registers.
``ring_clk`` has 13 buffers in 2 levels for 336 sinks at 124.3 to 125.6 ps. ``scan_en`` reaches its 6,250
loads through a buffer tree of 14 levels with a largest fanout of 32, built by the repairs of placement
and this stage.

Register files
--------------

The 44 clock pins of the 22 register files are taken off ``clk`` while the tree is built and connected
after it. Each pin has 25 fF, so a register file loads a leaf with 50 fF. Hung straight on the nearest
leaf of the ungated registers, the four east target buffer ways all landed on one leaf 28 to 106 um from
its driver, and were clocked at up to 927 ps against about 300 ps at the registers.

Each register file therefore gets a BUFx12f of its own at its clock pins, fed from the net that feeds the
nearest register leaf, and the tree is then evened out with these buffers in it. With no limit on how
many register files share one feed net, five of them shared one and came 15 to 35 ps late. At most two a
feed net brought them back with the registers:

=============================  ======================  ===============  ===============  ==============
Register-file feed             Register files (ps)     Setup (ps)       Hold at FF (ps)  Hold buffers
=============================  ======================  ===============  ===============  ==============
nearest feed, no limit         -2 to +35 of the mean   +23.5            -5.4             2,609
at most two a feed net         -4 to +29 of the mean   +25.8            +10.0            2,330
=============================  ======================  ===============  ===============  ==============

In the run recorded here the ungated registers are clocked at 195.9 to 228.6 ps (mean 215.8 ps, midway
between early and late), and the register files at 203.5 to 239.1 ps. Both lie within the specification's
insertion delay of 350 ps; the latest clock pin at SS with the late derate is 257.6 ps.

Repair
------

After the constraints are read again, the input and output budgets count from the mean arrival, so the
input registers beside their pins need hold buffers at both corners. The register files' write and read
inputs need 50 ps of hold, which dominates the count.

==========================  ============  ==========  ===========  ==========
                            Setup WNS     Setup TNS   Hold SS      Hold FF
==========================  ============  ==========  ===========  ==========
before repair               -9.4          -12.5       -44.1        -30.2
after repair                +1.2          0           +23.9        +10.0
==========================  ============  ==========  ===========  ==========

Setup is repaired with 20 ps of margin and hold with 10 ps. Repair inserted 423 buffers (370 removed),
resized 7,789 cells (4,570 of them to another threshold) and added 2,260 hold buffers. The worst setup
paths run from ``pred_ready`` to the direction tables' read address, where the 50 ps hold of the register
files and the 810 ps input budget leave a narrow window. A hold-only pass after the second slew repair
took the setup margin from +27 to +1 ps on these paths, and the routed design recovers it (route-02).

The stage ends with 32,122 standard cells besides 4,314 taps, a design area of 10,669 um2 and 54.5%
utilization.

Changes after the first sign-off
--------------------------------

Two electrical misses of signoff-01 came from this stage: no port had a buffer of its own, and hold
buffers were put on the write-mask nets of the register files after the slew repair. The stage now runs
``buffer_ports`` before the tree (198 input and 93 output buffers) and repairs slew again after hold,
followed by one more hold pass.

Not checked
-----------

The latencies above rest on placement estimates. The tree's skew at the registers on port paths is judged
by sign-off on extracted wires (signoff-01 and signoff-02).
