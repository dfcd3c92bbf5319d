release-1.0: both revisions released from a clean checkout
==========================================================

Release 1.0 was made from a clean clone of commit 3c5b982. In that clone ``make signoff RECORD=1`` built
every stage of both revisions to GDS, their timing views and hand-off folders, ran the sign-off command on
each revision with ``--record``, the project's own checks on both final netlists and the read-back of the
views and abstracts. Then ``signoff run signoff/callander_bpu.toml --release`` and ``signoff run
signoff/callander_bpu_eco.toml --release`` ran, each into its own output folder, and ``make handoff``
confirmed the hand-off folders. Everything ran at 4 threads. The databases, DEFs, netlists, SPEF,
abstracts and timing models are byte for byte those of signoff-06 and eco-03, whose records give the
layout figures. The GDS files differ from those of signoff-06 in 1,530 bytes, the first of them the write
date in the library header; they were not compared further. The commits after 3c5b982 change only
documents and run records.

Verdicts
--------

``make signoff RECORD=1`` took 56 minutes and both ``--release`` runs, side by side, 36 minutes.

::

   SIGNOFF PASS callander_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   VIEWS PASS
   ABSTRACTS PASS

   signoff run signoff/callander_bpu.toml --release
   PASS  faults       11 of 11 items passed, 345 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS callander_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/callander_bpu_eco.toml --release
   PASS  frozen       8 of 8 items passed, 460 s
   PASS  faults       4 of 4 items passed, 88 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS callander_bpu_eco: 31 passed; not applicable: antenna, rebuilt, levels

Nothing stands in ``signoff/pending``. The project's floorplan and scan rules, scan shift (9 chains, 0
mismatches), four-state reset and SLVT checks (3.3%) passed on both final netlists.

Hand-off
--------

``build/handoff/base`` and ``build/handoff/eco`` each hold the routed database, DEF, GDS, LEF abstract,
routed netlist, SPEF, Liberty models at SS, TT and FF (each written in a session of its own), the
constraints of the functional and scan-shift modes, and the clock arrival of the register that the port
budgets count from at each corner. The ECO folder also holds the comparison with the base. Each folder's
manifest lists the files with their sizes and SHA-256 sums and the commit that built them. The manifests
below are those that ``make signoff`` wrote. The ``make handoff`` that followed the release runs found
every file equal and wrote them again with the note that the working tree had changes, the only one being
``runs/signoff.csv``, which the record had just written.

::

   revision base
   built from commit 3c5b9826a50aa2d00b4b6ceb94d523e468d6a368, with a clean working tree

   file  bytes  sha256
   callander_bpu.def  63499975  3a8128ac9630feedbecda58decd48ea36b21bf41f3156fd087ae34ac3e95fc3c
   callander_bpu.gds  70191634  2a1b04640764290b9ba80adc8d32cb9b74e5c3fb0ab9f811ac53e0cc72f2d4bc
   callander_bpu.lef  50291  b4e36d3064d4c24a9fa8f5bed67f934ef6e95a7bc2c6c3d7f4b28f5b445c3e7d
   callander_bpu.odb  128303573  86493b45b30745a4dfb8ae3c7a5583b428ead7e2dc375026d13fc3ecf1419377
   callander_bpu.spef  53013072  c4878cc9e618e5f6b9646cc20b1747502e87f1ca2d7744beb2438ddbe7f69952
   callander_bpu.v  4404410  2df3c845c15e1b56f1c81b1dbdb2e25bf82094f2efcdba3cb6daff8f9f817be1
   callander_bpu_ff.lib  812122  98927677e282f1c56fd38af07cb1d4d7acde1baf0ac8183ecfd08a60b5123f7a
   callander_bpu_ff_reference.txt  203  f62ce79ccf449e920537fb9144de33fe708f979d604610a26482ce6703085817
   callander_bpu_func.sdc  139050  9ae97e5f90154cf681b848878369cbaea8663a1b915a9b4f1d4a6907ef44a80f
   callander_bpu_shift.sdc  139051  da48c1409aa577549632db9f5638ec53c850f86581369cbf63d3fc7761e9cf9d
   callander_bpu_ss.lib  820199  1f68914e06f2e28998758430b5783d841d3f975c29e9ec9cbf5ae54efac05d1c
   callander_bpu_ss_reference.txt  205  7d3da7e73b9570aa291b742f5d2f893d0746c0a226d756b2221e3f8ea264e6b8
   callander_bpu_tt.lib  818719  3c15ec87c83e7d67cd4cded43fb3a3848781dde2a9148963235906731fe47fbc
   callander_bpu_tt_reference.txt  203  377b59c6324a6891b38b816dd76b751be8ef79f9d84a1da76656cff8b0f4e3f1

::

   revision eco
   built from commit 3c5b9826a50aa2d00b4b6ceb94d523e468d6a368, with a clean working tree

   file  bytes  sha256
   callander_bpu.def  63519709  08ed654f78614fd7cb7341373f6ace53ada1d90c4220c48320cfe098cc8e7a7e
   callander_bpu.gds  70215970  3b82d3d4f4383eb9afc836bc512589f5732c6b2bcecca82010b7687fb2ddde04
   callander_bpu.lef  50896  4391b5d955f60789341d26d892fb15189a778493e32d2fba2fd976ac0ea196d4
   callander_bpu.odb  128321157  a4fda01b23d6ffb702bc2b44cf98502a2be50e42fe63f06d97e33599511eb4d8
   callander_bpu.spef  53110444  d125c470b9c62279fa03d20ca97cb103d8b6384930ce01e3358ce7ba410d3e28
   callander_bpu.v  4404410  2df3c845c15e1b56f1c81b1dbdb2e25bf82094f2efcdba3cb6daff8f9f817be1
   callander_bpu_ff.lib  801987  b5829eb7814867f59dfef1636a0cae9b04d93e379da159661c118adcd8e314d4
   callander_bpu_ff_reference.txt  203  f62ce79ccf449e920537fb9144de33fe708f979d604610a26482ce6703085817
   callander_bpu_func.sdc  139050  b160e65ff926dcfe38fbc6387d8ee5e00845256e7c54b658cdb7be8becc6a2e2
   callander_bpu_shift.sdc  139051  af5bd85d04cba4d37547f02e4af6605e014f2176cd313f26ac134b17a82e60f6
   callander_bpu_ss.lib  810910  5c438188c8ace0d38543b89a4de020fadce98827890762a68b275165b77990a7
   callander_bpu_ss_reference.txt  205  7d3da7e73b9570aa291b742f5d2f893d0746c0a226d756b2221e3f8ea264e6b8
   callander_bpu_tt.lib  810951  ad0789f960eff51d2ae72d6f2605bb74184ecac780d7795561d8d3ae91aecef8
   callander_bpu_tt_reference.txt  203  377b59c6324a6891b38b816dd76b751be8ef79f9d84a1da76656cff8b0f4e3f1
   comparison.txt  8705  34cfc5a206307d444e3e111da197c707150ddc7e0361fb60b61b37f0bc07598d

Read-back of the views
----------------------

``make check-views`` times each revision from its LEF and Liberty model alone, in a wrapper that holds it
as one cell with the block's clocks, drivers, loads and derates, and compares every port's setup and hold
slack and clock-to-output and each clock's insertion delay with flat timing of the routed layout at the
same corner, one corner and side a session. The tolerance is 2 ps. Worst of each interface, in ps, model
against flat:

::

   base ss: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1         26.9/26.8       54.2/54.2               -/-               -/-     0.1
     fetch out        67         88.2/88.7     123.3/123.5       612.1/611.5       387.7/387.9     0.7
     redirect in      59       425.0/425.1       72.3/72.2               -/-               -/-     0.1
     reset             2       637.4/393.1             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5294.6/5294.5       37.3/37.5               -/-               -/-     0.2
     ring out         17     5757.5/5758.1     140.8/140.5       329.3/328.6       253.8/253.5     0.7
     test in          10       439.3/439.3       38.9/39.0               -/-               -/-     0.2
     test out          9       409.4/409.5     140.3/140.4       600.9/600.8       271.0/270.7     0.5
     update in       125       483.3/483.4       47.2/47.1               -/-               -/-     0.1
     insertion delay of clk: model 232.8 to 294.9 ps, flat 233.8 to 294.8 ps, 1.1 ps apart
     insertion delay of ring_clk: model 110.2 to 120.6 ps, flat 109.8 to 120.2 ps, 0.4 ps apart
   base ff: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1       168.4/168.4       15.7/15.7               -/-               -/-     0.0  estimate
     fetch out        67       240.7/241.0       59.6/59.7       329.9/329.6       213.8/213.8     0.5
     redirect in      59       542.8/542.8       23.9/23.9               -/-               -/-     0.1
     reset             2       689.6/551.4             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5641.3/5641.1       11.1/11.4               -/-               -/-     0.4
     ring out         17     5869.7/5870.2       62.7/62.4       155.9/155.4       124.9/124.6     0.5
     test in          10       581.8/581.8       10.4/10.7               -/-               -/-     0.3
     test out          9       580.4/580.6       60.2/60.4       300.3/300.0       130.7/130.4     0.5
     update in       125       598.0/598.0       20.1/20.1               -/-               -/-     0.2
     insertion delay of clk: model 135.7 to 170.6 ps, flat 135.6 to 170.5 ps, 0.1 ps apart
     insertion delay of ring_clk: model 56.6 to 62.2 ps, flat 56.2 to 61.9 ps, 0.4 ps apart
   eco ss: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1         26.9/26.8       54.2/54.2               -/-               -/-     0.1
     fetch out        67         88.2/88.7     123.3/123.5       612.1/611.5       387.7/387.9     0.7
     redirect in      59       300.0/300.0       72.3/72.2               -/-               -/-     0.1
     reset             2       637.4/393.1             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5294.6/5294.5       37.3/37.5               -/-               -/-     0.2
     ring out         17     5757.5/5758.1     140.8/140.5       329.3/328.6       253.8/253.5     0.7
     test in          10       439.3/439.3       38.9/39.0               -/-               -/-     0.2
     test out          9       409.4/409.5     140.3/140.4       600.9/600.8       271.0/270.7     0.5
     update in       125       349.0/349.0       49.6/49.5               -/-               -/-     0.1
     insertion delay of clk: model 232.8 to 294.9 ps, flat 233.8 to 294.8 ps, 1.1 ps apart
     insertion delay of ring_clk: model 110.2 to 120.6 ps, flat 109.8 to 120.2 ps, 0.4 ps apart
   eco ff: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1       168.4/168.4       15.7/15.7               -/-               -/-     0.0  estimate
     fetch out        67       240.7/241.0       59.6/59.7       329.9/329.6       213.8/213.8     0.5
     redirect in      59       417.8/417.8       23.9/23.9               -/-               -/-     0.1
     reset             2       689.6/551.4             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5641.3/5641.1       11.1/11.4               -/-               -/-     0.4
     ring out         17     5869.7/5870.2       62.7/62.4       155.9/155.4       124.9/124.6     0.5
     test in          10       581.8/581.8       10.4/10.7               -/-               -/-     0.3
     test out          9       580.4/580.6       60.2/60.4       300.3/300.0       130.7/130.4     0.5
     update in       125       466.0/466.0       21.6/21.6               -/-               -/-     0.1
     insertion delay of clk: model 135.7 to 170.6 ps, flat 135.6 to 170.5 ps, 0.1 ps apart
     insertion delay of ring_clk: model 56.6 to 62.2 ps, flat 56.2 to 61.9 ps, 0.4 ps apart
   tolerance 2 ps; estimate: a worst path through a register file, whose views are typical only
   VIEWS PASS

The largest difference of any port is 0.7 ps and of an insertion delay 1.1 ps. A worst path that starts
or ends at a register file is marked as an estimate, since those views are typical only. The two reset
inputs are timed in the block by a ``set_max_delay`` that ignores clock latency, which a model counted
from its clock pin cannot carry, so their setup is listed and not compared (model 637.4 ps, flat 393.1 ps
at SS). The integration notes give the top the reset's own bound. The TT models are written but not read
back.

While the check was written, the models of the ring's data inputs asked up to 19 ps more hold than flat
timing, because the place-and-route tool timed two inputs of one gate on the same net as switching
together, and the sign-off timer times them one by one. The views are now written with the inputs timed
one by one (``tools/view_hooks.tcl``). ``make check-abstracts`` found every pin of each routed DEF on the
same layer and at the same place in its abstract, and the ECO's abstract differing from the base's in the
125 update pins alone.

Verification
------------

The testbench of this release adds three things. A directed sequence in the run ``training`` retires
65,600 blocks with updates disabled, reads every counter over the ring while the core is quiet and
compares each exactly with the model, and checks that counter 4 has passed 65,536. The runs ``ring``,
``core_reset`` and ``ring_reset`` now send exception redirects on the oldest unretired block and
interrupts (every block retired, then an exception redirect naming the id after the last one), and check
that both met queued updates (62, 75 and 88 exception redirects, and 92, 76 and 129 interrupts, in the
three runs). After each exception redirect that is taken, the testbench compares the history position
and the return-stack position with block x's checkpoint, so that an appended exit fails directly. The
planted fault ``exception_appends`` makes the model and the RTL both append, so that they agree at the
ports, and only that check refuses it.

In the release run the bench passed its 16 items and 12 runs in 16.1 s of simulation. Coverage reached
566 of 566 lines and 291 of 292 branches, and the mutant check caught 28 of 30 in its general draw
(27 before) and 20 of 20 in control logic. The faults check passed 11 of 11 on the base and 4 of 4 on the
ECO revision.

Mutant 2 (``rtl/bpu_ring_core.sv`` line 93, bit 144 of the counter snapshot held at 0) is killed by the
run ``training``. A copy with the mutant read 66 where the model gave 65,602.

Mutant 6 (``rtl/bpu_dir_tagged.sv`` line 39, bit 6 of the zero that the flush sweep writes, tag bit 1 of
table 2) is equivalent at the ports. Only the sweep selects that constant, and it writes every entry with
all masks, so a swept entry has its valid bit clear. The valid and tag bits are written only together,
by the sweep or by an allocation that overwrites all of them, training writes touch only the counter and
useful bits, and no allocation happens during a sweep. While valid is clear the entry never hits, and the
direction unit uses a table's counter and useful bits only on a hit. So the bit never reaches a port
before an allocation replaces it. The mutant check cannot show this, because the difference reaches the
register file's write data pins, where its proof stops.

Mutant 23 (``rtl/bpu_ras.sv`` line 180, the return-stack pointer reset to 2) is equivalent at the ports.
The same statement serves the reset and a start, so both leave the pointer at 2 with every entry zero,
and the mutant's state is the design's rotated by two positions. Every pointer change is one up or one
down modulo 48 or a load of a checkpointed pointer, and every read and write goes by the pointer or by
id, so the top, placeholder and wait outputs are equal in every cycle. The pointer itself leaves only into
checkpoint bits 98:93 and comes back only on a restore, from a checkpoint written after the last reset or
start, which holds a rotated pointer as well. The proof stops at the checkpoint register files.

The uncovered branch at ``rtl/bpu_update.sv`` line 434 (``owed_total > 4``) is never reached. Let R(c)
be a redirect holding the checkpoint read port in cycle c. A full-queue drop needs R(c), and an untrained
retirement needs ``issue`` in cycle c-1, so not R(c-1). The events of a cycle are therefore at most
R(c) + 1 - R(c-1), and since the count owed next is at most the total less one, ``owed_q`` - R(c-1)
never rises above 0 from reset. So ``owed_q`` is at most 1 and ``owed_total`` at most 3, and the
saturating branch is dead logic. It is left in the RTL, and the coverage check counts it as missed.

Weaknesses found and left open:

- The direct no-append check reads the model's restored state. An RTL that appends alone is caught
  through the model's checks at the ports.
- In the runs that compare the tables exactly with the model, exception redirects never meet queued
  updates, because those runs keep redirects away from training. A history-append fault is seen there
  only through predictions, and the directed exception cases alone did not catch it.
- The workload run's accuracy floor of 0.90 is marginal: seed 31 gives 0.8991 on this testbench and on
  the one before it. Seed 1, which the bench runs, gives more.
- The testbench assumed that a ring flush's sweep starts within 16 core cycles of the response, and the
  new stimulus showed 20 in the run ``ring``. The interface now states the bound that the testbench
  checks, eight ``ring_clk`` cycles after the request's data high flit.

Not run or not judged
---------------------

As in signoff-06 and eco-03: antenna rules (the kit has none), the DRC deck beyond the windows that the
command draws, with the markers of the classes that stock blocks break too, and LVS inside the register
files, which are black boxes on their LEF pins since ASAP7 has no device-level deck.
