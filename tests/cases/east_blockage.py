# deliberate fault: adds a soft placement blockage 20 um wide along the east edge of a placed DEF, an ECO
# reserve that targets without one must refuse
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
text = source.read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in
        re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
east = max(row[2] for row in rows)
low, high = min(row[1] for row in rows), max(row[1] for row in rows)
box = f"    - PLACEMENT + SOFT RECT ( {east - 20 * units} {low} ) ( {east} {high} ) ;\n"
match = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
if match:
    text = text[:match.start()] + f"BLOCKAGES {int(match.group(1)) + 1} ;\n" + box + text[match.end():]
else:
    end = re.search(r"^END COMPONENTS\n", text, re.M)
    text = text[:end.end()] + f"BLOCKAGES 1 ;\n{box}END BLOCKAGES\n" + text[end.end():]
target.write_text(text)
print(f"soft blockage 20 um wide along the east edge in {target}")
