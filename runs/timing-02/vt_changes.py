import argparse
import re

SPEED = {"R": 0, "L": 1, "SL": 2}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+_ASAP7_75t_(R|L|SL))\b")


def masters(path):
    found = {}
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
                    found[match.group(1)] = match.group(2)
    return found


parser = argparse.ArgumentParser(description="cells whose master changed between two DEFs, by kind of change")
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

before = masters(args.before)
after = masters(args.after)
counts = {"faster threshold voltage": 0, "slower threshold voltage": 0, "size alone": 0}
for name, master in after.items():
    old = before.get(name)
    if old is None or old == master:
        continue
    old_family, old_vt = old.rsplit("_", 1)
    new_family, new_vt = master.rsplit("_", 1)
    if old_vt == new_vt:
        counts["size alone"] += 1
    elif SPEED[new_vt] > SPEED[old_vt]:
        counts["faster threshold voltage"] += 1
    else:
        counts["slower threshold voltage"] += 1
kept = sum(1 for name in after if name in before)
print(f"{args.before} -> {args.after}: {kept} cells in both, {len(after) - kept} new, "
      f"{len(before) - kept} removed")
for kind, count in counts.items():
    print(f"  {kind:26s} {count}")
