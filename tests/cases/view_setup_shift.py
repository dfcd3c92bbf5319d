# deliberate fault: in a copy of a block's Liberty model, the setup arcs of redirect_valid ask 25 ps less than
# the layout needs, so the model reads 25 ps better than flat timing; the view read-back must refuse it
# OUT may be the input itself, so that a check reading its usual file sees the damage
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
pin, shift = "redirect_valid", -25.0
text = source.read_text()

start = text.find(f'pin("{pin}")')
end = text.find("\n    pin(", start + 1)
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
group = text[start:end]


def shift_setup(timing):
    if "timing_type : setup_rising" not in timing.group(0):
        return timing.group(0)

    def shift_values(values):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + shift:g}", values.group(1))
        return f"values({numbers})"

    return re.sub(r"values\((.*?)\)", shift_values, timing.group(0), flags=re.S)


damaged, count = re.subn(r"timing\(\) \{.*?\n      \}", shift_setup, group, flags=re.S)
if damaged == group:
    sys.exit(f"{pin} has no setup arc in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:start] + damaged + text[end:])
print(f"setup arcs of {pin} moved by {shift:g} ps in {target}")
