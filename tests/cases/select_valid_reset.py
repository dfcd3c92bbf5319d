# deliberate fault: removes the reset of the block register's valid flag in a copy of the selection RTL, so that
# pred_valid is unknown after reset until the start redirect; the four-state reset check must refuse it
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
text = source.read_text()
line = "    if (rst) begin\n      valid_q <= 1'b0;\n"
if text.count(line) != 1:
    sys.exit(f"the reset of valid_q is not found once in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text.replace(line, "    if (rst) begin\n"))
print(f"valid_q keeps no reset in {target}")
