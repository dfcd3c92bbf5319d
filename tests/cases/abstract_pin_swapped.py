# deliberate fault: in a copy of a block's LEF abstract, a signal pin (redirect_valid unless named) trades places
# with its next neighbour along the same edge, so that the edge's order changes and no position is new
# OUT may be the input itself, so that a check reading its usual file sees the damage
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
pin = sys.argv[3] if len(sys.argv) > 3 else "redirect_valid"
text = source.read_text()

size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
if not size:
    sys.exit(f"no macro size in {source}")
width, height = float(size.group(1)), float(size.group(2))

# each signal pin with one rectangle, its edge and its place along it
places, ports = {}, {}
for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
    rects = re.findall(r"RECT\s+([-\d. ]+?)\s*;", block.group(2))
    port = re.search(r"^    PORT\n.*?^    END\n", block.group(2), re.S | re.M)
    if "USE SIGNAL" not in block.group(2) or len(rects) != 1 or not port:
        continue
    x0, y0, x1, y1 = (float(value) for value in rects[0].split())
    edges = [edge for edge, on in (("west", x0 == 0), ("east", abs(x1 - width) < 1e-6), ("south", y0 == 0),
                                   ("north", abs(y1 - height) < 1e-6)) if on]
    if len(edges) == 1:
        places[block.group(1)] = (edges[0], x0 if edges[0] in ("north", "south") else y0)
        ports[block.group(1)] = (block.start(2) + port.start(), block.start(2) + port.end())
if pin not in places:
    sys.exit(f"no signal pin {pin} with one rectangle on an edge in {source}")

edge, along = places[pin]
row = sorted((place, name) for name, (side, place) in places.items() if side == edge)
if len(row) < 2:
    sys.exit(f"{pin} is alone on the {edge} edge of {source}")
index = row.index((along, pin))
neighbour = row[index + 1 if index + 1 < len(row) else index - 1][1]

# the two ports trade places in the text
first, second = sorted((pin, neighbour), key=lambda name: ports[name][0])
(start, end), (later_start, later_end) = ports[first], ports[second]
swapped = text[:start] + text[later_start:later_end] + text[end:later_start] + text[start:end] + text[later_end:]

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(swapped)
print(f"{pin} and {neighbour} swapped on the {edge} edge in {target}")
