import fnmatch
import math
import re
from pathlib import Path

# macro units by the first level of the hierarchy, with or without a u_ prefix: name, master and count
UNITS = {
    "btb": ("fakeregfile_128x64", 8),
    "dir": ("fakeregfile_128x64", 9),
    "side": ("fakeregfile_64x64", 2),
    "checkpoint": ("fakeregfile_32x46", 3),
}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_lef(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = words[1]
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                cell["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in cell["pins"]:
                    pin = None
                elif words[1] == cell["name"]:
                    cell = None
    return cells


def pin_edge(cell):
    # the edge of the outline that carries the signal pins, in R0
    width, height = cell["size"]
    distances = {"west": [], "east": [], "south": [], "north": []}
    for pin in cell["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            distances["west"].append(x1)
            distances["east"].append(width - x2)
            distances["south"].append(y1)
            distances["north"].append(height - y2)
    if not distances["west"]:
        raise ValueError(f"{cell['name']} has no signal pins")
    return min(distances, key=lambda side: max(distances[side]))


def read_netlist(path):
    ports = []
    instances = []
    for line in Path(path).read_text().splitlines():
        line = re.sub(r"/\*.*?\*/|//.*", "", line).strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*);", line)
            if match:
                names = [name.strip() for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.append((f"{name}[{bit}]", match.group(1)))
                    else:
                        ports.append((name, match.group(1)))
            continue
        if words[0] in KEYWORDS or len(words) < 2:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match:
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            instances.append((match.group(1), name))
    return ports, instances


def read_connections(path):
    # every instance with the nets on its pins, bus pins as lists in declaration order; constants stay as written
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|(?:\\\S+\s)|[^()]*?)\s*\)", body, re.S):
            value = pin.group(2).strip()
            nets = value[1:-1].split(",") if value.startswith("{") else [value]
            pins[pin.group(1)] = [net.strip().lstrip("\\") for net in nets if net.strip()]
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def min_channel(cells, targets):
    # the halo on both sides, and rows that take one scan register, its hold buffers and two endcaps
    rules = targets["channels"]
    flop = cells[targets["scan"]["twins"]["DFFHQNx1"] + "_ASAP7_75t_R"]["size"][0]
    buffer = cells[rules["hold_buffer"]]["size"][0]
    tap = cells[targets["outline"]["tap_cell"]]["size"][0]
    return 2 * targets["macros"]["halo_um"] + flop + rules["hold_buffers_per_input"] * buffer + 2 * tap


def unit_of(name):
    # the top-level instance that holds a macro
    top = re.split(r"(?<!\\)[./]", name)[0]
    for unit in UNITS:
        if re.fullmatch(rf"(u_)?{unit}(_\w*)?", top):
            return unit
    return None


def odb_name(name):
    # names of escaped identifiers keep their brackets and dividers escaped in the database
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return re.sub(r"([\[\]/])", r"\\\1", name)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def ports_matching(ports, patterns):
    return [name for name, _ in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


def snap_down(value, origin, pitch):
    return origin + math.floor((value - origin) / pitch + 1e-6) * pitch


def snap_up(value, origin, pitch):
    return origin + math.ceil((value - origin) / pitch - 1e-6) * pitch
