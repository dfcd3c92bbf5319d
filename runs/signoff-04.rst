signoff-04: new RTL after the second review, two checks fail
==============================================================

``make signoff RECORD=1`` was run from a clean clone of commit e667a61, the first with the RTL that settles
the second review's cases (live placeholders, exception starts, ring hop count; commit 60b77df). Every stage
was rebuilt: synthesis gave 26,871 cells (25,953 before), the floorplan came out at the same outline with
52.04% starting utilization (51.44% before), and routing finished with no violation. The base ran 28 checks
to a pass and failed one, and the ECO revision failed one of its own. Both failures were in the project's
own lists and checks, not in the design.

Base: faults
------------

::

   FAIL  faults       7 of 8 items passed, 254 s
           fail scan_chain_swapped: the command exited with 0 and did not print 'SCAN FAIL'
   SIGNOFF FAIL callander_bpu (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The planted fault swaps two neighbours of chain 5 against the chain file. Their order does not change what
leaves ``scan_out``, so only the check of the values left in the elements can see it, and both elements
held the same random bit of the new netlist's stream. The scan shift check now chooses the last bits of
each stream, through the elements' inversions, so that neighbours are left holding opposite values (commit
a8b1c58). On the same netlist the swap then gave 2 mismatches and ``SCAN FAIL``, the bypassed element of
the other fault 666 mismatches, and the intact netlist 0.

ECO: frozen
-----------

::

   FAIL  frozen       7 of 8 items passed, 270 s
           fail listed: 24 frozen.except names that match no change: hold10048, hold10049, hold10050, hold10051, hold10052 and 19 more

On this base the ECO's repair added 24 hold buffers and resized 8 on the moved update paths, where eco-01
had added none. The exception list, written from the comparison, named the added buffers too, but the
frozen check holds only what the base had, so they matched nothing. The list now leaves added cells out
(commit 851c0fe) and names the update pins and the 117 moved or resized cells.

Figures
-------

The base's figures in this run, which signoff-05 repeats:

====================================  ==========================  ==========================
Figure                                signoff-03                  signoff-04
====================================  ==========================  ==========================
synthesized cells                     25,953                      26,871
utilization at the floorplan          51.44%                      52.04%
setup WNS at SS                       +24.7 ps                    +31.2 ps
hold WNS at SS / TT / FF              +33.9 / +18.3 / +9.6 ps     +27.1 / +16.5 / +10.1 ps
mean clock arrival at SS              206.4 ps                    266.9 ps
clock buffers and gates               453                         601
power, IR drop                        143.1 mW, 2.87%             143.2 mW, 2.87%
mutants, general and control          27 of 30, 19 of 20          27 of 30, 20 of 20
====================================  ==========================  ==========================
