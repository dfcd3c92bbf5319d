# Callander-BPU

Callander-BPU is the two-ahead branch prediction unit of a wide server core. Every cycle it hands fetch
one block of up to 32 bytes, with its start address, length and exit, and it reads its tables with the
index of block n to describe block n+2, so that the two-cycle register-file access overlaps the block in
between. It holds a 1,024-entry target buffer tagged with the path through the intermediate block, a
bimodal base and four tagged direction tables over a 512-bit global history, a side lookup that recovers
the first two blocks after a redirect, a 48-entry return stack, and history checkpoints for 32 blocks in
flight. It is implemented as one flat level, `callander_bpu`, in ASAP7 at 800 MHz, with 22 register-file
macros. The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`).

![Routed design: target buffer along the north edge, direction tables in a split second row, side lookup
and checkpoint in the south-west corner](runs/signoff-05.png)

## Status

Both revisions are **signed off**. `make signoff RECORD=1` from a clean checkout of commit 851c0fe rebuilt
every stage of both revisions to GDS in 48 minutes. The base revision gave SIGNOFF PASS with 29 checks
passed and five not applicable (frozen, antenna, rebuilt, levels, and the record, which the run wrote), and
the project's floorplan, scan shift, reset and SLVT checks passed on its final netlist (run record
signoff-05). The ECO revision, built by a script on the base's routed database (`make eco`), moves the
update bus to the east edge in the same bit order and takes the tighter budgets (redirect 685 ps, update
625 ps). In the same run it gave SIGNOFF PASS with 30 checks passed, the frozen check and four faults of
its own among them, and its own floorplan rules and the scan, reset and SLVT checks passed on its netlist
(run record eco-02). Its clock tree is unchanged (601 clock buffers and gates), and it adds 24 hold buffers
and moves or resizes 117 cells, 141 instances or 0.39% against the 4% allowed. Nothing stands in
`signoff/pending`.

RTL freeze is declared at commit 60b77df, which settles the cases of a second review of the plan
(`doc/design_review.rst`, R19 to R24): a redirect that frees a return-stack placeholder's id kills it, an
exception redirect whose id is not in flight is a start, and the register ring addresses nodes by hop
count. Synthesis gives 26,871 standard cells (6,217 registers) of 4,088 um2, and 5,550 um2 of macros; at
52% starting utilization the core is 172.692 x 113.670 um and the die 177.012 x 117.990 um. Later RTL
changes need a reason from a report, a review or a failing test.

Figures are from the sign-off run signoff-05 on commit 851c0fe unless a row names another run. The
register files have typical-only timing views, so every timing figure that involves them is an estimate (a
10% derate stands in for their corners), and so are the power and the drop.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | WNS +31.2 ps (the `pred_ready` stall path) | signoff-05 |
| Hold at SS and FF, 8 ps uncertainty | +27.1 ps at SS, +10.1 ps at FF (+16.5 ps at TT) | signoff-05 |
| Insertion delay at most 350 ps | 267 ps mean clock arrival at SS | signoff-05 |
| Port budgets: fetch 810 ps, redirect 560 ps, update 500 ps, ring 4 ns | met in both modes at every corner; port-register skew 9.0 ps | signoff-05 |
| ECO: update on the east edge, redirect 685 ps, update 625 ps, frozen tree, at most 4% of instances | update setup +356.1 ps, redirect +301.3 ps at SS; tree unchanged; 141 instances added, moved or resized (0.39%) | eco-02 |
| Outline 3:2, long side north, 52% starting utilization | die 177.012 x 117.990 um, 52.04% at the floorplan, 55.94% routed | signoff-05 |
| About 50,000 standard cells; `RAS_DEPTH` nearest within 16 to 48 | 26,871 synthesized at `RAS_DEPTH` 48 (the depth trial of synth-01 gave 21,258 at 32 and 18,079 at 16); 35,762 placed with the clock tree and hold buffers | synth-01, signoff-05 |
| SLVT at most 28% of cells | 3.9% of the final netlist | signoff-05 |
| Static IR drop 3% per rail, with the macros' power | 2.87% (20.1 mV) at 143.2 mW on the workload | signoff-05 |
| Signals on M1 to M7 | M2 to M7 used, none above M7 | signoff-05 |
| One block per cycle | 1.0 blocks per cycle in the workload run | signoff-05 |
| Redirect reaches fetch in at most 7 cycles | 3 cycles | signoff-05 |
| Functional and scan-shift modes, full scan, clock gating | both modes timed; 9 chains, 6,217 scan flops, shift simulation with 0 mismatches | signoff-05 |

Open and weak points: the margins are thin (hold +10.1 ps at FF); the register files' timing, power and
drop rest on typical-only views; LVS treats the register files as black boxes, since ASAP7 has no device
deck; three mutants survive the testbench (a long counter's upper bit, a flush write bit of an invalid
entry, and the return-stack pointer's reset value, the last two argued unobservable at the ports) and one
branch in `rtl/bpu_update.sv` is not covered; the plan's 50,000 cells were an estimate, and the specified
function synthesizes to about 27,000 at the largest accepted return-stack depth, with nothing padded.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout
flow through placement, the placed-design checks, the equivalence proof of the placed netlist against the RTL, the
sign-off command's early checks on the placed DEF, the floorplan and scan check, and the project's own
scan, reset and SLVT checks. Other targets:
`make lint`, `make bench`, `make synth`, `make floorplan`, `make place`, `make equivalence`,
`make early`, `make check-floorplan`, `make checks`, `make cts`, `make route`, `make final`,
`make views`, `make signoff` (the full sign-off run of both revisions and the own checks on their final
netlists, outside CI; `RECORD=1` renews `runs/signoff.csv`), and for the ECO revision `make eco`,
`make eco-except` (rewrites the frozen check's exceptions from the comparison after the base changes) and
`make eco-signoff`.

`build/` holds every result and is rebuilt by make from committed files; a stage is redone when the
content of its inputs changes.

## Tools

The project needs the installed sign-off command, `signoff`, whose verdict is the only sign-off: the
design is signed off when a full run gives SIGNOFF PASS and the project's own checks pass. It also needs
the ASAP7 platform of the OpenROAD flow scripts (`FLOW_HOME`), OpenROAD, Verilator and Python 3.
Synthesis, placement and routing, simulation and the equivalence check use the tools that `tools/`
names; `tools/README.rst` gives their versions and the step that each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register files' simulation models |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement scripts and the floorplan check |
| `eco/` | the ECO revision: its script on the base's routed database, the comparison with the base, its pin targets |
| `checks/` | the project's own scan shift, four-state reset and SLVT share checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | faults planted in copies of the project for its own checks (`tests/cases/`), and the script that runs them |
