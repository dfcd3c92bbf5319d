import argparse
import fnmatch
import json
import sys
from pathlib import Path

INTERFACES = [("pred_*", "fetch"), ("redirect_*", "redirect"), ("update_*", "update"), ("rst_n", "reset"),
              ("ring_rst_n", "reset"), ("ring_*", "ring"), ("scan_*", "test")]
FIGURES = ["setup", "hold", "late", "early"]


def read_figures(path):
    ports, clocks = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "port" and len(words) == 8:
            values = [None if word == "-" else float(word) for word in words[3:7]]
            ports[words[1]] = {"direction": words[2], **dict(zip(FIGURES, values)), "register_file": words[7] == "1"}
        elif words[0] == "clock" and len(words) == 4:
            clocks[words[1]] = (float(words[2]), float(words[3]))
        else:
            sys.exit(f"compare_views: unparsed line {number} of {path}: {line}")
    if not ports or not clocks:
        sys.exit(f"compare_views: no port or clock figures in {path}")
    return ports, clocks


def interface(port, direction):
    name = next((name for pattern, name in INTERFACES if fnmatch.fnmatchcase(port, pattern)), "other")
    return name if name == "reset" else f"{name} {'in' if direction == 'input' else 'out'}"


def text(value):
    return "-" if value is None else f"{value:.1f}"


def compare(case, model_path, flat_path, ports_path, tolerance, table_path):
    model, model_clocks = read_figures(model_path)
    flat, flat_clocks = read_figures(flat_path)
    constraints = json.loads(Path(ports_path).read_text())
    failures = []
    if set(model) != set(flat):
        failures.append(f"ports differ: {sorted(set(model) ^ set(flat))[:10]}")

    # every port, figure by figure
    rows, groups = [], {}
    for port in sorted(set(model) & set(flat)):
        ours, theirs = model[port], flat[port]
        bound = constraints.get(port, {}).get("bound", False)
        group = groups.setdefault(interface(port, theirs["direction"]),
                                  {"ports": 0, "apart": 0.0, "estimate": False, **{f: [None, None] for f in FIGURES}})
        group["ports"] += 1
        group["estimate"] |= theirs["register_file"]
        for figure in FIGURES:
            a, b = ours[figure], theirs[figure]
            for side, value in enumerate((a, b)):
                worst = group[figure][side]
                if value is not None:
                    pick = max if figure == "late" else min
                    group[figure][side] = value if worst is None else pick(worst, value)
            if bound and figure == "setup":
                continue
            if (a is None) != (b is None):
                failures.append(f"{case} {port} {figure}: model {text(a)}, flat {text(b)}")
            elif a is not None:
                group["apart"] = max(group["apart"], abs(a - b))
                if abs(a - b) > tolerance:
                    failures.append(f"{case} {port} {figure}: model {a:.1f} ps, flat {b:.1f} ps, {abs(a - b):.1f} ps apart")
        for figure in ("setup", "hold"):
            for side, value in (("model", ours[figure]), ("flat", theirs[figure])):
                if bound and figure == "setup" and side == "model":
                    continue
                if value is not None and value < 0:
                    failures.append(f"{case} {port} misses its budget: {figure} slack {value:.1f} ps by the {side} timing")
        rows.append([port, theirs["direction"], *[text(v) for f in FIGURES for v in (ours[f], theirs[f])],
                     ("bound " if bound else "") + ("estimate" if theirs["register_file"] else "")])

    head = ["port", "direction", "setup model", "setup flat", "hold model", "hold flat", "late model", "late flat",
            "early model", "early flat", "note"]
    Path(table_path).write_text("\n".join("\t".join(row) for row in [head] + rows) + "\n")

    # worst figure of each interface, in ps
    print(f"{case}: slack and clock-to-output in ps, model / flat, worst of each interface")
    print(f"  {'interface':<13}{'ports':>6}{'setup':>18}{'hold':>16}{'late out':>18}{'early out':>18}{'apart':>8}")
    for name in sorted(groups):
        group = groups[name]
        cells = ["/".join(text(value) for value in group[figure]) for figure in FIGURES]
        note = "  estimate" if group["estimate"] else ""
        note += "  setup bound not compared" if name == "reset" else ""
        print(f"  {name:<13}{group['ports']:>6}{cells[0]:>18}{cells[1]:>16}{cells[2]:>18}{cells[3]:>18}"
              f"{group['apart']:>8.1f}{note}")

    # insertion delay, without derates
    for clock in sorted(set(model_clocks) | set(flat_clocks)):
        if clock not in model_clocks or clock not in flat_clocks:
            failures.append(f"{case} clock {clock} has figures on one side only")
            continue
        (model_low, model_high), (flat_low, flat_high) = model_clocks[clock], flat_clocks[clock]
        apart = max(abs(model_low - flat_low), abs(model_high - flat_high))
        print(f"  insertion delay of {clock}: model {model_low:.1f} to {model_high:.1f} ps, flat {flat_low:.1f} to "
              f"{flat_high:.1f} ps, {apart:.1f} ps apart")
        if apart > tolerance:
            failures.append(f"{case} insertion delay of {clock}: {apart:.1f} ps apart")
    return failures


def main():
    parser = argparse.ArgumentParser(description="port timing of the timing models against flat timing of the layout")
    parser.add_argument("--case", action="append", required=True, nargs=5,
                        metavar=("NAME", "MODEL", "FLAT", "PORTS", "TABLE"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    failures = []
    for name, model, flat, ports, table in args.case:
        failures += compare(name, model, flat, ports, args.tolerance, table)
    print(f"tolerance {args.tolerance:g} ps; estimate: a worst path through a register file, whose views are typical only")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("VIEWS FAIL" if failures else "VIEWS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
