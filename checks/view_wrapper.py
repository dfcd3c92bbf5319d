import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^}]+)\}\] -(max|min) (-add_delay )?"
                        r"(?:-reference_pin \[get_pins \{([^}]+)\}\] )?\[get_ports \{([^}]+)\}\]$")
BOUND = re.compile(r"set_max_delay -ignore_clock_latency -from \[get_ports \{([^}]+)\}\] \S+$")
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell", "set_load",
        "set_case_analysis", "set_max_delay", "set_false_path", "set_timing_derate")


def read_pins(lef, cell):
    text = Path(lef).read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}", text, re.S | re.M)
    if not macro:
        sys.exit(f"view_wrapper: no macro {cell} in {lef}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(1), re.S | re.M):
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        if not direction:
            sys.exit(f"view_wrapper: pin {name} has no direction in {lef}")
        pins[name] = direction.group(1).lower()
    if not pins:
        sys.exit(f"view_wrapper: no signal pin in {lef}")
    return pins


def write_netlist(pins, cell, top, path):
    grouped = {}
    for name, direction in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = grouped.setdefault(base, [direction, []])
        if entry[0] != direction:
            sys.exit(f"view_wrapper: bus {base} mixes directions")
        if index is not None:
            entry[1].append(index)
    names = sorted(grouped)
    lines = [f"module {top} ({', '.join(names)});"]
    for base in names:
        direction, indices = grouped[base]
        if indices and sorted(indices) != list(range(len(indices))):
            sys.exit(f"view_wrapper: bus {base} has gaps")
        width = f"[{len(indices) - 1}:0] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    lines += ["", f"  {cell} block ("]
    lines.append(",\n".join(f"    .{base}({base})" for base in names))
    lines += ["  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_reference(path):
    references = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit(f"view_wrapper: unparsed line in {path}: {line}")
        references[words[0]] = {"pin": words[1], "max": float(words[2]), "min": float(words[3])}
    return references


def main():
    parser = argparse.ArgumentParser(description="netlist and constraints that time a block from its views alone")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--sdc", required=True, help="the block's own constraints, as handed off")
    parser.add_argument("--reference", required=True, help="arrival of the budgets' reference register")
    parser.add_argument("--budget", action="append", required=True, help="PATTERN=PS, the first that matches binds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the netlist, constraints and port list")
    args = parser.parse_args()

    pins = read_pins(args.lef, args.cell)
    references = read_reference(args.reference)
    budgets = [(pattern, float(value)) for pattern, value in (item.split("=") for item in args.budget)]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_netlist(pins, args.cell, args.top, out / f"{args.top}.v")

    # constraints of the ports and clocks
    # The model counts from the clock pin, so each port delay moves by the reference register's arrival: a
    # later input and an earlier required time at an output.
    text = re.sub(r"\\\n\s*", " ", Path(args.sdc).read_text())
    kept, ports, failures, left_out = [], {}, [], 0
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "current_design":
            continue
        delay = PORT_DELAY.match(line)
        if delay:
            command, value, clock, side, add, pin, port = delay.groups()
            if pin is None:
                failures.append(f"{port} has a delay on {clock} without a reference pin")
                continue
            if clock not in references or references[clock]["pin"] != pin:
                failures.append(f"{port} counts from {pin}, which the reference file does not give for {clock}")
                continue
            sign = 1 if command == "set_input_delay" else -1
            moved = float(value) + sign * references[clock][side]
            kept.append(f"{command} {moved:.4f} -clock [get_clocks {{{clock}}}] -{side} {add or ''}[get_ports {{{port}}}]")
            entry = ports.setdefault(port, {"direction": "input" if sign > 0 else "output", "clock": clock})
            entry[side] = float(value)
            continue
        if words[0] not in KEPT:
            sys.exit(f"view_wrapper: unparsed statement in {args.sdc}: {line[:120]}")
        if "get_pins" in line or "get_cells" in line or "get_lib_cells" in line or "get_nets" in line:
            left_out += 1
            continue
        bound = BOUND.match(line)
        if bound:
            ports.setdefault(bound.group(1), {})["bound"] = True
        kept.append(line)

    # every port against its budget
    for name, direction in sorted(pins.items()):
        if name in ("clk", "ring_clk"):
            continue
        entry = ports.get(name)
        if entry is None or "max" not in entry or "min" not in entry:
            failures.append(f"{name} has no input or output delay")
            continue
        budget = next((value for pattern, value in budgets if fnmatch.fnmatchcase(name, pattern)), None)
        if budget is None:
            failures.append(f"{name} matches no budget")
        elif abs(entry["max"] - budget) > 0.01 or entry["min"] != 0.0:
            failures.append(f"{name} has delays of {entry['max']:g} and {entry['min']:g} ps, against a budget of {budget:g}")
        if entry.get("direction") != direction:
            failures.append(f"{name} is an {direction} in the abstract but has an {entry.get('direction')} delay")
        entry["budget"] = budget

    (out / f"{args.top}.sdc").write_text("\n".join(kept) + "\n")
    (out / "ports.json").write_text(json.dumps(ports, indent=1, sort_keys=True) + "\n")
    print(f"wrapper of {args.cell}: {len(pins)} signal pins, {len(kept)} constraints, "
          f"{left_out} on inner objects left out")
    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
