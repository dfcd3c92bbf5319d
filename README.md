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
and checkpoint in the south-west corner](runs/signoff-03.png)

## Status

The base revision is **signed off**: `make signoff` from a clean checkout of commit 3dff85d rebuilt every
stage to GDS and gave SIGNOFF PASS with 30 checks passed and four not applicable (frozen, antenna,
rebuilt, levels), and the project's own checks passed on the final netlist (run record signoff-03). Nothing stands in
`signoff/pending`.

The ECO revision, built by a script on the base's routed database (`make eco`), moves the update bus to the
east edge in the same bit order and takes the tighter budgets (redirect 685 ps, update 625 ps). Its own
sign-off configuration gave SIGNOFF PASS with 30 checks passed (`make eco-signoff`, the record included),
against a frozen clock tree: 453 clock
buffers and gates unchanged, 0 cells added, removed or resized and 109 moved, 0.32% of the instances against
the 4% allowed (run record eco-01, commit 9226844). The scan shift, reset and SLVT checks passed on its final
netlist. Still open for the ECO revision: its run has not been repeated from a clean checkout, the
floorplan and scan rule check still expects the update pins on the south edge and was not run on it, and
its configuration plants no faults of its own.

RTL freeze is declared at commit f0aa546. Synthesis gives 25,953 standard cells (6,173 registers) of
3,972 um2, 4,548 um2 of standard cells after the scan swap and taps, and 5,550 um2 of macros; at 52%
starting utilization the core is 172.692 x 113.670 um and the die 177.012 x 117.990 um. Later RTL changes need
a reason from a report, a review or a failing test.

Figures are from the sign-off run signoff-03 on commit 7eb2283 unless a row names another run. The register
files have typical-only timing views, so every timing figure that involves them is an estimate (a 10% derate
stands in for their corners).

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | WNS +24.7 ps (the `pred_ready` stall path) | signoff-03 |
| Hold at SS and FF, 8 ps uncertainty | +33.9 ps at SS, +9.6 ps at FF (+18.3 ps at TT) | signoff-03 |
| Insertion delay at most 350 ps | 206 ps mean clock arrival at SS | signoff-03 |
| Port budgets: fetch 810 ps, redirect 560 ps, update 500 ps, ring 4 ns | met in both modes at every corner; port-register skew 19.1 ps | signoff-03 |
| ECO: update on the east edge, redirect 685 ps, update 625 ps, frozen tree, at most 4% of instances | update setup +281.6 ps, redirect +342.6 ps at SS; tree unchanged; 109 cells moved (0.32%) | eco-01 |
| Outline 3:2, long side north, 52% starting utilization | die 177.012 x 117.990 um, 51.44% at the floorplan (check accepts 52 +-1), 55.09% routed | signoff-03 |
| About 50,000 standard cells; `RAS_DEPTH` nearest within 16 to 48 | 25,953 synthesized at `RAS_DEPTH` 48 (21,258 at 32, 18,079 at 16); 33,738 placed with the clock tree and hold buffers | synth-01, signoff-03 |
| SLVT at most 28% of cells | 1.2% of the final netlist | signoff-03 |
| Static IR drop 3% per rail, with the macros' power | 2.87% (20.1 mV) at 143.1 mW on the workload | signoff-03 |
| Signals on M1 to M7 | M2 to M7 used, none above M7 | route-02 |
| One block per cycle | 1.0 blocks per cycle in the workload run | signoff-03 |
| Redirect reaches fetch in at most 7 cycles | 3 cycles | signoff-03 |
| Functional and scan-shift modes, full scan, clock gating | both modes timed; 9 chains, 6,173 scan flops, shift simulation with 0 mismatches | signoff-03 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout
flow through placement, the placed-design checks, the equivalence proof of the placed netlist against the RTL, the
sign-off command's early checks on the placed DEF, the floorplan and scan check, and the project's own
scan, reset and SLVT checks. Other targets:
`make lint`, `make bench`, `make synth`, `make floorplan`, `make place`, `make equivalence`,
`make early`, `make check-floorplan`, `make checks`, `make cts`, `make route`, `make final`,
`make views`, and `make signoff` (the full sign-off run and the own checks on the final netlist, outside
CI; `RECORD=1` renews `runs/signoff.csv`).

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
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | inputs the project writes (`tests/cases/`) and fault scripts |
