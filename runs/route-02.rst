route-02: routed clean, and the final database
===============================================

With the V4 blockages of route-01, detailed routing reached the register-file pins, and 24 violations
were left: metal spacing on M1, M2 and M3 along eight vertical lines, each the shared edge of two register
files that stand back to back. The floorplan had placed each second macro of a pair at the next site, and
since the macros are 8.36 um wide, not a whole number of 54 nm sites, the pairs stood 10 nm apart. Their
M1 to M3 obstructions cover the whole macro, and 10 nm is under the 18 nm spacing of those layers. The
floorplan now adds the 18 nm before it snaps the second macro of a pair to a site, which puts the pairs
64 nm apart and moves six target buffer ways, the three checkpoint macros and five direction macros by
one or two sites. The floorplan and scan check passes as before. The next run routed with no violation.

The figures below are those of the last run of the stage, after the changes that followed signoff-01
(port buffers, and slew repaired again after hold). The stage ran in 53 s, detailed routing at 8 threads
in 26 s.

Global route
------------

The first routes overflowed 9,641 tracks on 5,775 gcell edges, and the rounds brought this down to 8 edges
on M6, each one track over the adjusted capacity with free tracks left. Usage is 22.4% over M2 to M7
(M4 30.9%, M6 33.8%), and the tightest spot, at (67.3, 82.1) um in the select region at the foot of the
north row, reaches 105% of what detailed routing can fill, over 0.1% of the die.

====================================  ==========  ==========  ===========  ==========
Timing on global routes               Setup WNS   Setup TNS   Hold SS      Hold FF
====================================  ==========  ==========  ===========  ==========
before repair                         +6.8        0           -5.5         -6.8
after repair (setup, slew and hold)   +15.5       0           +32.5        +10.2
====================================  ==========  ==========  ===========  ==========

Repair on the global routes added 297 buffers, resized 2,349 cells and added 1,443 hold buffers, and the
moved cells were routed again. The design area rose to 10,815 um2 (55%).

Detailed route
--------------

The router went from 4,040 violations in its first round to none in its seventh, and ended with none.

=====  ===========  =====  ===========
Layer  Wire (um)    Layer  Wire (um)
=====  ===========  =====  ===========
M2     44,598       M5     53,163
M3     76,146       M6     63,333
M4     68,781       M7     22,162
=====  ===========  =====  ===========

The signal wire is 328,186 um with 404,429 vias, none on M1 or above M7. 230,714 fillers close the rows
beside 4,314 taps and 33,738 standard cells.

.. image:: route-02.png
   :alt: routed design, with the target buffer along the north edge, the second row split around the
         centre, the side lookup and checkpoint in the south-west corner, and the signal wires on M2 to M7

Final database
--------------

The final stage (``make final``) checks the routed database again (no router violation, placement legal,
both supply nets connected), writes the database, DEF, netlist, constraints in the functional mode and the
abstract, extracts with the platform's rules and times both corners on the extracted wires:

=============  ==========  ==========
Corner         Setup WNS   Hold WNS
=============  ==========  ==========
SS             +22.0       +35.2
FF             +183.3      +10.2
=============  ==========  ==========

No pin breaks a slew, capacitance or fanout limit. The GDS is merged from the DEF and the kit's cell
layouts, and the register files stay empty cells, as they have no layout. The stage took 11 s, the GDS
about 10 s, and each of the three timing models 8 s.

Not checked
-----------

The flow's own timing uses one set of extraction rules for both corners, like sign-off, and the register
files' typical view with its derate at both. Sign-off's figures are in signoff-01 and signoff-02.
