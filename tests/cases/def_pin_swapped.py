# deliberate fault: swaps the places of a pin and its next neighbour along the same edge of a DEF, which the
# floorplan check must refuse where the targets fix the pins' order
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
name = sys.argv[3] if len(sys.argv) > 3 else "redirect_valid"
text = source.read_text()

placed = re.compile(r"^(\s*- (\S+) \+ NET [^;]*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \) (\w+) ;", re.M | re.S)
pins = {match.group(2): match for match in placed.finditer(text.split("\nPINS ", 1)[1].split("\nEND PINS", 1)[0])}
if name not in pins:
    sys.exit(f"{name} not found in {source}")
x, y = int(pins[name].group(3)), int(pins[name].group(4))
same_row = [(int(m.group(3)), other) for other, m in pins.items() if int(m.group(4)) == y and int(m.group(3)) > x]
if not same_row:
    sys.exit(f"{name} has no neighbour east of it in {source}")
_, neighbour = min(same_row)


def moved(match):
    if match.group(2) == name:
        other = pins[neighbour]
    elif match.group(2) == neighbour:
        other = pins[name]
    else:
        return match.group(0)
    return f"{match.group(1)}( {other.group(3)} {other.group(4)} ) {match.group(5)} ;"


head, rest = text.split("\nPINS ", 1)
body, tail = rest.split("\nEND PINS", 1)
target.write_text(head + "\nPINS " + placed.sub(moved, body) + "\nEND PINS" + tail)
print(f"{name} and {neighbour} swapped in {target}")
