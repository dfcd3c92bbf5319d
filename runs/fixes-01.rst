fixes-01: training and snapshot fixes in the ECO 2 revisions, the compact derivative and the low-power revision
===============================================================================================================

Three faults were in the RTL that every revision shares: updates that waited in the queue when a flush sweep
began were trained if they read their checkpoints after it ended, a target buffer entry whose branch had
gone was never removed, and a core reset loaded the counter snapshot outside the request and acknowledge
loop, so that the ring node could copy a torn value. This record covers the fix, its tests, its ECO on the
routed databases of both ECO 2 revisions, the new flow runs of the compact derivative and the low-power
revision, and the sign-off runs with ``--record`` of all four. Everything ran at 4 threads in the working
build folder on commits 5de5005 to 9ae46d7. The sign-off runs ran on the tree of commit 59e749e, the compact
derivative's on 9bad66b, which differs from it only in the ECO 2 revisions' exception lists.

.. image:: fixes-01.png
   :alt: routed callander_bpu_eco2, west and middle part, with the cells that the fix adds in red: a dense
         group beside the ring node at the west edge (tie cells and copied gates of the snapshot), a few
         beside the target buffer groups in the north row and beside the update queue

Fix and tests
-------------

``eco/training_snapshot.patch`` is applied by make after ``eco/ring_status.patch`` to copies of
``bpu_update.sv``, ``bpu_ring_core.sv`` and ``bpu_ring.sv``. A review of the fix (design review T1 to T3)
found that the snapshot's busy flag needs its reset term: an exchange at the first edge of a two-cycle
core reset loaded busy 0 and ``STATUS[0]`` read 0 for about 30 ns while the reset's sweep ran. The term is
in. The testbench's training run gained a removal case and its limit run a sweep case, so the bench keeps
12 runs (sign-off allows no more), and the ring core gained an assertion that the snapshot changes only in
an exchange. A checker bound into the design from the testbench was refused by sign-off's design check
("the bench reaches inside the design"), so the assertion is in the RTL.

==========================================  ==========================================  ===========================
Test                                        Without the fix (ECO 2 RTL)                 With the fix
==========================================  ==========================================  ===========================
limit run, sweep case                       FAIL: "counter 4 rose by 0 over the eight   PASS
                                            updates, expected 4"; blocks 0 to 3
                                            predicted from the target buffer
training run, removal case                  FAIL: "block m+2 is predicted with kind 2   PASS
                                            length 5 on visit 11", 19 visits
snapshot assertion, core_reset run          fires ("counter snapshot changed with no    holds
                                            exchange") at every core reset
12 runs at 1.25 and at 1.111 ns             \-                                          12 of 12 each
base bench on ``rtl/``, model rules off     12 of 12                                    \-
==========================================  ==========================================  ===========================

ECO on the ECO 2 databases
--------------------------

``eco/mend.tcl`` runs on each revision's ECO 2 routed database (stage ``build/<revision>/mend``). Its
first builds did not prove equal to the fixed RTL, and each miss had its own cause:

- 800 MHz, frame 314 of the equivalence witness (a tagged table's write address). Gate-level runs of the
  bench found the same fault: the sweep case counted eight untrained updates, not four. The update enable's
  register fed training and, through one shared inverter, its own hold path, and the edit had moved that
  inverter's input, so every stale retirement cleared ``CONTROL`` bit 2. The edit now substitutes the new
  enable only in the cone of the registers that training feeds, and copies a gate that also feeds other
  logic.
- 800 MHz again, after that: a gate edited in place behind a copied gate gave the copy's other loads the
  new function. A gate now keeps its function wherever a load outside the cone, or a gate that keeps its
  own, reads it.
- 900 MHz, frame 458 (``ring_out_data[0]``): the snapshot gate's enable read the core reset at two levels
  of its cone, and tying the outer one left the gate off in reset. Every reset net in the cone is now tied,
  round by round.

Then both proved equal (``make eco2-equivalence eco2_900-equivalence``), and every gate-level run of the
bench passed on the 800 MHz netlist. The comparisons with the starts:

::

   callander_bpu_eco2      added 578, removed 0, resized 0, moved 0, rewired 336
                           touched: 914 of 1315 allowed (2.78% against 4%)
                           clock tree: unchanged (494 buffers and gates); 4 new flip-flops on clknet_leaf_73_clk
   callander_bpu_900_eco2  added 576, removed 0, resized 0, moved 0, rewired 321
                           touched: 897 of 1305 allowed (2.75% against 4%)
                           clock tree: unchanged (481); 4 new flip-flops on clknet_leaf_44_clk

The comparison now lets new flip-flops join an existing leaf and still fails a new buffer on a leaf
(``tests/check_faults.sh``: 22 of 22 caught, with the two new cases). The frozen check failed the first
sign-off runs of both revisions: the exception list that ``eco/frozen_except.py`` wrote from the comparison
left 336 changes unlisted (the target buffer's write data and row registers behind its write clock gates)
and named 525 registers that the logic check does not count as changed. The exceptions now name the units
that the fix changes (the ring node, the update unit and the table write registers); ``signoff run --only
frozen`` then passed 8 of 8 with 994 logic changes, and the full runs were made again.

Compact derivative and low-power revision
-----------------------------------------

Both were built again by the whole flow from the fixed RTL. The first sign-off run of the compact part failed
the electrical check on one pin, and the low-power revision's flow report showed the same fault:

::

   fail slew/func/SS: 1 pins over; worst hold6279/Y 0.3852 ns (at most 0.32)

The route stage's last hold repair had put a BUFx2 in front of a register-file data net of ten loads
(``hold6777/Y``, 425 ps, in the low-power revision). The route stage now repairs once more where its limit
report after repair lists a violation; the base's report lists none, and its routed database rebuilt byte
for byte equal. Both layouts then had no limit violation and no routing violation, in the same outline.

Sign-off
--------

================================  ==============================  ==============================
Figure (sign-off, record runs)    Before (release 1.5)            After
================================  ==============================  ==============================
``callander_bpu_eco2``            PASS, 31 with release bars      PASS, 30 passed
  setup SS / hold FF              +30.7 / +10.3 ps                +30.6 / +10.3 ps
  power, drop                     143.2 mW, 1.10%                 143.2 mW, 1.10%
``callander_bpu_900_eco2``        PASS, 31 with release bars      PASS, 30 passed
  setup SS / hold FF              +13.3 / +6.4 ps                 +14.5 / +6.4 ps
  power, drop                     160.8 mW, 1.23%                 160.9 mW, 1.23%
``callander_bpu_compact``         PASS, 30 with release bars      PASS, 29 passed
  setup SS / hold FF              +24.1 / +9.3 ps                 +29.4 / +9.6 ps
  power, drop                     143.1 mW, 1.09%                 143.1 mW, 1.09%
  cells synthesized, wire         26,819, 312,735 um              26,785, 311,171 um
``callander_bpu_low_power``       PASS, 30 with release bars      PASS, 29 passed
  setup SS / hold FF              +31.8 / +7.3 ps                 +4.9 / +10.4 ps
  power, drop                     99.0 mW, 0.99%                  99.0 mW, 0.99%
================================  ==============================  ==============================

The record runs left two control mutants alive in all four revisions, both of the node's copy condition
(``'ready && launched' stuck at 1, in the logic of ring.busy_copy`` and ``ring.launched stuck at 1``): the
testbench allowed either value of ``STATUS[0]`` from a ring reset to its crossing margin, so a node that
copied at its first exchange passed. The ECO 2 bench now expects ``STATUS[0]`` = 1 and counters at 0 for reads
whose header comes before e5, and the ring reset case's last reads start one cycle later, so that a data low
flit falls between the two exchanges. Each mutant then fails the ring_reset run ("STATUS read 00000000 with
its header at 44918.3 ns, expected [0] 1"). The design, bench, coverage, mutant and gate-level checks of
the four configurations were run again with that bench (``--only ... --record``, commit 4f1c93b):
all passed, with 572 of 572 lines and 294 of 295 branches covered, 20 of 20 control mutants caught in each,
28 of 30 mutants in all (27 of 30 in the low-power revision) and 24 of 24 gate-level runs. The survivors are
those of release 1.5 (a constant bit of a tagged table's cleared write value, the return stack pointer's
reset value, and in the low-power revision a target buffer way's write enable held at 1 behind its gated
write clock), argued equivalent and not proved.

Each sign-off run was followed by the project's own checks on the final netlist (floorplan and scan rules,
scan shift through the 9 chains with the ECO revisions' extended chain lists, the four-state reset check,
the SLVT share), which passed, and for the ECO 2 revisions by the equivalence proof, which passed. ``make
check-abstracts`` passed and ``make check-views`` read every revision's timing models back within its 2 ps
tolerance, both on ``make handoff`` after the new layouts.

Not done or still open
----------------------

- No release run: no whole ``make signoff`` from a clean clone was made after the fix, and no ``--release``
  run; the four revisions' figures are those of the record runs above, in the working build folder.
- Design review T2: with the acknowledge free of reset, a four-state netlist simulation whose ring reset is
  held for the minimum of two periods carries an unknown round the loop; silicon and the project's reset
  check (30 ns) are not affected. T3: a row that holds one block in two ways needs a mispredict for each.
- The sweep case needs redirects that hold the read port for 240 cycles; it is a directed case, and no random
  run reaches it.
- The base revision, the ECO revision and the 1.2 grade keep the three faults (interface document, Errata).
