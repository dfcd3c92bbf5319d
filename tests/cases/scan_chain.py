# deliberate fault: in a copy of a stitched netlist, either bypasses one element of chain 3 (broken) or swaps two
# neighbours of chain 5 against the chain file (swapped); the scan shift check must refuse both
import re
import sys
from pathlib import Path

mode, source, chains = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
target = Path(sys.argv[4] if len(sys.argv) > 4 else sys.argv[2])
text = source.read_text()

lists, current = {}, None
for line in chains.read_text().splitlines():
    if line.startswith("chain "):
        current = lists.setdefault(int(line.split()[1]), [])
    elif line.startswith("  ") and current is not None:
        current.append(line.strip())


def scan_input(name):
    match = re.search(r"(\n\s*\w+\s+\\" + re.escape(name) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", text)
    if not match:
        sys.exit(f"{name} has no scan input in {source}")
    return match


def connect(name, net):
    global text
    match = scan_input(name)
    text = text[:match.start(2)] + net + text[match.end(2):]


if mode == "broken":
    before, cell = lists[3][99], lists[3][100]
    connect(cell, scan_input(before).group(2))
    print(f"{cell} takes its scan input from the net of {before}, so chain 3 loses an element")
elif mode == "swapped":
    first, second, third = lists[5][199:202]
    nets = [scan_input(name).group(2) for name in (first, second, third)]
    connect(first, nets[2])
    connect(second, nets[0])
    connect(third, nets[1])
    print(f"{first} and {second} change places in chain 5, against the chain file")
else:
    sys.exit(f"unknown mode {mode}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
