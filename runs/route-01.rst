route-01: first detailed route, stopped by access to the register-file pins
===========================================================================

The routing stage (``make route``, ``flow/route.tcl``) routes the clocked design globally, repairs setup,
hold and slew on the global routes, routes in detail, fills the rows and connects the supplies. The first
run routed globally without trouble and failed in detailed routing, because the router could not reach
the pins of nine register files. Detailed routing ran at 8 threads, since the machine's load was low.

Signal layers
-------------

The specification allows signals on M1 to M7, and the platform's lowest routing layer is M2. A trial global
route of the clocked design on both ranges, each with a capacity adjustment of 0.25, decided for M2 to M7:

=============  ========  ===================  =====================  ===========  ===========  ===========
Signal layers  M1 used   Usage (all layers)   Edges over capacity    Setup (ps)   Hold SS      Hold FF
=============  ========  ===================  =====================  ===========  ===========  ===========
M1 to M7       6.4%      21.3%                6 (all with room)      +15.1        -10.6        -20.7
M2 to M7       \-        22.3%                10 (all with room)     +21.2        -3.8         -17.2
=============  ========  ===================  =====================  ===========  ===========  ===========

M1 takes little and holds the cells' pins, and the range without it gave 6 ps more setup slack with the
same overflow. The edges over capacity all lie on M6 and keep free tracks, so the adjustment stays at the
platform's 0.25 on every layer. Timing in this table is at global route before its repair.

Detailed route
--------------

The router stopped after nine rounds with 2,544 violations, the count swinging between 1,400 and 2,100
from the third round on:

=====================  =====  ====  ======
Violation              M4     M5    V4, V5
=====================  =====  ====  ======
metal spacing          1,101  11    \-
line-end spacing       488    27    \-
line-end keep-out      304    86    \-
corner spacing         237    2     \-
short                  100    26    \-
cut spacing            \-     \-    117
=====================  =====  ====  ======

Of these, 2,176 stood in narrow columns at x = 25.3, 38.2, 127.8, 144.4, 151.7, 157.5 and 168.4 um,
each the pin edge of a register file. A register file's pins are 24 nm squares on M4 at its edge, and its
own M4 obstruction starts 76 nm inside. Where an M5 track crosses the 24 nm pin column, the router reached
the pins with V4 vias, whose M4 ends fall within the line-end spacing of the obstruction. The register files
whose pin column lies between two M5 tracks, such as the high half of table 1 at x = 47.25 um (3 markers),
were reached on M4 from the channel and routed clean.

The routing stage now puts a V4 blockage over the pin column of every register file before detailed
routing, which leaves the router the M4 access that the clean ones had. The next run (route-02) routed
the pin edges clean.

A placement of the register files on the M5 track grid would serve as well, and would move up to six
register files by up to four sites each.
