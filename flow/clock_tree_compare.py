import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()


def summary(path):
    values = {}
    with open(path) as report:
        for line in report:
            found = re.match(r"^((?:clk|ring_clk)\.\w+) (\S+)$", line.strip())
            if found:
                values[found.group(1)] = found.group(2)
    for clock in ("clk", "ring_clk"):
        if f"{clock}.levels" not in values:
            sys.exit(f"error: {path} has no summary of {clock}")
    return values


before = summary(args.before)
after = summary(args.after)
missing = sorted(set(before) ^ set(after))
if missing:
    sys.exit("error: figures in one report only: " + ", ".join(missing))

print(f"{'figure':<36} {'before':>10} {'after':>10} {'change':>10}")
for key in before:
    old, new = before[key], after[key]
    try:
        change = f"{float(new) - float(old):+.1f}"
    except ValueError:
        change = "" if old == new else "differs"
    print(f"{key:<36} {old:>10} {new:>10} {change:>10}")
