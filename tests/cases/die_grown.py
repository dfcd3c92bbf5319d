# deliberate fault: grows the die of a floorplan DEF by a share on each side, past the outline goal that the
# floorplan check holds
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
share = float(sys.argv[3]) if len(sys.argv) > 3 else 0.01
text = source.read_text()
match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
if match is None:
    sys.exit(f"no DIEAREA from the origin in {source}")
width, height = (round(int(value) * (1 + share)) for value in match.groups())
target.write_text(text[:match.start()] + f"DIEAREA ( 0 0 ) ( {width} {height} ) ;" + text[match.end():])
print(f"die grown to {width / 1000:.3f} x {height / 1000:.3f} um in {target}")
