low-power-route-01: power of the first routed trial
===================================================

The first routed trial of the low-power revision is trial t2 of run record low-power-place-01: RVT
``ICGx5`` gates on the gated pins and an RVT ``BUFx5`` on each ungated pin of a gated register file,
which repair moved to SLVT. It was routed and finished by ``make low-power-layout`` and judged by
``signoff run signoff/callander_bpu_low_power.toml -D part=lp_t2 --only power,ir,slack`` on a copy of
its build folder: slack passed its 36 items (setup +20.4 ps, hold +10.1 ps), power 99.03 mW on the
workload (goal at most 115 mW), and the worst static drop 6.95 mV (0.99%) on VDD. The compact
derivative's figures come from ``signoff run signoff/callander_bpu_compact.toml --only power,ir`` on
its layout as make builds it, which gave 143.11 mW as in run record compact-01.

Power by group
--------------

``flow/power_groups.py`` splits each run's power from its figures and its instance report. A running
register-file clock pin draws 2.152 mW, so the ungated pins' share is their count times that, and the
gated pins' share the rest of the register files' internal power.

::

   run build/signoff_lp_t2
   group                                                      mW
   register-file clock pins, ungated (23)                   49.5
   register-file clock pins, gated (21)                      1.3
   register-file leakage                                     2.8
   register-file stated power                               38.8
   clock tree, gates included                                1.7
   sequential                                                2.4
   combinational                                             2.2
   total                                                    99.0

================================================  ============  ============
Group (mW)                                        compact       t2
================================================  ============  ============
register-file clock pins, ungated                 94.7 (44)     49.5 (23)
register-file clock pins, gated                   \-            1.3 (21)
register-file leakage                             2.8           2.8
register-file stated power                        38.8          38.8
clock tree, gates included                        1.9           1.7
sequential                                        2.4           2.4
combinational                                     2.2           2.2
total                                             143.1         99.0
================================================  ============  ============

The 21 gated pins draw 1.3 mW, as the enables' duty gives (run record low-power-duty: 1.32 mW), and
the 44.1 mW saved is the 43.9 mW that the duty count expected with the clock tree's 0.2 mW. The gates
add no visible power: the clock tree, with its 21 new gates, draws 0.2 mW less than the compact
derivative's, whose register-file buffers repair had upsized to ``BUFx24`` in SLVT.

Largest consumers
-----------------

The instance report's largest consumers besides the register files are clock buffers, none over
0.04% of the total:

::

      32.2  BUFx24_ASAP7_75t_SL        clkbuf_regfile3876   (checkpoint 0, both pins)
      27.3  BUFx16f_ASAP7_75t_SL       clkbuf_regfile3878   (checkpoint 2)
      26.1  BUFx12f_ASAP7_75t_SL       clkbuf_regfile3877   (checkpoint 1)
      22.1  BUFx16f_ASAP7_75t_R        clkbuf_leaf_14_clk
      17.8  BUFx16f_ASAP7_75t_SL       clkbuf_leaf_9__07665_

Of the 99.0 mW, 88.3 mW is the register files' stated power and the pins that the specification keeps running
(the loop's 17 read clocks, 36.6 mW, and the checkpoint's six pins, 12.9 mW, run record low-power-duty
for why). No other consumer has a cause that a change could remove, so no change to power followed
this trial. The change after it, trial t4, is the clock balance of run record low-power-place-01, and
its routed figures are in run record low-power-01.

Not checked
-----------

The power rests on the typical-only register-file views and the stated macro power, and the activity
comes from a run without cell delays, so glitch power is left out (notes of the power check).
