"""Counts the standard cells of netlists by threshold voltage and holds the SLVT share to its limit."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# taps, fillers and decaps carry no logic and would only dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, macros):
    text = path.read_text()
    if text.count("endmodule") != 1:
        sys.exit(f"{path}: {text.count('endmodule')} modules, expected one flat module")
    thresholds, physical, others = Counter(), Counter(), Counter()
    for master in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = KIT_CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical[master] += 1
        else:
            thresholds[THRESHOLDS[match.group(2)]] += 1
    unknown = sorted(set(others) - set(macros))
    if unknown:
        sys.exit(f"{path}: instances of {', '.join(unknown)}, neither kit cells nor macros")
    return thresholds, physical, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--limit", required=True, type=float)
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()
    macros = json.loads(arguments.design.read_text())["macros"] or []

    failed = []
    for path in arguments.netlists:
        thresholds, physical, others = count(path, macros)
        total = sum(thresholds.values())
        if total == 0:
            sys.exit(f"{path}: no standard cells")
        print(path)
        print(f"  {'threshold':<10} {'cells':>8} {'share':>7}")
        for name in THRESHOLDS.values():
            print(f"  {name:<10} {thresholds[name]:>8} {100 * thresholds[name] / total:>6.1f}%")
        print(f"  {'total':<10} {total:>8}")
        print(f"  macros {sum(others.values())}, taps, fillers and decaps left out {sum(physical.values())}")
        share = 100 * thresholds["SLVT"] / total
        verdict = "within" if share <= arguments.limit else "over"
        print(f"  SLVT share {share:.1f}%, {verdict} the limit of {arguments.limit:g}%")
        if share > arguments.limit:
            failed.append(path)
    if failed:
        print(f"SLVT FAIL: {', '.join(map(str, failed))}")
        return 1
    print("SLVT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
