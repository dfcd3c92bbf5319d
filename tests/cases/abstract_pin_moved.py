# deliberate fault: in a copy of a block's LEF abstract, or of a release's table of one, the first rectangle of a
# pin (redirect_valid unless named) moves two tracks east; the abstract check must refuse the copy wherever the pin
# is compared, against the routed DEF, the base's abstract, a release's table or an equal revision's abstract
# OUT may be the input itself, so that a check reading its usual file sees the damage
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
pin = sys.argv[3] if len(sys.argv) > 3 else "redirect_valid"
step = 0.192
text = source.read_text()

if source.suffix == ".txt":
    line = re.search(rf"^pin {re.escape(pin)} (\S+ \S+ \S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not line:
        sys.exit(f"no pin {pin} in {source}")
    x0, y0, x1, y1 = (float(value) for value in line.group(2, 3, 4, 5))
    moved = f"pin {pin} {line.group(1)} {x0 + step:.3f} {y0:.3f} {x1 + step:.3f} {y1:.3f}"
    start, end = line.span()
else:
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    rect = block and re.search(r"RECT\s+([-\d. ]+?)\s*;", block.group(0))
    if not rect:
        sys.exit(f"no pin {pin} with a rectangle in {source}")
    x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
    moved = f"RECT  {x0 + step:g} {y0:g} {x1 + step:g} {y1:g} ;"
    start, end = block.start() + rect.start(), block.start() + rect.end()

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:start] + moved + text[end:])
print(f"{pin} moved {step:g} um east in {target}")
