# deliberate faults for the placed-design check
#   macro_overlap DEF OUT: a copy of the placed DEF with the second target-buffer macro moved onto the first
#   sdc_unmatched SDC OUT: the constraints with a line added that names a port the design does not have
# OUT may be the input itself, so that a check reading its usual file sees the damage
import re
import sys
from pathlib import Path

mode, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
text = source.read_text()

if mode == "macro_overlap":
    macro = re.compile(r"(- \S+ fakeregfile_128x64 \+ (?:FIXED|PLACED) )\( (\d+) (\d+) \) (\w+) ;")
    found = list(macro.finditer(text))
    if len(found) < 2:
        sys.exit(f"fewer than two register-file macros in {source}")
    first, second = found[0], found[1]
    moved = f"{second.group(1)}( {first.group(2)} {first.group(3)} ) {first.group(4)} ;"
    text = text[:second.start()] + moved + text[second.end():]
    target.write_text(text)
    print(f"second register-file macro moved onto the first in {target}")
elif mode == "sdc_unmatched":
    text += "\nset_input_delay 100 -clock clk [get_ports no_such_port]\n"
    target.write_text(text)
    print(f"constraints naming a port that does not exist written to {target}")
else:
    sys.exit(f"unknown mode {mode}")
