import argparse
import re
import sys
from pathlib import Path

CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|CKINV|HB)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeregfile)")
NOT_COUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLIP_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not body:
        sys.exit(f"compare: no {section} section")
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path):
    text = Path(path).read_text()
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        cells[words[0]] = (words[1], place.groups() if place else None)
    pins = {}
    for statement in statements(text, "PINS"):
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        pins[statement.split()[0]] = (shape.groups() if shape else None, place.groups() if place else None)
    clock_nets = {}
    connections = {}
    for statement in statements(text, "NETS"):
        head = statement.split("+", 1)[0]
        name = head.split()[0]
        members = re.findall(r"\( (\S+) (\S+) \)", head)
        for inst, pin in members:
            if inst != "PIN":
                connections[(inst, pin)] = name
        if "+ USE CLOCK" in statement:
            clock_nets[name] = frozenset(members)
    return cells, pins, clock_nets, connections


def output_pins(paths):
    outputs = set()
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.S | re.M):
                if re.search(r"DIRECTION OUTPUT", pin_body):
                    outputs.add((macro, pin))
    if not outputs:
        sys.exit("compare: no output pin found in the LEFs")
    return outputs


# registers whose next state a changed cell feeds, traced forward through logic from the cells that were
# added or rewired
def changed_registers(cells, connections, outputs, starts):
    members = {}
    for (inst, pin), net in connections.items():
        members.setdefault(net, []).append((inst, pin))
    registers = set()
    seen = set()
    cells_to_follow = list(starts)
    while cells_to_follow:
        inst = cells_to_follow.pop()
        if inst in seen:
            continue
        seen.add(inst)
        master = cells[inst][0]
        if REGISTER_CELL.match(master):
            registers.add(inst)
            continue
        for pin in [pin for (name, pin) in connections if name == inst]:
            if (master, pin) not in outputs:
                continue
            for load, load_pin in members[connections[(inst, pin)]]:
                if load != inst and (cells[load][0], load_pin) not in outputs and load_pin not in ("SI", "SE"):
                    cells_to_follow.append(load)
    return sorted(registers)


def main():
    parser = argparse.ArgumentParser(description="clock tree and placement of an ECO against its base")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--share", type=float, required=True, help="most standard cells touched, in percent")
    parser.add_argument("--connections", action="store_true",
                        help="also list cells with a pin on another net, and the registers that the change feeds")
    parser.add_argument("--lef", action="append", default=[], help="LEFs that give the cells' output pins, with --connections")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_cells, base_pins, base_clock, base_connections = read_def(args.base)
    eco_cells, eco_pins, eco_clock, eco_connections = read_def(args.eco)

    # clock buffers and gates: every cell on a clock net that is neither a register nor a macro
    def clock_cells(cells, nets):
        names = {inst for pins in nets.values() for inst, _ in pins if inst != "PIN"}
        return {name: cells[name] for name in names if name in cells and CLOCK_CELL.match(cells[name][0])}

    def where(cell):
        return f"{cell[0]} at {' '.join(cell[1])}" if cell[1] else f"{cell[0]} unplaced"

    base_tree = clock_cells(base_cells, base_clock)
    eco_tree = clock_cells(eco_cells, eco_clock)
    tree_faults = []
    for name in sorted(set(base_tree) | set(eco_tree)):
        if name not in eco_tree:
            tree_faults.append(f"removed {name}")
        elif name not in base_tree:
            tree_faults.append(f"added {name} {eco_tree[name][0]}")
        elif base_tree[name] != eco_tree[name]:
            tree_faults.append(f"changed {name}: {where(base_tree[name])} to {where(eco_tree[name])}")
    # a new flip-flop may join an existing leaf: pins of cells that the base lacks are set aside on a net that
    # the base has, and every other pin must be the base's
    joined = []
    for name in sorted(set(base_clock) | set(eco_clock)):
        base_members = base_clock.get(name)
        eco_members = eco_clock.get(name)
        if base_members is not None and eco_members is not None:
            new_flops = {(inst, pin) for inst, pin in eco_members - base_members
                         if inst not in base_cells and inst in eco_cells and FLIP_FLOP.match(eco_cells[inst][0])}
            joined += [f"{inst} on {name}" for inst, _ in sorted(new_flops)]
            eco_members = eco_members - new_flops
        if base_members != eco_members:
            tree_faults.append(f"clock net {name} has other pins")

    # standard cells added, removed, resized or moved
    def counted(cells):
        return {name: cell for name, cell in cells.items() if not NOT_COUNTED.match(cell[0])
                and not cell[0].startswith("fakeregfile")}

    base_counted = counted(base_cells)
    eco_counted = counted(eco_cells)
    added = sorted(set(eco_counted) - set(base_counted))
    removed = sorted(set(base_counted) - set(eco_counted))
    common = set(base_counted) & set(eco_counted)
    resized = sorted(name for name in common if base_counted[name][0] != eco_counted[name][0])
    moved = sorted(name for name in common if base_counted[name][1] != eco_counted[name][1])
    # a functional change rewires pins of cells that stay in place: a pin on a net of another name
    rewired = {}
    if args.connections:
        for (inst, pin), net in sorted(eco_connections.items()):
            if inst in common and base_connections.get((inst, pin), net) != net:
                rewired.setdefault(inst, []).append(f"{pin} {base_connections[(inst, pin)]} {net}")
    registers = []
    if args.connections:
        registers = changed_registers(eco_cells, eco_connections, output_pins(args.lef), set(added) | set(rewired))
    touched = len(set(added) | set(removed) | set(resized) | set(moved) | set(rewired))
    limit = args.share / 100.0 * len(base_counted)

    # pins, for the frozen check's exceptions
    pin_changes = [f"pin {name} removed" for name in sorted(set(base_pins) - set(eco_pins))]
    pin_changes += [f"pin {name} added" for name in sorted(set(eco_pins) - set(base_pins))]
    pin_changes += [f"pin {name} moved" for name in sorted(set(base_pins) & set(eco_pins)) if base_pins[name] != eco_pins[name]]

    failures = []
    if tree_faults:
        failures.append("clock tree changed")
    if touched > limit:
        failures.append(f"{touched} standard cells touched, over the {limit:.0f} allowed")
    verdict = f"COMPARISON FAIL: {', '.join(failures)}" if failures else "COMPARISON PASS"
    tree = "unchanged" if not tree_faults else f"changed, {len(tree_faults)} difference{'s' if len(tree_faults) > 1 else ''}"

    head = [
        f"base: {args.base}",
        f"eco: {args.eco}",
        f"clock buffers and gates: {len(base_tree)} in the base, {len(eco_tree)} after the ECO, "
        f"{len(base_clock)} clock nets",
        f"clock tree: {tree}",
    ]
    tree_lines = [f"  {fault}" for fault in tree_faults]
    tree_lines += [f"  new flip-flop {flop}" for flop in joined]
    counts = [
        f"standard cells in the base: {len(base_counted)} (fill and taps aside)",
        f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}"
        + (f", rewired {len(rewired)}" if args.connections else ""),
        f"touched: {touched} of {limit:.0f} allowed ({100.0 * touched / len(base_counted):.2f}% against {args.share:g}%)",
        f"pins: {len(base_pins)} in the base, {len(pin_changes)} added, removed or moved",
    ]
    if args.connections:
        counts.append(f"registers whose next state the change feeds: {len(registers)}")
    details = [
        *[f"added {name} {eco_counted[name][0]}" for name in added],
        *[f"removed {name} {base_counted[name][0]}" for name in removed],
        *[f"resized {name} {base_counted[name][0]} {eco_counted[name][0]}" for name in resized],
        *[f"moved {name} {' '.join(base_counted[name][1])} {' '.join(eco_counted[name][1])}" for name in moved],
        *[f"rewired {name} {change}" for name, changes in rewired.items() for change in changes],
        *[f"register {name} {eco_cells[name][0]}" for name in registers],
        *pin_changes,
    ]
    Path(args.out).write_text("\n".join(head + tree_lines + counts + [""] + details + ["", verdict]) + "\n")
    print("\n".join(head + tree_lines[:10] + (["  ..."] if len(tree_lines) > 10 else []) + counts))
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
