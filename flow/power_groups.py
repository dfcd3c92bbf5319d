"""Power of a signed-off layout by group, from the sign-off run's figures and instance report, and its largest
consumers besides the register files."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# a running register-file clock pin: 1.345 pJ on each edge, two edges a cycle at 800 MHz
PIN_MW = 2 * 1.345 * 0.8
REGISTER_FILES = re.compile(r"^fakeregfile_")
GATES = re.compile(r"^(?P<macro>.*)\.g_(?P<pin>read|write)_gate\.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder, with report.json and power/")
    parser.add_argument("--stated", required=True, type=float, help="the register files' stated power in mW")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    run = Path(args.run)
    for name in ("report.json", "power/instances.tsv"):
        if not (run / name).is_file():
            sys.exit(f"FAIL: {run / name} is missing")
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"FAIL: {run / 'report.json'} gives no {', '.join(missing)}")
    with open(run / "power" / "instances.tsv") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL: {run / 'power' / 'instances.tsv'} lists no instance")

    # which pins of each register file are gated, from the gates' instance names
    gated = defaultdict(set)
    for row in rows:
        found = GATES.match(row["instance"])
        if found:
            gated[found.group("macro")].add(found.group("pin"))

    internal = leakage = 0.0
    ungated_pins = 0
    gated_pins = 0
    files = 0
    others = []
    for row in rows:
        total = float(row["total_w"]) * 1e3
        if REGISTER_FILES.match(row["cell"]):
            files += 1
            wrapper = row["instance"].rsplit(".macro", 1)[0]
            pins = gated.get(wrapper, set())
            gated_pins += len(pins)
            ungated_pins += 2 - len(pins)
            internal += float(row["internal_w"]) * 1e3
            leakage += float(row["leakage_w"]) * 1e3
        else:
            others.append((total, row["instance"], row["cell"]))
    if files != 22:
        sys.exit(f"FAIL: {files} register files in the instance report, 22 expected")

    ungated = ungated_pins * PIN_MW
    lines = [
        f"run {run}",
        f"{'group':52} {'mW':>8}",
        f"{'register-file clock pins, ungated (%d)' % ungated_pins:52} {ungated:8.1f}",
        f"{'register-file clock pins, gated (%d)' % gated_pins:52} {internal - ungated:8.1f}",
        f"{'register-file leakage':52} {leakage:8.1f}",
        f"{'register-file stated power':52} {args.stated:8.1f}",
        f"{'clock tree, gates included':52} {figures['clock_power_mw']:8.1f}",
        f"{'sequential':52} {figures['sequential_power_mw']:8.1f}",
        f"{'combinational':52} {figures['combinational_power_mw']:8.1f}",
        f"{'total':52} {figures['power_mw']:8.1f}",
    ]
    # the groups must add up to the run's own total
    parts = internal + leakage + args.stated + figures["clock_power_mw"] + figures["sequential_power_mw"] \
        + figures["combinational_power_mw"]
    if abs(parts - figures["power_mw"]) > 0.05 * figures["power_mw"]:
        sys.exit(f"FAIL: the groups add up to {parts:.1f} mW, the run gives {figures['power_mw']:.1f} mW")
    lines += ["", f"largest consumers besides the register files (uW)"]
    for total, instance, cell in sorted(others, reverse=True)[:args.top]:
        lines.append(f"  {1e3 * total:8.1f}  {cell:26} {instance}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
