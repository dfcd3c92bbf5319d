# deliberate fault: in a copy of a block's LEF abstract, redirect_valid moves two tracks east, away from where
# the routed DEF has it; in the ECO's abstract it also differs from the base's outside the update pins, and the
# abstract check must refuse both
# OUT may be the input itself, so that a check reading its usual file sees the damage
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
pin, step = "redirect_valid", 0.192
text = source.read_text()

block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
if not block:
    sys.exit(f"no pin {pin} in {source}")


def move(rect):
    x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x0 + step:g} {y0:g} {x1 + step:g} {y1:g} ;"


moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", move, block.group(0))
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:block.start()] + moved + text[block.end():])
print(f"{pin} moved {step:g} um east in {target}")
