# deliberate faults for the ECO revision's own checks, each written to a copy of its routed DEF
#   update_pin_south DEF OUT: update_valid back on the south edge, which the ECO floorplan check must refuse
#   update_bits_swapped DEF OUT: update_id[0] and update_id[1] change places on the east edge, against the
#     base's bit order
#   clock_buffer_moved DEF OUT: one buffer of the clock tree moved by ten sites, which the comparison must
#     report as a changed clock tree
#   cells_moved DEF OUT: one standard cell in ten off the clock nets moved by one site, over the 4% allowed
#   buffer_on_leaf DEF OUT: a new buffer on a leaf net of the clock tree, which the comparison must report as
#     a changed clock tree although new flip-flops may join a leaf
# OUT may be the input itself, so that a check reading its usual file sees the damage
import re
import sys
from pathlib import Path

mode, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
text = source.read_text()
SITE = 54


def pin_statement(name):
    pattern = re.compile(r"(^    - " + re.escape(name) + r" \+ NET .*?\+ LAYER )(\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                         r"(\s*\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \) (\w+) ;", re.S | re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"pin {name} not found once in {source}")
    return found[0]


def clock_instances():
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"no NETS section in {source}")
    instances = []
    for statement in nets.group(1).split(";"):
        head = statement.split("+", 1)[0]
        if "+ USE CLOCK" in statement:
            instances += [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
    return instances


def shift(names, step):
    global text
    wanted = set(names)

    def move(match):
        if match.group(1) not in wanted:
            return match.group(0)
        return f"{match.group(1)} {match.group(2)}{match.group(3)}( {int(match.group(4)) + step} {match.group(5)} )"

    text = re.sub(r"(?<=^    - )(\S+) (\S+)(.*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", move, text, flags=re.M)


if mode == "update_pin_south":
    die_width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))
    start, step = (int(v) for v in re.search(r"TRACKS X (\d+) DO \d+ STEP (\d+) LAYER M5 ;", text).groups())
    track = start + (die_width - 10000 - start) // step * step
    pin = pin_statement("update_valid")
    text = text[:pin.start()] + f"{pin.group(1)}M5 ( -12 -42 ) ( 12 42 ){pin.group(7)}( {track} 42 ) N ;" + text[pin.end():]
    print(f"update_valid moved back to the south edge at x {track / 1000:.3f} um in {target}")
elif mode == "update_bits_swapped":
    first, second = pin_statement("update_id[0]"), pin_statement("update_id[1]")

    def placed(pin, other):
        return f"{pin.group(1)}{pin.group(2)} ( {' '.join(pin.group(3, 4))} ) ( {' '.join(pin.group(5, 6))} )" \
               f"{pin.group(7)}( {other.group(8)} {other.group(9)} ) {pin.group(10)} ;"

    low, high = sorted((first, second), key=lambda pin: pin.start())
    text = text[:low.start()] + placed(low, high) + text[low.end():high.start()] + placed(high, low) + text[high.end():]
    print(f"update_id[0] and update_id[1] change places in {target}")
elif mode == "clock_buffer_moved":
    masters = dict(re.findall(r"^    - (\S+) (\S+) ", text, re.M))
    buffer = next((inst for inst in clock_instances() if masters.get(inst, "").startswith("BUF")), None)
    if buffer is None:
        sys.exit(f"no buffer on a clock net in {source}")
    shift([buffer], 10 * SITE)
    print(f"clock buffer {buffer} moved by ten sites in {target}")
elif mode == "buffer_on_leaf":
    leaf = re.search(r"^(    - (clknet_leaf_\S+)(?: \( [^)]+ \))+)", text, re.M)
    if not leaf:
        sys.exit(f"no clock leaf net in {source}")
    text = text[:leaf.end(1)] + " ( eco_fault_buffer A )" + text[leaf.end(1):]
    anchor = re.search(r"^    - \S+ \S+ \+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = (text[:count.start()] + f"COMPONENTS {int(count.group(1)) + 1} ;\n"
            + f"    - eco_fault_buffer BUFx2_ASAP7_75t_R + PLACED ( {anchor.group(1)} {anchor.group(2)} ) {anchor.group(3)} ;"
            + text[count.end():])
    print(f"buffer eco_fault_buffer added on {leaf.group(2)} in {target}")
elif mode == "cells_moved":
    on_clock = set(clock_instances())
    cells = [name for name, master in re.findall(r"^    - (\S+) (\S+) .*\+ PLACED ", text, re.M)
             if name not in on_clock and not re.match(r"(FILLER|DECAP|TAPCELL|fakeregfile)", master)]
    chosen = cells[::10]
    shift(chosen, SITE)
    print(f"{len(chosen)} of {len(cells)} standard cells off the clock nets moved by one site in {target}")
else:
    sys.exit(f"unknown mode {mode}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
