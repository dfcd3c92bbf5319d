cts-02: growth of the core clock's tree, and hold buffers by endpoint class
===========================================================================

Between signoff-03 and signoff-05 the core clock's tree grew from 453 to 601 buffers and gates, its mean
arrival from 206 to 267 ps and the hold buffers from 3,701 to 4,475, while the RTL gained about 960
cells. The flow scripts were the same in both runs. This record traces the tree's growth and breaks the
hold buffers down by the endpoints that they serve, and gives the two changes to the clock tree stage that
followed. The figures before come from the layout of commit c88a32e (the RTL and flow of signoff-05), and
those after from the same placed design with the changed stage, built in the same way; both at 4 threads.
The run that signs off with these changes is signoff-06.

The reports are ``make tree-report`` (``flow/clock_tree_report.tcl``, which walks both trees from their
ports) and ``make hold-report`` (``flow/hold_report.tcl``, one session a corner and mode, and
``flow/hold_summary.py``), both on the final database with its extracted parasitics. The tree of the earlier
RTL was rebuilt from commit 3dff85d through the clock tree stage for the comparison.

Growth of the tree
------------------

The two netlists have the same 73 clock gates and 789 ungated registers. The only change at the clock is
48 more gated registers, the live bit of each return-stack entry, so every entry's gate drives 55
registers instead of 54. The placement of each unit moved by less than 4 um, and the local density is the
same. The tree builder answered with another structure. On the earlier RTL most entry gates were
``ICGx5`` to ``ICGx8DC`` cells at level 5 driving three or four leaf buffers. On the frozen RTL 43 gates
are ``ICGx2`` cells driving one buffer that drives four to six leaves, and the top of the tree has 32
branch ends instead of 16, so that most registers sit one level deeper:

=====================================  ===============  ===============
Core clock, clock tree stage           RTL of 3dff85d   RTL of 851c0fe
=====================================  ===============  ===============
clock buffers (with 22 register-file)  367              516
sinks per leaf, mean and largest       16.9, 58         14.1, 42
registers at level 8                   166              4,820
mean arrival at the registers (ps)     215.0            281.5
mean arrival at the clock gates (ps)   154.6            205.8
=====================================  ===============  ===============

Trial builds on the placed design of the frozen RTL show that the count of sinks under the entry gates
decides it, and that the tree builder's own settings do not restore the earlier tree:

======================================================  =============  ===========================
Tree step                                               Clock buffers  Mean register arrival (ps)
======================================================  =============  ===========================
as in the flow (skew bound 40 ps)                       494            283.0
48 live-bit registers taken off the clock               412            \-
48 bit-0 registers of the return addresses taken off    377            \-
slew aim 45 ps at the registers                         447            276.6
leaf clusters of 24 sinks at most                       535            283.2
slew aim 50 ps, clusters of 32                          360            275.5
skew bound 60 ps                                        494            283.0
clock gates copied by the tree builder                  160            about 278
======================================================  =============  ===========================

The growth is therefore the tree builder's answer to a netlist change, not a fault of the stage's setup,
and the stage keeps its settings. The copied gates save buffers but not latency, and each copy is logic
that the equivalence proofs must then follow, so they are not used. After routing the mean arrival is
266 ps at SS, within the specification's 350 ps.

Hold buffers by endpoint class
------------------------------

Each hold buffer is counted once, with the class of the first endpoint that it serves. The slack is the
worst hold slack of those endpoints, in ps, and the last column estimates it at FF without the buffers.
Func and shift give the same figures, because hold does not depend on the period and the scan cells' hold
checks do not depend on ``scan_en``.

===========================  =======  =========  ========  ========  ===================
Class, before                Buffers  Endpoints  SS (ps)   FF (ps)   FF without buffers
===========================  =======  =========  ========  ========  ===================
register-file write inputs   2,165    2,032      115.4     20.0      -45.1
register-file read inputs    181      151        63.0      9.6       -3.6
scan inputs                  1,662    1,634      39.3      10.8      -15.0
input registers at the pins  447      166        60.0      19.0      -22.4
scan enable                  5        2,010      \-        \-        \-
other                        15       1,136      51.9      17.4      4.3
===========================  =======  =========  ========  ========  ===================

Register-file write inputs. At FF the late clock at a register file came 35.1 ps (24.6 to 45.0 ps) after
the early clock at the registers that launch its write data, mask, address and enable. Each register file
had its clock buffer on the net that feeds the nearest leaf of ungated registers, which shares little of
the clock path with its write registers, since those sit behind the write clock gate of their group. The
5% derates on both unshared paths, the register file's 50 ps hold requirement (typical view, 10% derate)
and the 8 ps uncertainty then asked about 45 ps of delay on each input.

Scan inputs. The chains were stitched by placement before the tree existed, in bands, so that 3,781 of the
6,208 shift links joined registers on different clock leaves. Each such link needed a buffer for the same
reason: a short path from QN to SI between two clock paths that part high in the tree.

Changes
-------

Both changes are in the clock tree stage (``flow/cts.tcl``) and give away no setup margin and no
uncertainty.

- Each register file's clock buffer now hangs on the ungated net that feeds most of the registers
  launching its write inputs: the net into their clock gate, or else the net into their leaf buffer. The
  hold check at the write inputs then shares the clock path down to that net. The four ways of a target
  buffer group share their write registers, so up to four register files now share a net (two before).
  The target buffer, direction and side lookup macros found a net that feeds 97% or more of the
  registers of their write pins, the first two checkpoint macros 88%, and the third 9 of its 30.
- After the tree is built, ``flow/scan_restitch.tcl`` orders each chain again so that the registers of one
  clock leaf follow each other, visiting the leaves in the chain's serpentine order and keeping both ends
  where placement put them. Chain membership and lengths stay as they are. 5,612 of the 6,208 links now
  join two registers of one leaf. The stage writes the new order to ``build/cts/scan_chains.txt``, which the
  scan shift check reads for every netlist after the tree.

A trial that also freed the kit's delay cells (``HB1xp67`` to ``HB4xp67``) for hold repair cut the count to
2,422, but the setup slack after repair at global route fell from +19.7 to +6.0 ps, so it was not kept.

=================================  ==============  ==============  ==============  ==============
Variant (clock tree and route)     Hold buffers    Setup at GR     Hold at GR, FF  Total cells
=================================  ==============  ==============  ==============  ==============
as before                          4,475           +14.1           +10.3           35,762
chains by leaf                     3,216           +19.7           +10.3           \-
chains by leaf, delay cells        2,422           +6.0            +10.8           \-
chains by leaf, write-net feeds    1,465           +20.3           +10.5           32,825
=================================  ==============  ==============  ==============  ==============

After both changes:

===========================  =======  =========  ========  ========  ===================
Class, after                 Buffers  Endpoints  SS (ps)   FF (ps)   FF without buffers
===========================  =======  =========  ========  ========  ===================
register-file write inputs   555      1,168      99.8      16.8      -25.3
register-file read inputs    117      125        61.7      14.4      -9.3
scan inputs                  282      258        39.1      10.7      -23.4
input registers at the pins  501      166        73.0      25.9      -22.1
scan enable                  2        2,010      \-        \-        \-
other                        8        46         51.8      17.4      3.7
===========================  =======  =========  ========  ========  ===================

The hold buffers take 125.9 um2 (2.5% of the standard-cell area) against 365.3 um2 (6.9%) before, and 3.9
against 10.1 uW of leakage at SS. The input registers beside the pins are now the largest class by
buffers per endpoint. Their input budgets count from the mean clock arrival with a minimum delay of 0, so
a register whose clock comes late of the mean by the derate needs about 22 ps of delay. That follows from
the specification's budgets and is left as it is.

The register files now take their clock earlier than the registers (mean 258 ps against 276 ps after
routing, spread 50 ps against 28 ps), which costs the address and read-enable setup nothing that the
sign-off run shows: setup stays at +30.3 ps against +31.2 ps.

Not checked here: the hold buffer count of signoff-03 was not measured again by class, since only its
clock tree stage was rebuilt. The estimate without buffers leaves out endpoints whose buffers drive logic
rather than the pin.
