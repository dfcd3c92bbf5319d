# Callander-BPU

Callander-BPU is the two-ahead branch prediction unit of a wide server core. Every cycle it hands fetch
one block of up to 32 bytes, with its start address, length and exit, and it reads its tables with the
index of block n to describe block n+2, so that the two-cycle register-file access overlaps the block in
between. It holds a 1,024-entry target buffer tagged with the path through the intermediate block, a
bimodal base and four tagged direction tables over a 512-bit global history, a side lookup that recovers
the first two blocks after a redirect, a 48-entry return stack, and history checkpoints for 32 blocks in
flight. It is implemented as one flat level, `callander_bpu`, in ASAP7 at 800 MHz, with 22 register-file
macros. The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`).

![Routed base revision of release 1.1: target buffer along the north edge, direction tables in a split
second row, side lookup and checkpoint in the south-west corner](runs/release-1.1.png)

## Release 1.1

Release 1.1 holds both revisions of the block, each signed off and handed over with its routed database,
GDS, LEF abstract, Liberty timing models at SS, TT and FF, routed netlist, SPEF, and constraints of the
functional and scan-shift modes, and with a manifest of file sizes and SHA-256 sums (`make handoff`, in
`build/handoff/base` and `build/handoff/eco`). The ECO revision's folder also holds its comparison with the
base. The base revision serves the core's top-level timing. The ECO revision, built by a script on the
base's routed database (`make eco`), moves the update bus to the east edge in the same bit order and takes
the tighter budgets (redirect 685 ps, update 625 ps). How the views were made and how a top level reads
them is in `doc/integration.rst`.

What changed from release 1.0:

- The block takes at most 1.5% of the supply in static drop on each rail, the core's and chip's grids the
  other 1.5%. Release 1.0 took 2.87% on VDD and 2.44% on VSS, because its M8 supply pins stood 21.6 um
  apart and the checkpoint register files fed their current through few vias (run record grid-01). The
  supply pins now stand every 5.4 um on each rail (21 on VDD, 22 on VSS), and the checkpoint register files
  have a grid of their own. The drop is 1.04% (7.26 mV) on VDD and 1.10% (7.68 mV) on VSS. The RTL, outline, macros and
  every signal pin are those of release 1.0, and `make check-abstracts` holds the signal pins of both
  revisions to release 1.0's abstracts; only the supply pins of the abstracts differ.
- The new grid brought a new placement and clock tree, so both revisions were rebuilt: the base by the
  flow, the ECO by its script on the new base, with the frozen check's exceptions rewritten.
- `scan_en` is timed in the shift mode as an input on its 500 ps budget, to every scan flip-flop's select
  and every clock gate's test enable; the functional mode still holds it low. `make scan-enable-report`
  lists its endpoints with their slack.
- The TT timing models are read back as well: `make check-views` compares both revisions' models at SS, TT
  and FF with flat timing of the routed layouts.
- The fall of `pred_valid`'s output setup between signoff-05 and signoff-06 is traced (run record
  timing-01): it came from the sizing that repair after global routing kept on three cells of the path.
- The locked limits give the planned size as 54,000 cells, twice the 26,871 that the specified function
  synthesizes to at `RAS_DEPTH` 48.

The release run (run record release-1.1) rebuilt every stage of both revisions from a clean checkout of
commit c01c52b with `make signoff RECORD=1`, then ran the sign-off command with `--release` on each
revision, and `make handoff`. The commits after c01c52b change only documents and run records, and
`runs/signoff.csv` holds the figures of that run. Both revisions gave SIGNOFF PASS with nothing pending, their static drop
1.04% on VDD and 1.10% on VSS. The project's floorplan and scan rules,
scan shift, reset and SLVT checks passed on both final netlists, and the read-back of the timing models
and abstracts of both revisions agreed with the routed layouts.

What stays open or rests on estimates:

- The register files have typical-only timing views, so every timing figure through them, the power and
  the static drop are estimates (a 10% derate stands in for their corners).
- LVS treats the register files as black boxes on their LEF pins, and ASAP7 has no device-level deck.
  47,928 DRC markers of the rule classes that stock blocks also break are not judged, as the sign-off
  command allows for ASAP7. Release 1.0 had 30,480; the rise is mostly V7.M8.AUX.2 at the M7 to M8 via
  arrays under the denser supply pins.
- Hold at FF is +10.3 ps, held by a 10 ps repair margin, and the new layout needs 1,693 hold buffers
  against release 1.0's 1,465.
- The skew at the port registers rose to 24.6 ps (9.1 ps in release 1.0), within the bound of 62.5 ps, and
  `pred_valid`'s output setup behind the registered redirect fell to +70.2 ps at SS (+89.4 ps in release
  1.0), because repair after global routing set its path to the regular threshold voltage (run record
  release-1.1).
- The drop was measured at the workload's activity only; dynamic drop is not analysed.
- Two mutants survive the testbench (a flush write bit of an invalid tagged entry, and the return-stack
  pointer's reset value), each argued equivalent at the ports in run record release-1.0 and not proved so
  by a tool, and one branch in `rtl/bpu_update.sv` (line 434) is not covered, argued unreachable in the
  same record.

## Targets and results

Figures are from the release run release-1.1 (both revisions) on commit c01c52b unless a row names another
run. RTL freeze is declared at commit 60b77df. Synthesis gives 26,871 standard cells (6,217 registers) of
4,088 um2 and 5,550 um2 of macros, and at 52% starting utilization the core is 172.692 x 113.670 um and the
die 177.012 x 117.990 um.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C, 5% OCV, 38 ps uncertainty | WNS +30.1 ps (`pred_ready` to a target buffer register file's read address) | release-1.1 |
| Hold at SS and FF, 8 ps uncertainty | +26.0 ps at SS, +10.3 ps at FF (+20.5 ps at TT) | release-1.1 |
| Insertion delay at most 350 ps | 269 ps mean clock arrival at SS | release-1.1 |
| Port budgets: fetch 810 ps, redirect 560 ps, update 500 ps, ring 4 ns | met in both modes at every corner; port-register skew 24.6 ps | release-1.1 |
| `scan_en` on its 500 ps budget in shift mode | setup +143.5 ps at SS; hold +42.8 ps at SS and +20.8 ps at FF (`make scan-enable-report`) | release-1.1 |
| ECO: update on the east edge, redirect 685 ps, update 625 ps, frozen tree, at most 4% of instances | update setup +341.9 ps, redirect +273.3 ps at SS, hold met at every corner; tree unchanged (494 clock buffers and gates); 109 cells moved, 1 resized, none added (0.33%) | release-1.1 |
| Outline 3:2, long side north, 52% starting utilization; outline goal 20,886 um2 | die 177.012 x 117.990 um (20,886 um2), 52.04% at the floorplan, 54.88% routed | release-1.1 |
| Planned size: the specified function at `RAS_DEPTH` 48; the locked limits' `cells` is 54,000, twice it | 26,871 synthesized (26,860 as the size check counts them); 32,874 placed with the clock tree and 1,693 hold buffers | release-1.1 |
| SLVT at most 28% of cells | 2.8% of the final netlist | release-1.1 |
| Static IR drop: 3% per rail from the bumps to the cells, of which the block takes at most 1.5%, with the macros' power | 1.04% (7.26 mV) on VDD, 1.10% (7.68 mV) on VSS, at 143.2 mW on the workload | release-1.1 |
| Signals on M1 to M7 | M2 to M7 used, none above M7 | release-1.1 |
| One block per cycle | 1.0 blocks per cycle in the workload run | release-1.1 |
| Redirect reaches fetch in at most 7 cycles | 3 cycles | release-1.1 |
| Functional and scan-shift modes, full scan, clock gating | both modes timed; 9 chains, 6,217 scan flops, shift simulation with 0 mismatches | release-1.1 |
| Testbench, coverage and mutants | 12 runs pass; 566 of 566 lines, 291 of 292 branches; 28 of 30 mutants, 20 of 20 in control logic | release-1.1 |
| Hand-off views true to the layout | timing models within 0.8 ps of flat timing at SS, TT and FF for every port; abstracts equal to the routed pins, their signal pins equal to release 1.0's | release-1.1 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout
flow through placement, the placed-design checks, the equivalence proof of the placed netlist against the RTL, the
sign-off command's early checks on the placed DEF, the floorplan and scan check, and the project's own
scan, reset and SLVT checks. Other targets:
`make lint`, `make bench`, `make synth`, `make floorplan`, `make place`, `make equivalence`,
`make early`, `make check-floorplan`, `make checks`, `make cts`, `make route`, `make final`,
`make views`, `make handoff` (the hand-off folders of both revisions), `make check-views` and
`make check-abstracts` (the read-back of the timing models and abstracts against the routed layouts, and
of the abstracts' signal pins against release 1.0's in `checks/release-1.0`, which `make previous-abstracts`
rebuilds from that release's commit),
`make tree-report`, `make hold-report`, `make scan-enable-report` and `make drop-report` (the clock trees,
the hold buffers by the endpoints that they serve, the endpoints of `scan_en` in shift mode with their slack,
and the static drop of the last sign-off run by place, register file and supply pin, with its map), `make signoff`
(builds both revisions and the hand-off, then runs the full sign-off of both
revisions, the own checks on their final netlists and the read-back, outside CI; `RECORD=1` renews
`runs/signoff.csv`), and for the ECO revision `make eco`, `make eco-except` (rewrites the frozen check's
exceptions from the comparison after the base changes) and `make eco-signoff`. `tests/check_faults.sh`
plants each fault of the project's own checks in a copy and shows the check failing on it.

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
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, final and hand-off scripts, the floorplan check and the tree and hold reports |
| `eco/` | the ECO revision: its script on the base's routed database, the comparison with the base, its pin targets |
| `checks/` | the project's own scan shift, four-state reset and SLVT share checks, the read-back of the hand-off views, and release 1.0's abstracts (generated) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | test inputs that the project writes (`tests/cases/`), the faults planted for its own checks among them, and the script that runs those faults; no test input is taken from elsewhere, so there is no `tests/fixtures/` |
