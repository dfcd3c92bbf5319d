compact-outline: the outline of the compact derivative
======================================================

The compact derivative ``callander_bpu_compact`` takes the smallest 3:2 outline at which every rule of the
floorplan arrangement holds. The floorplan script starts from the stacked macro heights (311 rows) and adds
one placement row at a time, and it reports the rule that failed one row lower as the binding rule. This
record gives that search on the patched netlist (26,819 cells as synthesized, ``build/compact/synth``), the
floorplan check of the result, and the check's two own faults for the derivative.

The search lines below were printed by ``make compact-final`` for trial t3 (``build/compact_t3``, the targets
of commit 9a420e9). The first trial's ``make compact-place`` (targets of commit 4b50e3d) and the final build
in ``build/compact`` printed the same lines, since the placement density and the grid, which changed between
them, take no part in the search.

Search
------

::

   100% of the standard cells: core 159.678 x 105.030 um, select 66.8 um, centre 29.8 um, gaps 9.6 and 11.3 um, no ECO reserve, utilization 61.1%
   97% of the standard cells: core 159.678 x 105.030 um, select 66.8 um, centre 29.8 um, gaps 9.6 and 11.3 um, no ECO reserve, utilization 60.3%
   103% of the standard cells: core 159.678 x 105.030 um, select 66.8 um, centre 29.8 um, gaps 9.6 and 11.3 um, no ECO reserve, utilization 61.9%
   smallest outline at 389 rows; binding rule, at 388 rows (core 159.300 x 104.760 um): the second row leaves 9.1 um above the checkpoint, under 9.5
   standard cells 4099 um2, 6217 flip-flops, scan growth 453 um2, taps about 140 um2, macros 5550 um2
   core 159.678 x 105.030 um (389 rows of 2957 sites), die 163.998 x 109.350 um, expected utilization 61.1%
   gaps need 8.0 um under the north row (146 nets) and 9.5 um over the checkpoint (173 nets) at 18.23 tracks an um

The gap over the checkpoint binds. At 388 rows the second macro row leaves 9.1 um above the checkpoint,
and the 173 nets that cross that gap need 9.5 um. The second row stands only on placement rows at which its
pins meet their M4 tracks, every 2.16 um, so the gap grows in steps, and one row more gives 11.3 um. The
north gap is 9.6 um against the 8.0 um that its 146 nets need. The utilization ceiling of 65% does not bind,
since the cells fill 61.1% of the core at 389 rows. The same outline holds with 97% and 103% of the
standard-cell area, at 60.3% and 61.9%.

=================================================  ==========================================
Outline                                            Value
=================================================  ==========================================
core                                               159.678 x 105.030 um, 389 rows of 2,957 sites
die                                                163.998 x 109.350 um (1.4998:1), 17,933.2 um2
die area against the ECO revision (20,885.6 um2)   14.1% smaller
utilization expected by the search                 61.1%
utilization at the floorplan, floorplan check      60.94%
design area at the floorplan stage                 10,220 um2 (61%)
=================================================  ==========================================

The design area is that of the floorplan stage of the final build (``build/compact/floorplan/floorplan.log``),
with the scan flip-flops, taps and endcaps in place. That stage laid out the 389 rows and the die that the
search gave.

Channels
--------

Each channel holds the placed area of the fullest channel of its kind in release 1.1's base and twice that
channel's hold buffers at the write inputs (``flow/channels_compact.toml``), at 44% of its rows. The target
buffer's channels stay at the floor of 6.43 um. Trial t3 printed:

::

   channels sized from flow/channels_compact.toml: the fullest placed channel of each kind, its hold buffers 2 times, at 44% of the rows
   channel 2.2..8.6 x 73.4..107.0: 6.5 um2 placed and 16.8 hold buffers measured, 8.9 um2 with the margin, 6.43 um wide, 11% of its rows
   channel 25.4..31.8 x 73.4..107.0: 24.8 um2 placed and 42.3 hold buffers measured, 31.4 um2 with the margin, 6.43 um wide, 38% of its rows
   channel 132.2..138.6 x 73.4..107.0: 24.8 um2 placed and 42.3 hold buffers measured, 31.4 um2 with the margin, 6.43 um wide, 38% of its rows
   channel 155.4..161.8 x 73.4..107.0: 6.5 um2 placed and 16.8 hold buffers measured, 8.9 um2 with the margin, 6.43 um wide, 11% of its rows
   channel 10.5..17.5 x 2.2..30.2: 35.5 um2 placed and 7.0 hold buffers measured, 36.5 um2 with the margin, 6.97 um wide, 44% of its rows
   channel 32.0..41.3 x 2.2..19.0: 31.0 um2 placed and 57.0 hold buffers measured, 39.4 um2 with the margin, 9.34 um wide, 44% of its rows
   channel 34.2..41.9 x 30.2..63.8: 45.3 um2 placed and 57.0 hold buffers measured, 53.9 um2 with the margin, 7.67 um wide, 44% of its rows
   channel 58.7..66.4 x 30.2..63.8: 45.3 um2 placed and 57.0 hold buffers measured, 53.9 um2 with the margin, 7.67 um wide, 44% of its rows
   channel 121.3..129.0 x 30.2..63.8: 45.3 um2 placed and 57.0 hold buffers measured, 53.9 um2 with the margin, 7.67 um wide, 44% of its rows
   channel 145.8..153.5 x 30.2..63.8: 45.3 um2 placed and 57.0 hold buffers measured, 53.9 um2 with the margin, 7.67 um wide, 44% of its rows

What the channels held in each trial is given in run records compact-place-01 and compact-closure.

Floorplan check
---------------

``make -o build/compact/place/callander_bpu.odb compact-check-floorplan`` on the final build (equal to trial
t3) passed all 34 items. The outline items read:

::

   PASS  utilization at the floorplan: 60.94%, target 61 +- 1
   PASS  outline 3:2, long side north: 163.998 x 109.350 um
   PASS  die area within the outline goal: 17933.2 um2, at most 18000
   ...
   PASS  no ECO reserve, as the targets give
   ...
   all passed

Own faults
----------

The three faults of the derivative's floorplan check are planted by ``tests/check_faults.sh`` on copies in
its scratch folder, with the placed database kept as it is (``-o``).

``tests/cases/def_pin_swapped.py`` swaps ``redirect_valid`` and ``redirect_exception`` on the south edge of
the placed DEF. With ``CHECK_PLACED_DEF`` naming the copy, the check fails on that item alone (33 passed):

::

   FAIL  south pins in the order of checks/release-1.1/callander_bpu_eco.txt: 59 pins; redirect_valid in the table, redirect_exception here at position 6
   1 failed

``tests/cases/east_blockage.py`` adds a soft blockage 20 um wide along the east edge, the reserve that the
base keeps and these targets leave out:

::

   FAIL  no ECO reserve, as the targets give: 141.8..161.8 x 2.2..106.9
   1 failed

``tests/cases/die_grown.py`` grows the floorplan DEF's die by 1% on each side, to 165.638 x 110.444 um.
The outline item passes on the grown die, whose sides keep their ratio, so the area goal alone catches it:

::

   PASS  outline 3:2, long side north: 165.638 x 110.444 um
   FAIL  die area within the outline goal: 18293.7 um2, at most 18000
   1 failed

The first run of the faults script in the working build (commit 9a420e9) missed this one through make: the
``check-floorplan`` rule read the floorplan DEF from the build folder and ignored ``CHECK_FLOORPLAN_DEF``,
which a concurrent edit had dropped from the rule, while ``flow/check_floorplan.py`` given the copy failed as
above. Commit fe583ca passes the variable on again, and the check then failed through make too. The faults
script's run in the release clone is in run record release-1.4.
