import argparse
import re
import sys
from pathlib import Path

CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|CKINV|HB)")
NOT_COUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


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
    clock_nets = {}
    for statement in statements(text, "NETS"):
        if "+ USE CLOCK" not in statement:
            continue
        head = statement.split("+", 1)[0]
        name = head.split()[0]
        clock_nets[name] = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
    return cells, clock_nets


def main():
    parser = argparse.ArgumentParser(description="clock tree and placement of an ECO against its base")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--share", type=float, required=True, help="most standard cells touched, in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_cells, base_clock = read_def(args.base)
    eco_cells, eco_clock = read_def(args.eco)

    # clock buffers and gates: every cell on a clock net that is neither a register nor a macro
    def clock_cells(cells, nets):
        names = {inst for pins in nets.values() for inst, _ in pins if inst != "PIN"}
        return {name: cells[name] for name in names if name in cells and CLOCK_CELL.match(cells[name][0])}

    base_tree = clock_cells(base_cells, base_clock)
    eco_tree = clock_cells(eco_cells, eco_clock)
    tree_faults = []
    for name in sorted(set(base_tree) | set(eco_tree)):
        if name not in eco_tree:
            tree_faults.append(f"removed {name}")
        elif name not in base_tree:
            tree_faults.append(f"added {name} {eco_tree[name][0]}")
        elif base_tree[name] != eco_tree[name]:
            tree_faults.append(f"changed {name}: {base_tree[name]} to {eco_tree[name]}")
    for name in sorted(set(base_clock) | set(eco_clock)):
        if base_clock.get(name) != eco_clock.get(name):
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
    touched = len(set(added) | set(removed) | set(resized) | set(moved))
    limit = args.share / 100.0 * len(base_counted)

    lines = [
        f"base: {args.base}",
        f"eco: {args.eco}",
        f"clock buffers and gates: {len(base_tree)} in the base, {len(eco_tree)} after the ECO, "
        f"{len(base_clock)} clock nets",
        f"clock tree: {'unchanged' if not tree_faults else f'{len(tree_faults)} differences'}",
        *[f"  {fault}" for fault in tree_faults],
        f"standard cells in the base: {len(base_counted)} (fill and taps aside)",
        f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
        f"touched: {touched} of {limit:.0f} allowed ({100.0 * touched / len(base_counted):.2f}% against {args.share:g}%)",
        "",
        *[f"added {name} {eco_counted[name][0]}" for name in added],
        *[f"removed {name} {base_counted[name][0]}" for name in removed],
        *[f"resized {name} {base_counted[name][0]} {eco_counted[name][0]}" for name in resized],
        *[f"moved {name} {' '.join(base_counted[name][1])} {' '.join(eco_counted[name][1])}" for name in moved],
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    if tree_faults or touched > limit:
        print("COMPARISON FAIL")
        sys.exit(1)
    print("COMPARISON PASS")


if __name__ == "__main__":
    main()
