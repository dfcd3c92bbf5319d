"""Duty of each register file's read and write enables on the workload, and the clock power that gating saves."""

import argparse
import re
import sys
from pathlib import Path

# a running clock pin of a register file: 1.345 pJ on each edge, two edges a cycle at 800 MHz
PIN_MW = 2 * 1.345 * 0.8
REGISTER_FILES = 22

# units by instance path, with the plan's bound on the saving of the pins that it gates
UNITS = [
    ("target buffer", r"\.btb\.", 8, 7 * PIN_MW),
    ("direction tables", r"\.dir\.", 9, 7 * PIN_MW),
    ("side lookup", r"\.side\.", 2, None),
    ("checkpoint", r"\.checkpoint\.", 3, None),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gated", action="append", default=[],
                        help="UNIT:PIN that the revision gates, for example 'side lookup:read'")
    args = parser.parse_args()

    text = Path(args.log).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit(f"FAIL: the workload run did not pass, see {args.log}")
    counts = []
    for line in text.splitlines():
        if not line.startswith("DUTY "):
            continue
        found = re.fullmatch(r"DUTY (\S+)\.duty cycles (\d+) reads (\d+) writes (\d+)", line.strip())
        if not found:
            sys.exit(f"FAIL: unread line in {args.log}: {line}")
        path, cycles, reads, writes = found.group(1), *map(int, found.groups()[1:])
        if cycles == 0:
            sys.exit(f"FAIL: {path} counted no cycle")
        counts.append((path, cycles, reads, writes))
    if len(counts) != REGISTER_FILES:
        sys.exit(f"FAIL: {len(counts)} register files counted, the design has {REGISTER_FILES}")

    gated = set()
    for item in args.gated:
        unit, _, pin = item.partition(":")
        if unit not in [name for name, *_ in UNITS] or pin not in ("read", "write"):
            sys.exit(f"FAIL: --gated {item} names no unit and pin")
        gated.add((unit, pin))

    lines = [f"workload run {args.log}", f"running clock pin {PIN_MW:.3f} mW", ""]
    lines.append(f"{'register file':64} {'cycles':>7} {'read':>7} {'write':>7}")
    failures = []
    total_saved = 0.0
    summary = []
    for unit, pattern, expected, bound in UNITS:
        members = [count for count in counts if re.search(pattern, count[0])]
        if len(members) != expected:
            failures.append(f"{unit}: {len(members)} register files found, {expected} expected")
            continue
        saved = 0.0
        for path, cycles, reads, writes in members:
            lines.append(f"{path:64} {cycles:7d} {100 * reads / cycles:6.1f}% {100 * writes / cycles:6.1f}%")
            for pin, high in (("read", reads), ("write", writes)):
                if (unit, pin) not in gated:
                    continue
                duty = high / cycles
                # a pin whose enable is high in most cycles would gain nothing from its gate
                if duty >= 0.5:
                    failures.append(f"{path}: {pin} enable high in {100 * duty:.1f}% of cycles, and its clock is gated")
                saved += (1 - duty) * PIN_MW
        pins = [pin for pin in ("read", "write") if (unit, pin) in gated]
        reads = sum(count[2] for count in members) / sum(count[1] for count in members)
        writes = sum(count[3] for count in members) / sum(count[1] for count in members)
        text_bound = f"at least {bound:.1f} mW" if bound else ("up to %.1f mW" % (2 * expected * PIN_MW) if pins else "-")
        summary.append(f"{unit:18} {expected:3d} {100 * reads:6.1f}% {100 * writes:6.1f}% {'+'.join(pins) or 'none':11} "
                       f"{saved:7.1f} mW  {text_bound}")
        if bound and saved < bound:
            failures.append(f"{unit}: gating saves {saved:.1f} mW, under the plan's bound of {bound:.1f} mW")
        total_saved += saved

    lines += ["", f"{'unit':18} {'n':>3} {'read':>7} {'write':>7} {'gated':11} {'saved':>10}  plan",
              *summary, f"{'total':18} {'':3} {'':7} {'':7} {'':11} {total_saved:7.1f} mW"]
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("DUTY FAIL" if failures else "DUTY PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(summary) + 3 + len(failures)):]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
