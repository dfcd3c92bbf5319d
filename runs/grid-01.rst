grid-01: the block's share of the static drop
=============================================

From release 1.1 the block takes at most 1.5% of the 0.7 V supply (10.5 mV) on each rail, measured as
before: static, at the workload's power with the stated register-file powers added, and with ideal supplies
at the block's M8 supply pins. Release 1.0 dropped 2.87% (20.1 mV) on VDD and 2.44% (17.1 mV) on VSS. This
record finds where the drop arose, gives the change to the grid and measures its cost. The figures before
are those of the sign-off run of release 1.0 (commit 3c5b982, run record release-1.0). The figures after
come from a trial of the new grid, commit 0f3f069 built at 4 threads, with the sign-off command run on its
layout checks, power and drop. The release run (run record release-1.1) rebuilds the same layout from a
clean checkout.

``make drop-report`` (``flow/drop_report.py``) reads the sign-off command's drop analysis, the voltage at
every cell and register-file pin and the current in every wire and via of both nets, with the final DEF.
It gives the worst places, the supply pin shapes, and for each register file its drop, the current into its
pins and the vias that carry it, and it draws the map below (VDD above VSS, 4 pixels an um, blue to red up
to 10.5 mV, magenta above).

Where the drop arose
--------------------

.. image:: grid-01-before.png
   :width: 500

========================================  ==============================  ==============================
Release 1.0                               VDD                             VSS
========================================  ==============================  ==============================
worst pin                                 20.07 mV, checkpoint macro 0    17.07 mV, checkpoint macro 1
worst standard-cell pin                   13.36 mV, north-east top row    9.89 mV, north-east top row
standard-cell median, 99th percentile     1.63, 10.78 mV                  1.50, 7.92 mV
supply pin shapes                         5 on M8, 21.6 um apart,         6 on M8, 21.6 um apart,
                                          centres 10.2 to 96.6 um         centres 6.2 to 114.2 um
========================================  ==============================  ==============================

Two causes show in the analysis. To see which layers carry the drop, the sign-off command's own analysis
of the release 1.0 database was run again in OpenROAD with its IR heat map written out for each layer (10
um bins, worst node of each bin, VDD). That rerun was a diagnosis only and is not a project script.

=====================================  ======  ======  ======  ======  ======
VDD drop in the bin (mV)               M7      M6      M5      M4      M1
=====================================  ======  ======  ======  ======  ======
checkpoint macro 0 (x 30, y 10)        4.4     13.3    19.3    20.1    6.2
target buffer, group 0 way 1 (top)     11.4    13.4    14.1    14.1    13.2
north-east top row (x 140, y 110)      11.5    13.1    13.8    14.0    13.4
centre (x 80, y 60)                    4.8     5.6     6.9     7.2     3.9
=====================================  ======  ======  ======  ======  ======

- The supply pins stood 21.6 um apart, and the last VDD pin ended 18.5 um below the core's north edge. The
  M7 straps, 0.544 um wide at 10.8 um, carried each row's current to the nearest pin, and along the north
  row they alone dropped 11 to 12 mV before the current reached M6.
- Each checkpoint register file draws 7.5 mA on each rail (4.5 mW of its Liberty power on the workload
  and the stated 0.8 mW) on a footprint 6.08 um wide. Under the core grid that current crossed six M5 to
  M6 vias of two cuts each (1.25 to 1.6 mA a via), and checkpoint macro 0 has no M7 strap above it, so
  its current also ran sideways on M6 to the M7 straps 3 to 8 um away. A target buffer macro draws 9.2 mA
  through 18 such vias.

Change
------

Both changes are in ``flow/power_grid.tcl``.

- The M8 straps, which are the block's supply pins and take no signal track, now stand every 5.4 um (1.6
  um wide, 1.1 um apart), 21 on VDD and 22 on VSS, from the south edge row to the north edge row. Every M7
  strap meets a pin every 5.4 um.
- The three checkpoint register files have a grid of their own: M5 straps at 2.16 um as before, M6 straps
  at 2.16 um, and M7 straps at 3.2 um down from the supply pins. Each one's current now crosses 16 M5 to
  M6 vias, and M7 stands over all three.

The steps were judged on the release 1.0 database, with the grid rebuilt in place and the sign-off
command's analysis run again on it (VDD):

==========================================================  ==========  ==========
Grid on the release 1.0 database                            VDD (mV)    VSS (mV)
==========================================================  ==========  ==========
release 1.0                                                 20.1        17.1
M8 every 5.4 um                                             16.7        11.9
and the checkpoint grid (M6 at 2.16 um, M7 at 3.2 um)       8.5         7.7
and the checkpoint grid with M6 at 3.24 um                  8.6         7.7
==========================================================  ==========  ==========

With M8 alone the checkpoint macros still dropped 13.2 to 16.7 mV, so their own grid is needed. With M6
at 3.24 um the worst checkpoint macro dropped 8.6 mV against 6.9 mV, and the denser M6 was kept for the
margin.

After
-----

.. image:: grid-01-after.png
   :width: 500

========================================  ==============================  ==============================
Trial of commit 0f3f069                   VDD                             VSS
========================================  ==============================  ==============================
worst pin                                 7.26 mV (1.04%), target buffer  7.68 mV (1.10%), direction
                                          group 0 way 1                   table 3 high
worst standard-cell pin                   5.56 mV                         5.55 mV
standard-cell median, 99th percentile     0.30, 2.11 mV                   0.22, 1.78 mV
checkpoint macros                         5.98 to 6.91 mV                 4.58 to 5.10 mV
supply pin shapes                         21 on M8, 5.4 um apart          22 on M8, 5.4 um apart
========================================  ==============================  ==============================

Cost
----

The M8 straps cost no routing. The checkpoint grid takes M6 and M7 over those three macros, and the
placer, which reads the grid's blockages in its routability pass, moved 17,826 cells by a site or a row,
so the whole layout below is a new one. Global routing, the final congestion after repair:

=============================================  ==============  ==============
Global route                                   release 1.0     trial
=============================================  ==============  ==============
M6 capacity, use                               328,057, 34.5%  328,631, 34.4%
M7 capacity, use                               337,773, 16.1%  335,770, 16.2%
gcell edges over capacity, first and repaired  5, 1            3, 3
tightest area (select region, north centre)    106%            106%
=============================================  ==============  ==============

In release 1.0 the first route's over-full gcells sat by the side lookup and checkpoint macros and by the
target buffer's east group. In the trial none lies by those macros. The first route's three are in the
select region, and after repair one is there and two by the east target buffer group, each one track
over.

Sign-off figures of the base revision (slack in ps, at SS unless named):

=====================================  ===================  ===================
Figure                                 release 1.0          trial
=====================================  ===================  ===================
setup WNS                              +30.3                +30.1
hold WNS at SS, TT, FF                 +28.5, +16.5, +10.7  +26.0, +20.5, +10.3
mean clock arrival                     276.2                269.2
port-register skew                     9.1                  24.6
clock buffers and gates                601                  494
hold buffers                           1,465                1,693
power                                  143.1 mW             143.2 mW
signal wire                            331,098 um           333,115 um
=====================================  ===================  ===================

No uncertainty, derate or repair margin changed. The clock tree builder made a smaller tree on the new
placement (409 buffers and 73 gates on ``clk``), and the hold buffers grew by 228, mostly at the
register-file write inputs (685 against 555) and the input registers (635 against 501), as
``make hold-report`` gives them. The port-register skew rose because ``update.id_q[0]`` is clocked 24.6 ps
before the mean, within the sign-off command's bound of 62.5 ps.

The DRC deck's markers rose from 30,480 to 47,928, of which V7.M8.AUX.2 went from 5,509 to 21,288. The rule
asks each V7 cut to be exactly as wide as the M8 wire across it, which no via array under a wide strap
meets. It belongs to the classes that stock blocks break, which the sign-off command does not judge for
ASAP7, and it grew with the fourfold count of M7 to M8 via arrays.

Not checked here: the drop at other activity than the workload's, and dynamic drop.
