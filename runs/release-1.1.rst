release-1.1: both revisions on the rebuilt power grid, released from a clean checkout
=====================================================================================

Release 1.1 was made from a clean clone of commit c01c52b. In that clone ``make signoff RECORD=1`` built
every stage of both revisions to GDS, their timing views and hand-off folders, ran the sign-off command on
each revision with ``--record``, the project's own checks on both final netlists and the read-back of the
views and abstracts. Then ``signoff run signoff/callander_bpu.toml --release`` and ``signoff run
signoff/callander_bpu_eco.toml --release`` ran side by side, each into its own output folder
(``build/release_base``, ``build/release_eco``), and ``make handoff`` confirmed the hand-off folders.
Everything ran at 4 threads. The commits after c01c52b change only documents and run records.

The layout is the one that the trial of run record grid-01 built from the same flow inputs, and every
figure that both runs give agrees. Release 1.0's figures below come from run records signoff-06,
eco-03 and release-1.0, and those that they do not give (setup at TT and FF) from the sign-off command's
timing and clock checks run again on release 1.0's layout, rebuilt from a clone of its commit 3c5b982
at 4 threads; that rebuilt base DEF has the SHA-256 sum of release 1.0's manifest.

.. image:: release-1.1.png
   :alt: routed base revision of release 1.1, with the target buffer along the north edge, the second row
         split around the centre, the side lookup and checkpoint in the south-west corner, and the signal
         wires on M2 to M7

Verdicts
--------

``make signoff RECORD=1`` took 54 minutes and both ``--release`` runs, side by side, 34 minutes.

::

   SIGNOFF PASS callander_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS callander_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   VIEWS PASS
   ABSTRACTS PASS

   signoff run signoff/callander_bpu.toml --release
   PASS  ir           2 of 2 items passed, 1660 s
   PASS  faults       11 of 11 items passed, 348 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS callander_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/callander_bpu_eco.toml --release
   PASS  frozen       8 of 8 items passed, 428 s
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  faults       4 of 4 items passed, 108 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS callander_bpu_eco: 31 passed; not applicable: antenna, rebuilt, levels

The drop items of both release reports, which equal those of the runs before them:

::

   drop/VDD  1.037 % (at most 1.5), 7.26 mV at btb.g_group[0].group.g_way[1].macro.macro (21.19, 99.024)
   drop/VSS  1.0971 % (at most 1.5), 7.68 mV at dir.g_tagged[3].table_unit.high_macro.macro (170.662, 55.44)

Nothing stands in ``signoff/pending``. The project's floorplan and scan rules passed on both revisions
(52.04% at the floorplan, the ECO's update pins on the east edge in the base's order), the scan shift
simulation passed 9 chains with 0 mismatches, the four-state reset check passed on the RTL and the
netlist, and SLVT cells are 2.8% of the final netlist (2.1% of the synthesized one).

The base's sign-off figures as the command recorded them in ``runs/signoff.csv``:

::

   figures: bench_blocks_per_cycle=1 bench_redirect_cycles_max=3 bench_cycles=17114 synth_cells=26871
   die_area_um2=20886 core_area_um2=19630 cell_area_um2=5097.9 wire_length_um=3.3311e+05 power_mw=143.21
   period_ns=1.25 setup_slack_ns=0.030077 hold_slack_ns=0.0103 timed_endpoints=35848 exceptions=9
   excepted_endpoints=13676 max_delays_ns=6.25

The size check counts 26,860 cells, buffers and ties aside, against the locked limits' planned 54,000.
Timed endpoints and excepted endpoints rose against release 1.0 (29,558 and 1,096) because the shift mode
no longer holds ``scan_en`` by case analysis. Its paths to every scan flip-flop and clock gate are timed
there now, and those that it reaches as an input given against ``ring_clk`` on a flip-flop of ``clk``
fall under the crossing bound between the clocks.

The power grid
--------------

Run record grid-01 gives the cause of release 1.0's drop and the change to ``flow/power_grid.tcl``.
Before is release 1.0, after is this run. Slack is in ps.

=============================================  ================================  ================================
Base revision                                  release 1.0                       release 1.1
=============================================  ================================  ================================
static drop, VDD                               2.87% (20.07 mV), checkpoint      1.04% (7.26 mV), target buffer
                                               register file 0, south edge       group 0 way 1, north edge
static drop, VSS                               2.44% (17.07 mV), checkpoint      1.10% (7.68 mV), direction
                                               register file 1, south edge       table 3 high, east end of the
                                                                                 second row
standard-cell pins, median and worst, VDD      1.63, 13.36 mV                    0.30, 5.56 mV
supply pin shapes on M8                        VDD 5, VSS 6, 21.6 um apart       VDD 21, VSS 22, 5.4 um apart
gcell edges over capacity, first and repaired  5 and 1                           3 and 3
M7 capacity at global route                    337,773                           335,770
setup WNS, SS, TT, FF                          +30.3, +121.8, +169.2             +30.1, +124.8, +176.1
hold WNS, SS, TT, FF                           +28.5, +16.5, +10.7               +26.0, +20.5, +10.3
output setup WNS at SS (``pred_valid``)        +89.4                             +70.2
power on the workload, TT                      143.1 mW                          143.2 mW
=============================================  ================================  ================================

Each gcell edge over capacity is one track over, with free tracks beside it. ``make drop-report`` on
this run's analysis gives the figures of the trial in grid-01 to the hundredth of a mV, with its map. The checkpoint register files drop 5.98 to 6.91 mV on VDD and 4.58
to 5.10 mV on VSS, and the worst standard-cell pin on VSS is 5.55 mV.

The DRC deck's markers of the rule classes that stock blocks break rose from 30,480 to 47,928. Of the
rise, 15,779 are V7.M8.AUX.2 (5,509 to 21,288), which asks each V7 cut to be exactly as wide as the M8
wire across it, and which the fourfold count of M7 to M8 via arrays under the supply pins brought
(grid-01). The sign-off command does not judge these classes for ASAP7. By rule:

::

   21288 V7.M8.AUX.2     7404 V5.M6.AUX.2     5694 V4.M5.AUX.2     3964 V6.M7.AUX.2
    2535 V2.M3.AUX.2     2003 M4.S.5          1851 M1.S.2          1831 LIG.S.4-5
     572 M5.S.5           490 LIG.LISD.S.7     146 V0.S.1           110 GATE.S.1
      24 M4.S.3            16 M4.S.4

The abstracts: ``make check-abstracts`` now holds each revision's outline and signal pins to release
1.0's abstracts, which ``checks/release-1.0`` keeps with their generator. Both revisions passed: all 309
signal pins equal those of release 1.0, the supply pins have 21 shapes on VDD and 22 on VSS (5 and 6 in
release 1.0), the ECO's abstract differs from the base's in the 125 update pins alone, and every pin of
each routed DEF stands in its abstract.

Clock tree and hold buffers
---------------------------

The new grid moved the placement (grid-01), and the clock tree and hold repair followed it. No
uncertainty, derate or repair margin changed.

=============================================  ================================  ================================
Base revision                                  release 1.0                       release 1.1
=============================================  ================================  ================================
clock buffers and gates                        601                               494 (409 buffers and 73 gates on
                                                                                 ``clk``)
mean clock arrival at the port registers, SS   276.2                             269.2
port-register skew, SS                         9.1                               24.6 (``update.id_q[0]``)
clock-pin slew at TT                           26.3                              29.3
hold buffers                                   1,465                             1,693
  at register-file write inputs                555                               685
  at input registers                           501                               635
standard cells, routed (fill and taps aside)   32,825                            32,874
standard-cell area, utilization routed         5,072.1 um2, 54.75%               5,097.9 um2, 54.88%
signal wire                                    331,098 um                        333,115 um
=============================================  ================================  ================================

The skew at the port registers is within the sign-off command's bound of 62.5 ps. ``update.id_q[0]`` is
clocked 24.6 ps before the mean at SS.

The ECO revision
----------------

.. image:: release-1.1-eco.png
   :alt: south-east corner of the ECO revision, with the update pins on the east edge, their first cells
         beside them and the wires back to the update registers

The ECO script ran on this run's routed base with the frozen check's exceptions that ``make eco-except``
wrote from the comparison on the same base (commit d355cf0). The comparison
(``build/eco/comparison.txt``):

::

   clock buffers and gates: 494 in the base, 494 after the ECO, 496 clock nets
   clock tree: unchanged
   standard cells in the base: 32874 (fill and taps aside)
   added 0, removed 0, resized 1, moved 109
   touched: 109 of 1315 allowed (0.33% against 4%)
   pins: 311 in the base, 125 added, removed or moved

The 109 moved cells are the first cells behind the 109 read update pins (90 input buffers and 19 hold
buffers), and one of them, ``input3874``, was resized from ``BUFx2`` to ``BUFx4`` by the repair of the
moved paths. No cell was added.

The frozen check found no change to the ports, the logic, the clock tree, the outline or the placement
beyond the listed exceptions, and every listed exception matched a change. The floorplan and scan rules,
held against the base, passed: the update pins on the east edge in the base's order, the other 186 pins
where the base has them, and the ECO reserve at 0.8% density against 44.2%. The ECO's sign-off gave the
same static drop as the base (1.04% and 1.10%), setup +30.7 ps at SS and the base's hold figures.
The port paths that ``eco/port_paths.tcl`` times on the extracted final database, against release 1.0's
(run record eco-03):

=========================================  ===================  ===================
ECO revision, slack in ps                  release 1.0          release 1.1
=========================================  ===================  ===================
update setup at SS (625 ps budget)         +349.0               +341.9
redirect setup at SS (685 ps budget)       +300.1               +273.3
update hold at FF                          +21.7                +21.8
redirect hold at FF                        +23.9                +28.7
=========================================  ===================  ===================

``scan_en`` in the shift mode
-----------------------------

The shift mode no longer holds ``scan_en`` by case analysis. It is timed as an input on the 500 ps
budget of the test ports, against ``clk`` and, for chain 8, against ``ring_clk``; the functional mode
still holds it at 0. The sign-off command's worst setup in the shift mode is ``scan_en`` to
``ring.counter_copy[203]$_SDFFE_PP0P_/SE``: +143.5 ps at SS, +323.0 ps at TT and +422.7 ps at FF. Its
worst hold in the shift mode is a scan path, not ``scan_en``.

``make scan-enable-report`` walks the net from the pin through the 367 buffers and inverters of its
tree to every endpoint and times each one in the shift mode, on the flow's own extraction of the routed
base, one corner a session:

::

   == classes (ps), SS
   class       endpoints ring_clk     setup      hold no_setup  no_hold  worst setup and hold endpoints
   scan_flop        6217      332     137.5      42.8        0        0  ras.g_entry[12].value_q[43]$_SDFF_PP0_/SE ring.core_side.counter[6].value[20]$_SDFF_PP0_/SE
   clock_gate         73        0     163.3     157.4        0        0  dir.g_tagged[1].table_unit.write_gate.gate_cell/SE ring.core_side.counter[4].gate.gate_cell/SE
   other               0        0         -         -        0        0  -
   == classes (ps), FF
   scan_flop        6217      332     422.3      20.8        0        0  ring.counter_copy[203]$_SDFFE_PP0P_/SE ring.core_side.counter[6].value[20]$_SDFF_PP0_/SE
   clock_gate         73        0     439.3      79.5        0        0  dir.g_tagged[1].table_unit.write_gate.gate_cell/SE ring.core_side.counter[4].gate.gate_cell/SE
   other               0        0         -         -        0        0  -

Every one of the 6,217 scan flip-flops and 73 clock gates has a setup and a hold path from ``scan_en``,
and no path from it ends elsewhere. The worst setup path at SS is timed under the crossing bound
between the clocks: ``scan_en``, given against ``ring_clk``, reaches a flip-flop on ``clk``, and the
crossing's ``set_max_delay`` of 1.25 ns applies. Against its own clock, the same endpoint has 8.9 ns
to spare at the 10 ns shift period.

::

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: ras.g_entry[12].value_q[43]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
                         500.0  629.5 v input external delay
        2    2.6   20.8    0.0  629.5 v scan_en (in)
        1    7.0   45.0   50.2  679.7 v rebuffer5346/Y (BUFx2_ASAP7_75t_R)
        2    9.9   36.4   23.3  703.0 ^ rebuffer1909/Y (INVx5_ASAP7_75t_SL)
       10   29.7   60.8   40.9  743.9 ^ rebuffer2072/Y (BUFx6f_ASAP7_75t_SL)
        5    5.5   36.7   47.0  790.8 v rebuffer2118/Y (INVx3_ASAP7_75t_R)
        4    9.7   46.3   32.8  823.6 ^ rebuffer2097/Y (INVx4_ASAP7_75t_R)
        5    7.5   44.3   56.3  879.9 ^ rebuffer5102/Y (BUFx3_ASAP7_75t_R)
       11   11.8   68.7   50.6  930.4 v rebuffer2106/Y (INVx2_ASAP7_75t_R)
       22   25.1   80.4   99.5 1029.9 v rebuffer2844/Y (BUFx4_ASAP7_75t_R)
                   81.7    5.9 1035.8 v ras.g_entry[12].value_q[43]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R)
                        1250.0 1250.0   max_delay
                         -76.7 1173.3   library setup time
                               137.5   slack (MET)

The worst hold path at SS runs from the pin through a hold buffer and two buffers to a ring counter's
scan select, +42.8 ps:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: ring.core_side.counter[6].value[20]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                           0.0  247.8 v input external delay
        2    2.3   19.4    6.9  254.7 v scan_en (in)
        1    1.0   16.0   39.4  294.0 v hold6023/Y (BUFx4_ASAP7_75t_R)
        4    2.8    9.7   16.7  310.7 v rebuffer1777/Y (BUFx6f_ASAP7_75t_SL)
       32   29.0   53.2   38.9  349.6 v rebuffer1823/Y (BUFx5_ASAP7_75t_SL)
                   53.9    3.1  352.7 v ring.core_side.counter[6].value[20]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R)
                               309.8   data required time (clock 293.2, uncertainty 8.0, hold 8.6)
                                42.8   slack (MET)

The report times from the flow's own extraction, and the sign-off command from its own, which is why
their worst setup at SS lies on different endpoints, 6 ps apart.

``pred_valid``'s output setup
-----------------------------

The output setup of ``pred_valid`` behind the registered redirect fell from +89.4 ps in release 1.0 to
+70.2 ps. Both layouts were timed in OpenROAD from their final databases with the sign-off command's SS
parasitics, libraries and functional constraints, set up as the command's own timing session is, and the
slacks came out as recorded (+89.44 and +70.25 ps). As in run record timing-01, the path was split into
its terms:

==========================================  ===================  ===================
Redirect path to ``pred_valid`` (ps)        release 1.0          release 1.1
==========================================  ===================  ===================
slack                                       +89.4                +70.2
launch clock at ``redirect.valid_q``        298.2                288.6
reference register's clock arrival          295.0                290.4
required (1250 + reference - 38 - 810)      697.0                692.4
clock to QN                                 84.5, SDFHx1_L       102.4, SDFHx1_R
``rebuffer2382``                            57.4, BUFx3_L        78.6, BUFx4_R
``_28484_`` (AND3)                          50.5, AND3x2_L       89.0, AND3x2_R
``rebuffer653``                             52.6, BUFx2_SL       not on the path
``output3990`` and the wire to the pin      64.2, BUFx2_L        63.6, BUFx3_R
==========================================  ===================  ===================

The clock terms gain 5.0 ps and the data path loses 24.2 ps. No path cell moved by more than 0.5 um,
so the grid did not lengthen the path. Two repairs changed it. The repair after the clock tree put
``output3990`` on the AND3's own output net, which takes ``rebuffer653`` (52.6 ps) off the path but
raises the AND3's load from 1.8 to 6.0 fF. The repair after global routing then set the register and the
three cells after it to the regular threshold voltage (they were L and SL before it), and with the
AND3's larger load the register, ``rebuffer2382`` and the AND3 take 77.5 ps more; in release 1.0 the
same pass left them at L. That pass resized 3,083 instances here (1,687 of them to
another threshold voltage), against 1,173 in release 1.0, and it started from a setup WNS of 3.7 ps at SS
against 24.6 ps. The next worst paths to ``pred_valid`` start at ``core_reset.second`` (+92.3 ps) and
``select.offer_q`` (+172.7 ps).

Not done: a what-if that puts the four cells back to their earlier masters, which would split the AND3's
38.4 ps between its threshold voltage and its load, did not run to the end; and why the repair after
global routing started from 3.7 ps of setup slack was not traced.

Read-back of the views
----------------------

``make check-views`` now reads the TT models back as well. It times each revision at SS, TT and FF from
its LEF abstract and timing model alone, in a wrapper that holds the block as one cell with the block's
clocks, drivers, loads and derates, and compares every port's setup and hold slack and clock-to-output
and each clock's insertion delay with flat timing of the routed layout at the same corner, one corner
and side a session. The tolerance is 2 ps. The largest difference of any port is 0.8 ps (the ring
outputs' setup at SS) and of an insertion delay 0.4 ps. The two reset inputs carry a bound that a model
counted from its clock pin cannot hold, so their setup is listed and not compared. Worst of each
interface, model against flat:

::

   base ss: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1         29.2/29.2       66.2/66.2               -/-               -/-     0.0  estimate
     fetch out        67         64.0/64.6     169.5/169.7       625.5/625.2       423.0/423.4     0.7
     redirect in      59       398.2/398.1       77.8/77.8               -/-               -/-     0.1
     reset             2       643.0/404.5             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5297.9/5297.8       38.5/38.7               -/-               -/-     0.3
     ring out         17     5755.3/5756.1     140.6/140.3       327.6/326.9       250.2/249.9     0.8
     test in          10       455.9/455.9       39.2/39.5               -/-               -/-     0.2
     test out          9       409.0/409.5     157.2/157.3       590.5/590.3       270.1/269.9     0.6
     update in       125       477.0/477.0       63.9/63.8               -/-               -/-     0.1
     insertion delay of clk: model 237.6 to 298.9 ps, flat 237.7 to 298.9 ps, 0.1 ps apart
     insertion delay of ring_clk: model 106.7 to 117.3 ps, flat 106.3 to 117.0 ps, 0.4 ps apart
   base tt: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1       123.6/123.5       37.9/38.0               -/-               -/-     0.1  estimate
     fetch out        67       176.4/176.7     115.3/115.5       434.8/434.4       303.1/303.3     0.6
     redirect in      59       488.0/488.0       47.5/47.6               -/-               -/-     0.1
     reset             2       678.3/503.7             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5521.5/5521.3       22.6/22.9               -/-               -/-     0.3
     ring out         17     5827.6/5828.1       91.1/90.8       217.6/217.2       169.4/169.1     0.5
     test in          10       539.1/539.1       21.1/21.4               -/-               -/-     0.3
     test out          9       517.6/517.9       99.7/99.7       403.5/403.2       181.4/181.1     0.5
     update in       125       556.9/556.9       33.4/33.4               -/-               -/-     0.1
     insertion delay of clk: model 176.3 to 220.5 ps, flat 176.2 to 220.2 ps, 0.3 ps apart
     insertion delay of ring_clk: model 73.9 to 81.2 ps, flat 73.5 to 80.9 ps, 0.4 ps apart
   base ff: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1       174.4/174.4       15.7/15.8               -/-               -/-     0.1  estimate
     fetch out        67       240.3/240.6       83.8/83.9       326.7/326.4       234.1/234.1     0.4
     redirect in      59       530.0/530.1       28.6/28.7               -/-               -/-     0.1
     reset             2       693.6/555.3             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5643.1/5642.8       11.7/12.0               -/-               -/-     0.3
     ring out         17     5868.3/5868.7       62.9/62.6       155.8/155.4       123.8/123.5     0.4
     test in          10       584.4/584.5       10.6/10.9               -/-               -/-     0.3
     test out          9       578.2/578.4       67.0/67.2       298.9/298.6       131.0/130.7     0.5
     update in       125       599.4/599.4       14.7/14.8               -/-               -/-     0.1
     insertion delay of clk: model 139.1 to 177.7 ps, flat 139.0 to 177.5 ps, 0.2 ps apart
     insertion delay of ring_clk: model 55.5 to 61.1 ps, flat 55.1 to 60.8 ps, 0.4 ps apart
   eco ss: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1         29.2/29.2       66.2/66.2               -/-               -/-     0.0  estimate
     fetch out        67         64.0/64.6     169.5/169.7       625.5/625.2       423.0/423.4     0.7
     redirect in      59       273.2/273.1       77.8/77.8               -/-               -/-     0.1
     reset             2       643.0/404.5             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5297.9/5297.8       38.5/38.7               -/-               -/-     0.3
     ring out         17     5755.3/5756.1     140.6/140.3       327.6/326.9       250.2/249.9     0.8
     test in          10       455.9/455.9       39.2/39.5               -/-               -/-     0.2
     test out          9       409.0/409.5     157.2/157.3       590.5/590.3       270.1/269.9     0.6
     update in       125       341.8/341.7       76.3/76.3               -/-               -/-     0.1
     insertion delay of clk: model 237.7 to 298.9 ps, flat 237.7 to 298.9 ps, 0.1 ps apart
     insertion delay of ring_clk: model 106.7 to 117.3 ps, flat 106.3 to 117.0 ps, 0.4 ps apart
   eco tt: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1       123.6/123.5       37.9/38.0               -/-               -/-     0.1  estimate
     fetch out        67       176.4/176.7     115.3/115.5       434.8/434.4       303.1/303.3     0.6
     redirect in      59       363.0/363.0       47.5/47.6               -/-               -/-     0.1
     reset             2       678.3/503.7             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5521.5/5521.3       22.6/22.9               -/-               -/-     0.3
     ring out         17     5827.6/5828.1       91.1/90.8       217.6/217.2       169.4/169.1     0.5
     test in          10       539.1/539.1       21.1/21.4               -/-               -/-     0.3
     test out          9       517.6/517.9       99.7/99.7       403.5/403.2       181.4/181.1     0.5
     update in       125       427.0/427.1       40.5/40.7               -/-               -/-     0.2
     insertion delay of clk: model 176.4 to 220.5 ps, flat 176.2 to 220.2 ps, 0.3 ps apart
     insertion delay of ring_clk: model 73.9 to 81.2 ps, flat 73.5 to 80.9 ps, 0.4 ps apart
   eco ff: slack and clock-to-output in ps, model / flat, worst of each interface
     interface     ports             setup            hold          late out         early out   apart
     fetch in          1       174.4/174.4       15.7/15.8               -/-               -/-     0.1  estimate
     fetch out        67       240.3/240.6       83.8/83.9       326.7/326.4       234.1/234.1     0.4
     redirect in      59       405.0/405.1       28.6/28.7               -/-               -/-     0.1
     reset             2       693.6/555.3             -/-               -/-               -/-     0.0  setup bound not compared
     ring in          17     5643.1/5642.8       11.7/12.0               -/-               -/-     0.3
     ring out         17     5868.3/5868.7       62.9/62.6       155.8/155.4       123.8/123.5     0.4
     test in          10       584.4/584.5       10.6/10.9               -/-               -/-     0.3
     test out          9       578.2/578.4       67.0/67.2       298.9/298.6       131.0/130.7     0.5
     update in       125       467.1/467.1       21.8/21.8               -/-               -/-     0.1
     insertion delay of clk: model 139.1 to 177.7 ps, flat 139.0 to 177.5 ps, 0.2 ps apart
     insertion delay of ring_clk: model 55.5 to 61.1 ps, flat 55.1 to 60.8 ps, 0.4 ps apart
   tolerance 2 ps; estimate: a worst path through a register file, whose views are typical only
   VIEWS PASS

Hand-off
--------

``build/handoff/base`` and ``build/handoff/eco`` each hold the routed database, DEF, GDS, LEF abstract,
routed netlist, SPEF, Liberty models at SS, TT and FF (each written in a session of its own), the
constraints of the functional and scan-shift modes, and the clock arrival of the register that the port
budgets count from at each corner. The ECO folder also holds the comparison with the base. Each
folder's manifest lists the files with their sizes and SHA-256 sums and the commit that built them.
The manifests below are those that ``make signoff`` wrote. The ``make handoff`` that followed the
release runs found every file equal and wrote the manifests again with the note that the working tree
had changes, the only one being ``runs/signoff.csv``, which the record had just written.

::

   revision base
   built from commit c01c52b4fab8a03a3780f8dcde2f32fac9b756ed, with a clean working tree

   file  bytes  sha256
   callander_bpu.def  64281830  2d00259670fecd4aec42d361d514be0f75898b3870be0eb11753e3f2f8f694f4
   callander_bpu.gds  71455550  b2e987fc5929b1224d3c120b51fc789a10459c7eff2c8420742dcbebe1fa3625
   callander_bpu.lef  51610  3d89eed84ffe02c14a2cdbd88585ee88fd62fcc5aedccfef2eaa030af325f8b3
   callander_bpu.odb  128735502  32ee5bd009734793376b9a86cb5b2897493462546c7d55e21ab49a366293e1f0
   callander_bpu.spef  52886046  ab7abbe7e119469d2739e8c6dba59aa786c210e066a8b59d757c5a8e4783f3fd
   callander_bpu.v  4399880  1582b5b7a313c585c62f3d610c975538992f409ed8c5dc07641110392ec92402
   callander_bpu_ff.lib  809004  28aca6a94c055108d204ad9ba05851269babbba8148c3519adb1a49e9969a4a0
   callander_bpu_ff_reference.txt  214  9110ef4e3946c203ac8c73706fa192019efb889b03a31ad2583b6e966e6605ed
   callander_bpu_func.sdc  144524  55d02d837236a948d23bd99186b3c79880375a80c369f62e357651a3dc841127
   callander_bpu_shift.sdc  144803  0239758627f27d094181434b20b0641e82f3950e02de07b143efbcfc4dcc6366
   callander_bpu_ss.lib  807383  c79b5d20b21f6f149c4f2b169e15ec5f31d54b8ad46f37cd587688de091194bb
   callander_bpu_ss_reference.txt  216  3b97081f50ef6efc9378d49b2f581d4df6d35830ddb8a350d8bae55fc1adb873
   callander_bpu_tt.lib  813262  11a82e39527c43ec8eb0479dbafcbc24248e9748cbb44554c53abce31b1da0d1
   callander_bpu_tt_reference.txt  214  915dfff57aa313f442f04f309d1cd4512e49fbf3af48c1d95ab50abbe8715303

::

   revision eco
   built from commit c01c52b4fab8a03a3780f8dcde2f32fac9b756ed, with a clean working tree

   file  bytes  sha256
   callander_bpu.def  64305531  bca70c369fa3bb8281686d1921fb5a9c52f49899731b0d8fd0e7d970bad2c57e
   callander_bpu.gds  71485486  2c84b58fd21a470ba17b38308a7bb7fbe376ba261fca2b012a3e7017bc637e93
   callander_bpu.lef  52215  855b6495f3f6c941a6d04dd055cb9dfc6dbe2bed8a69c1cd7272dbd30e247bfc
   callander_bpu.odb  128758822  21f79bf38f0b266dd75296c915ae83d225a18773f599bb27f6eaf50987d771d2
   callander_bpu.spef  52976503  110f77f47992927ebe5bc7ea6496f7a48f452acfbc4ee0b355a7237955f6a377
   callander_bpu.v  4399880  5493af1cfcd9a575686dd0ae7fdd3101b10684d22de643bc16d19b14e40b989b
   callander_bpu_ff.lib  799407  3e06533a5fc0bec266131069a386d48365db842f808a7e3d1e74ac06322acad1
   callander_bpu_ff_reference.txt  214  9110ef4e3946c203ac8c73706fa192019efb889b03a31ad2583b6e966e6605ed
   callander_bpu_func.sdc  144524  d7b654de449e1734f8e93e1e62419049f0b7492126d309fca8e724c578b310ce
   callander_bpu_shift.sdc  144803  e2a7819efd6cfee10be7fb260abaf8e9f15fba15fa9542fbccdc87b1a930d4ee
   callander_bpu_ss.lib  798651  f65d949ad92ae64f418b720e113a182e642cd6d4d60caf07d8d2258d68f1dd59
   callander_bpu_ss_reference.txt  216  3b97081f50ef6efc9378d49b2f581d4df6d35830ddb8a350d8bae55fc1adb873
   callander_bpu_tt.lib  803973  9270be4af16c666cc220b9d733a39ae20d8b5b6a606871c3247fda96cc78495c
   callander_bpu_tt_reference.txt  214  915dfff57aa313f442f04f309d1cd4512e49fbf3af48c1d95ab50abbe8715303
   comparison.txt  8749  03284781bb226b1cbd9456b98da088a1ec98fd07bdab0178c5695b5a2fd97b82

Verification
------------

The testbench and reference model are those of release 1.0, now held in the locked files. The bench
passed its 16 items and 12 runs, coverage reached 566 of 566 lines and 291 of 292 branches, and the
mutant check caught 28 of 30 in its general draw and 20 of 20 in control logic. The survivors are mutants
6 and 23, and the uncovered branch is ``rtl/bpu_update.sv`` line 434, each argued in run record
release-1.0 and not proved by a tool. The faults check passed 11 of 11 on the base and 4 of 4 on the ECO
revision. The project's own faults script (``tests/check_faults.sh``) now also moves a signal pin of
release 1.0's base abstract and sees ``make check-abstracts`` fail on it. Run on the release build after
the release runs, it caught all 11 of its planted faults.

Not run or not judged
---------------------

Antenna rules (the kit has none); the DRC deck beyond the 44 of the die's 216 windows that the command
draws, with the 47,928 markers of the classes that stock blocks break too; LVS inside the register files,
which are black boxes on their LEF pins, since ASAP7 has no device-level deck; dynamic drop, and static
drop at other activity than the workload's.
