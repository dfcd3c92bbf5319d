# deliberate fault: moves pred_valid from the north edge to the east edge of a placed DEF, which the floorplan
# check must refuse
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
text = source.read_text()
die_width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).group(1))
die_height = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).group(2))
start, step = (int(v) for v in re.search(r"TRACKS Y (\d+) DO \d+ STEP (\d+) LAYER M4 ;", text).groups())
track = start + (die_height // 2 - start) // step * step

pin = re.compile(r"(- pred_valid \+ NET pred_valid .*?\+ LAYER )M5 \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)(\s*\+ PLACED )\( \d+ \d+ \) \w+ ;", re.S)
text, count = pin.subn(lambda m: f"{m.group(1)}M4 ( -42 -12 ) ( 42 12 ){m.group(2)}( {die_width - 42} {track} ) N ;", text)
if count != 1:
    sys.exit(f"pred_valid not found on M5 in {source}")
target.write_text(text)
print(f"pred_valid moved to the east edge at y {track / 1000:.3f} um in {target}")
