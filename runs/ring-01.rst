ring-01: the ECO 2 testbench on the frozen and the patched RTL
==============================================================

ECO 2's testbench is the locked testbench with ``eco/bench.patch`` applied by make to a copy
(``build/eco2/source/tb``). It makes the clock exact at every period, checks every flush request
against the window rule of the interface document, and adds directed cases for the two status
defects of the review (F1, F2) and for the window (F3). This record gives its runs on the frozen RTL,
where the new cases must fail, and on the patched copy, where every run must pass, at 1.25 and 1.111
ns. ``runs/ring-01/frozen_runs.sh`` builds both benches with the sign-off command's simulator flags and
runs the twelve runs of the design description at both periods; its output is
``runs/ring-01/frozen_runs.txt``. The window table and the status measurement below come from
development builds of the same bench with a monitor bound to the node's internal toggles, which is
not part of the patch.

What the patch changes
----------------------

- The timescale is 1 ns/1 fs. With 1 ps the half period of a 1.111 ns clock rounds to 0.556 ns, so
  the clock ran at 1.112 ns while the bench converted times to cycles at 1.111 ns (run record
  grade-01). A new check fails the run if any clock edge lies more than 0.5 ps from the cycle number times the period;
  it never fired.
- The stimulus guard "flush request at the end of a sweep", which kept the random runs out of the
  window, is gone. In its place the bench tracks a second possible sweep beside the first: a request
  whose header comes 40 ns or more before the earliest end of the running sweep is served by it
  (80 ns for a request sent within 80 ns after a ring reset's pin rises), one after its latest end
  starts a sweep, and between the two either outcome is accepted, with exactly one new sweep at most.
  ``STATUS[0]`` must read 1 from the flush response until the serving sweep can have ended, and the
  tables are compared as cleared at the end of each possible sweep.
- ``STATUS[0]`` may read 1 from a ring reset until 92 ns after its pin rises (the crossing bound and
  the bench's margin), where it had to read 0 with no sweep, because ECO 2 sets the busy copy through a
  ring reset and the interface document now says so.
- Directed cases in ``ring_reset``: two flush requests after ring resets of two and three cycles, at
  offsets of 0 to 5 ring cycles, with and without a ``STATUS`` read between them, and reads right
  behind them (24 cases, F1); a two-cycle ring reset 2 to 7 ring cycles after a flush request's data
  high flit, with ``STATUS`` the first packet after it (6 cases, F2); back-to-back ``STATUS`` reads
  after six ring resets with no sweep, which measure how long ``STATUS[0]`` stays 1.
- Directed case in ``ring``: a second flush request stepped one ring cycle at a time from before the
  first sweep's last 40 ns to past its latest end (12 to 22 cycles behind the first at 1.25 ns, 10 to
  21 at 1.111 ns), at each of the three phases of the request and acknowledge loop, each followed by
  ``STATUS`` polling until it reads 0 and a quiet read of every counter.

The commit message of the patch lists every check that it removes, adds or reaches in a new place.

Frozen and patched RTL
----------------------

Every run of the patched bench passes on the patched RTL at both periods, and on the frozen RTL every
run passes but ``ring_reset``, which fails at both periods through the new status cases (from
``runs/ring-01/frozen_runs.txt``; 46 of 48 runs pass):

::

   frozen_1.111_test=ring_reset,seed=11     BENCH FAIL 14 errors
   frozen_1.25_test=ring_reset,seed=11      BENCH FAIL 14 errors

   two flush requests 0 ring cycles after a ring reset of 2 cycles, STATUS read between them:
     STATUS[0] read 0 at 20088.3 ns behind a flush request after a ring reset
   two flush requests 2 ring cycles after a ring reset of 2 cycles: STATUS[0] read 0 at 22408.3 ns ...
   two flush requests 1 ring cycles after a ring reset of 3 cycles: STATUS[0] read 0 at 30408.3 ns ...
   two flush requests 2 ring cycles after a ring reset of 3 cycles: STATUS[0] read 0 at 31998.3 ns ...
   ring reset 2 ring cycles after a flush request's data high flit: STATUS[0] read 0 at 38478.3 ns
     in the first flit after a ring reset
   ring reset 6 ring cycles after a flush request's data high flit: ... at 43098.3 ns ...
   ring reset 7 ring cycles after a flush request's data high flit: ... at 44278.3 ns ...

Those are the lines at 1.25 ns; at 1.111 ns the same four F1 cases fail, and the F2 cases with the ring
reset 2, 3 and 7 cycles after the data high flit. Each failing case also prints the read's value,
"STATUS read 00000000". With the patch as it stood before its last change (the eight-cycle window
after a ring reset), the same cases failed on the frozen RTL for seeds 1 to 12 at both periods; the
final patch passes ``ring`` and ``ring_reset`` for seeds 1 to 12 at both periods on the patched RTL
(48 runs). The ``ring`` run, whose window case and window rule do not depend on ECO 2, passes on both
RTLs. The earlier failures
of the locked bench's ring run at 1.111 ns (run record grade-01) are gone with the exact clock.

The sign-off runs of ``callander_bpu_eco2`` and ``callander_bpu_900_eco2`` (run record eco2-01) ran
the twelve runs at their own period (16 of 16 items each), plus the gate-level runs from four starts
on the synthesized and the final netlists, coverage and mutants, all on the patched copy. Their fault
"ring_status_patch_reversed", the RTL patch taken back on the copy, was caught by ``ring_reset``
(BENCH FAIL 14 errors) in both.

Window outcomes
---------------

The monitor build recorded, for each step (ring cycles from the first header to the second) and loop
phase, whether the first sweep served the second request (M) or a second sweep did (S), with the time
from the second header to the first sweep's end and the delay from that header to the core's decision,
in ns.

At 1.25 ns:

=====  ===============  ===============  ===============
Step   Phase 0          Phase 1          Phase 2
=====  ===============  ===============  ===============
14     M +44.8 / 33.6   M +34.8 / 23.6   M +54.8 / 13.6
15     M +34.8 / 23.6   M +24.8 / 13.6   M +44.8 / 33.6
16     M +24.8 / 13.6   S +14.8 / 33.6   M +34.8 / 23.6
17     S +14.8 / 33.6   S +4.8 / 23.6    M +24.8 / 13.6
18     S +4.8 / 23.6    S -5.2 / 13.6    S +14.8 / 33.6
=====  ===============  ===============  ===============

At 1.111 ns:

=====  ===============  ===============  ===============
Step   Phase 0          Phase 1          Phase 2
=====  ===============  ===============  ===============
12     M +45.9 / 22.6   M +36.4 / 13.1   M +55.8 / 32.5
13     M +35.9 / 12.6   S +26.4 / 33.1   M +45.8 / 22.5
14     S +25.8 / 32.5   S +16.3 / 23.0   M +35.7 / 12.4
15     S +15.8 / 22.5   S +6.3 / 13.0    S +25.7 / 32.3
=====  ===============  ===============  ===============

Earlier steps were all served by the first sweep and later ones all started a second. A request was
served by the running sweep exactly when the core decided before the sweep's end, as the interface
document states: the decision fell 13.6 to 33.6 ns after the header at 1.25 ns and 12.2 to 33.3 ns
at 1.111 ns, inside the bound of 35.0 and 34.4 ns, and every second sweep came from a header less than
27 ns before the end, inside the four-cycle window. Second sweeps began -6.6 to +14.8 ns from their
request's data high flit, against the bound of eight ring cycles, and ``STATUS[0]`` fell 43 to 55 ns
after the serving sweep ended, inside the two round trips of the loop. In the random part of the ring
run, 13 of 48 second requests at 1.111 ns over seeds 1 to 12 started a second sweep, from headers 5.9
to 26.4 ns before the end; none did at 1.25 ns.

After a ring reset with no sweep, ``STATUS[0]`` read 1 at most until 35 ns after the pin rose (the
fourth ring edge, e3 or e4 in the interface document's numbering), or 45 ns after a two-cycle reset
that found the request toggle at 1, and 0 from the next read on. No run reached the stated worst case
of a busy flag older than the ring reset, which keeps ``STATUS[0]`` at 1 to e7 or e8.

Weaknesses
----------

- The bench registers no update while an outcome is open, so counters 4 and 5 agree exactly in both
  outcomes and the quiet reads check them exactly. The ranges that the interface document gives for
  a second sweep with updates in flight (counter 5 up to 128 higher, counter 4 up to seven higher) are
  stated but not reached by any run.
- The eight-cycle window for a request sent before the node's second exchange after a ring reset is
  applied by the bench's rule, but no directed case places such a request near the end of a sweep.
- The monitor figures above come from development builds at -O0 with a monitor bound inside the DUT;
  the patch itself reads the ports only.
- Gate-level runs, coverage and mutants of the patched bench are those of the sign-off runs of the two
  ECO 2 configurations (run record eco2-01).
