# Callander-BPU

Callander-BPU is the two-ahead branch prediction unit of a wide server core. Every cycle it hands fetch
one block of up to 32 bytes, with its start address, length and exit, and it reads its tables with the
index of block n to describe block n+2, so that the two-cycle register-file access overlaps the block in
between. It holds a 1,024-entry target buffer tagged with the path through the intermediate block, a
bimodal base and four tagged direction tables over a 512-bit global history, a side lookup that recovers
the first two blocks after a redirect, a 48-entry return stack, and history checkpoints for 32 blocks in
flight. It is implemented as one flat level, `callander_bpu`, in ASAP7 at 800 MHz, with 22 register-file
macros. The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`).

![Placed design: target buffer along the north edge, direction tables in a split second row, side lookup
and checkpoint in the south-west corner](runs/place-01.png)

## Status

The design is **not signed off**. The RTL, its testbench and the flow through placement are in place; the
clock tree, routing, GDS and the full sign-off run are not yet done, and RTL freeze has not been declared.
Open items stand in `signoff/pending`. Figures below come from commit 03561ef unless a row says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | WNS +25.2 ps, TNS 0, ideal clocks after placement (estimate) | place-01 |
| Hold at SS and FF | not measured after a clock tree; before any repair, worst -6.3 ps at SS | place-01 |
| Insertion delay at most 350 ps | no clock tree yet | |
| Fetch: ready in 810 ps, prediction out 810 ps | `pred_ready` to B +50.3 ps, to the table read address +81.6 ps (estimate) | place-01 |
| Redirect input 560 ps; update input 500 ps | met at placement (estimate) | place-01 |
| Ring 4 ns in and out | met at placement (estimate) | place-01 |
| Outline 3:2, long side north, 52% starting utilization | core 171.1 x 112.6 um, 52.35% | place-01 |
| About 50,000 standard cells; `RAS_DEPTH` nearest within 16 to 48 | 25,782 cells at `RAS_DEPTH` 48 (24,224 in the first synthesis; 21,258 at 32) | place-01, synth-01 |
| SLVT at most 28% of cells | 4.8% | place-01 |
| One block per cycle | see the bench figures in `signoff/pending` | |
| Redirect reaches fetch in at most 7 cycles | 3 cycles by design | |
| Static IR drop 3% per rail; signals on M1 to M7 | not yet measured (no grid analysis, no routing) | |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks, synthesis, the layout flow through
placement, the placed-design checks, the equivalence proof of the placed netlist against the RTL, the
sign-off command's early checks on the placed DEF, and the floorplan and scan check. Other targets:
`make lint`, `make bench`, `make synth`, `make floorplan`, `make place`, `make equivalence`,
`make early`, `make check-floorplan`, and `make signoff` (the full sign-off run, outside CI).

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
