# deliberate fault: renames every third RVT cell of a netlist copy to its SLVT twin, which takes the SLVT share
# past its limit; the SLVT check must refuse it
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
count = 0


def rename(match):
    global count
    count += 1
    return match.group(1) + ("_ASAP7_75t_SL" if count % 3 == 0 else "_ASAP7_75t_R")


text = re.sub(r"^(\s*\w+?)_ASAP7_75t_R(?=\s)", rename, source.read_text(), flags=re.M)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"{count // 3} of {count} RVT cells renamed to SLVT in {target}")
