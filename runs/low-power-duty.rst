low-power-duty: enable duty of the register files on the workload
=================================================================

Before layout, the read and write enables of all 22 register files were counted on the workload run
of the locked testbench (``+test=workload +seed=1``), on the RTL, to check the specification's bounds and
to find any pin whose enable is high in most cycles. ``make low-power-duty`` runs the workload in the
simulator with ``checks/enable_duty.sv`` bound into each register-file wrapper, which counts the clock
edges and the edges with ``ren`` or ``wen`` high, and ``checks/enable_duty.py`` turns the counts into
duties and stopped clock power. The run passed (BENCH PASS, 17,114 cycles, 1.0 blocks a cycle) and took
4 s. The counts are the same, line for line, on the ECO 2 copy of the RTL and on the low-power copy,
since the enables are the same nets.

Counts
------

The duty is the share of the 17,115 counted edges with the enable high, reset cycles included. A
gated pin saves one minus its duty of the 2.152 mW that a running pin draws (1.345 pJ on each edge).

::

   unit                 n    read   write gated            saved  plan
   target buffer        8  100.0%    2.4% write          16.8 mW  at least 15.1 mW
   direction tables     9  100.0%    2.3% write          18.9 mW  at least 15.1 mW
   side lookup          2    5.0%    5.8% read+write      8.1 mW  up to 8.6 mW
   checkpoint           3   69.6%   76.8% none            0.0 mW  -
   total                                                 43.9 mW
   DUTY PASS

Each target buffer way is written in 2.3% to 2.5% of the cycles, and each direction table in 1.7%
(tagged table 2, low half) to 3.3% (tagged table 0, low half). The side lookup is read in 5.0% of the
cycles (861 redirects) and written in 5.8% (988 writes). The checkpoint is written for every block
(13,141 of 17,115 edges) and read for every update (11,917), so its enables are high in most cycles
and it stays ungated, as the specification has it. The loop's read enables are high in every cycle.

The 43.9 mW stopped takes the compact derivative's 143.1 mW to an expected 99.2 mW, less the gates'
own power, against the goal of 115 mW.

The check itself
----------------

The script fails on a log without ``BENCH PASS``, on a line it cannot read, on a count of register
files other than 22, on a gated pin whose enable is high in half the cycles or more, and on a unit
whose gates save less than the specification's bound. It was seen to fail on two damaged inputs: the log with
one checkpoint line removed ("21 register files counted, the design has 22") and the checkpoint's
write clocks named as gated ("write enable high in 76.8% of cycles, and its clock is gated", DUTY
FAIL).
