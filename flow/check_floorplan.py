import argparse
import fnmatch
import re
import sys
import tomllib
import traceback
from pathlib import Path

from design_data import min_channel, pin_edge, read_lef, unit_of

EPSILON = 0.005
FLIPPED = {"N": False, "FS": False, "FN": True, "S": True}
# fill and decoupling cells of a routed design take no part in the densities
SPACER = re.compile(r"^(FILLER|DECAP)")
# the die coordinate that a corner lies on, and the sign of the distance from it
CORNERS = {"west": (0, 1), "south": (1, 1), "east": (2, -1), "north": (3, -1)}


class Def:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.tracks = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, _, step, layer = match.groups()
            self.tracks[(layer, axis)] = (int(start), int(step))
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special = []
        for section, statements in self.sections(text):
            for words in statements:
                getattr(self, f"read_{section.lower()}")(words)

    @staticmethod
    def sections(text):
        for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
            statement = []
            statements = []
            for word in match.group(2).split():
                if word == ";":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(word)
            yield match.group(1), statements

    def point(self, words, index):
        return float(words[index + 1]) / self.units, float(words[index + 2]) / self.units

    def read_components(self, words):
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", None, None, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                x, y = self.point(words, index + 1)
                orient = words[index + 5]
        self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    def read_pins(self, words):
        pin = {"net": words[words.index("NET") + 1], "direction": words[words.index("DIRECTION") + 1],
               "layers": [], "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                x1, y1 = self.point(words, index + 2)
                x2, y2 = self.point(words, index + 6)
                pin["layers"].append((words[index + 1], x1, y1, x2, y2))
            elif word in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = self.point(words, index + 1)
        self.pins[words[1]] = pin

    def read_blockages(self, words):
        if words[1] != "PLACEMENT":
            return
        index = words.index("RECT")
        x1, y1 = self.point(words, index + 1)
        x2, y2 = self.point(words, index + 5)
        kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
        self.blockages.append((kind, x1, y1, x2, y2))

    def read_nets(self, words):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[words[1]] = connections

    def read_specialnets(self, words):
        layer = None
        width = 0
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
                layer, width = words[index + 1], int(words[index + 2])
                points = []
                index += 3
                while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER"):
                    if words[index] == "(":
                        points.append(words[index + 1:index + 3])
                        index += 4
                    else:
                        index += 1
                if len(points) == 2 and width > 0:
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    x1, y1, x2, y2 = (float(v) / self.units for v in (x1, y1, x2, y2))
                    half = width / self.units / 2
                    across = (0, half) if y1 == y2 else (half, 0)
                    self.special.append((layer, min(x1, x2) - across[0], min(y1, y2) - across[1],
                                         max(x1, x2) + across[0], max(y1, y2) + across[1]))
                continue
            index += 1


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        self.failures += 0 if passed else 1

    def figure(self, name, value):
        print(f"      {name}: {value}")


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def core_of(design):
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27)


def macro_boxes(design, cells, lef_side):
    macros = []
    for name, component in design.components.items():
        cell = cells.get(component["master"])
        if cell is None or cell["class"] != "BLOCK":
            continue
        width, height = cell["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        side = lef_side[component["master"]]
        if component["orient"] in FLIPPED and FLIPPED[component["orient"]]:
            side = {"west": "east", "east": "west"}.get(side, side)
        pin = next(p["rects"][0] for p in cell["pins"].values() if p["use"] not in ("POWER", "GROUND") and p["rects"])
        macros.append({"name": name, "master": component["master"], "status": component["status"], "pin": pin,
                       "orient": component["orient"], "box": (component["x"], component["y"],
                                                             component["x"] + width, component["y"] + height),
                       "pin_side": side})
    return macros


def facing(macro, macros, core, toward):
    # the nearest macro in front of one vertical edge of a macro and the gap to it, else the gap to the core edge
    x1, y1, x2, y2 = macro["box"]
    if toward == "west":
        found = [(x1 - m["box"][2], m) for m in macros if m["box"][2] <= x1 + EPSILON and m["box"][1] < y2 and m["box"][3] > y1]
        edge = x1 - core[0]
    else:
        found = [(m["box"][0] - x2, m) for m in macros if m["box"][0] >= x2 - EPSILON and m["box"][1] < y2 and m["box"][3] > y1]
        edge = core[2] - x2
    if not found:
        return edge, None
    gap, other = min(found, key=lambda item: item[0])
    return gap, other


def check_outline(report, floorplan, cells, targets):
    outline = targets["outline"]
    core = core_of(floorplan)
    area = 0.0
    for component in floorplan.components.values():
        width, height = cells[component["master"]]["size"]
        area += width * height
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.item("utilization at the floorplan", abs(utilization - outline["utilization"]) <= outline["utilization_tolerance"],
                f"{100 * utilization:.2f}%, target {100 * outline['utilization']:.0f} +- {100 * outline['utilization_tolerance']:.0f}")
    aspect = (floorplan.die[2] - floorplan.die[0]) / (floorplan.die[3] - floorplan.die[1])
    report.item("outline 3:2, long side north", abs(aspect / outline["aspect"] - 1) <= outline["aspect_tolerance"],
                f"{floorplan.die[2] - floorplan.die[0]:.3f} x {floorplan.die[3] - floorplan.die[1]:.3f} um")
    if "max_die_area_um2" in outline:
        die_area = (floorplan.die[2] - floorplan.die[0]) * (floorplan.die[3] - floorplan.die[1])
        report.item("die area within the outline goal", die_area <= outline["max_die_area_um2"],
                    f"{die_area:.1f} um2, at most {outline['max_die_area_um2']}")
    unplaced = [name for name, c in floorplan.components.items() if c["status"] == "UNPLACED" and cells[c["master"]]["class"] == "BLOCK"]
    report.item("every macro placed at the floorplan", not unplaced, ", ".join(unplaced[:3]))
    return core


def check_macros(report, design, macros, core, targets, cells):
    layout = targets["macros"]
    problems = []
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        if macro["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{macro['name']} is {macro['status']}")
        if x1 < core[0] - EPSILON or y1 < core[1] - EPSILON or x2 > core[2] + EPSILON or y2 > core[3] + EPSILON:
            problems.append(f"{macro['name']} leaves the core")
        steps = ((x1 - core[0]) / 0.054, (y1 - core[1]) / 0.27)
        if any(abs(step - round(step)) > 0.01 for step in steps):
            problems.append(f"{macro['name']} is off the placement grid")
        layer, _, pin_y1, _, pin_y2 = macro["pin"]
        pin_y = y2 - (pin_y1 + pin_y2) / 2 if macro["orient"] in ("S", "FS") else y1 + (pin_y1 + pin_y2) / 2
        start, step = design.tracks.get((layer, "Y"), (0, 0))
        if step == 0 or round(pin_y * design.units - start) % step:
            problems.append(f"{macro['name']} has its pins off the {layer} tracks")
        for other in macros:
            if other["name"] < macro["name"] and overlap(macro["box"], other["box"]) > 1e-6:
                problems.append(f"{macro['name']} overlaps {other['name']}")
    report.item("macros fixed, inside the core, on the grid, pins on tracks, apart", not problems, "; ".join(problems[:4]))

    wrong = [m["name"] for m in macros if m["pin_side"] not in ("west", "east")]
    report.item("macro pin edges upright", not wrong, ", ".join(wrong[:3]))

    # pin edges: a channel shared with facing pins, a channel along the core edge, or open space; never a back
    problems = []
    narrowest = min_channel(cells, targets)
    reach = layout["open_space_um"]
    shared = single = open_space = 0
    for macro in macros:
        gap, other = facing(macro, macros, core, macro["pin_side"])
        if gap >= reach:
            open_space += 1
        elif other is None and gap <= EPSILON:
            problems.append(f"{macro['name']} has its pins on the core edge")
        elif other is not None and other["pin_side"] != ("east" if macro["pin_side"] == "west" else "west"):
            problems.append(f"{macro['name']} faces the back of {other['name']} at {gap:.2f} um")
        elif gap < narrowest - EPSILON:
            problems.append(f"{macro['name']} has a channel of {gap:.2f} um, under {narrowest:.2f}")
        elif other is None:
            single += 1
        else:
            shared += 1
    report.item("pin edges face a channel or open space", not problems, "; ".join(problems[:4]))
    report.figure("pin edges on shared and edge channels and open space", f"{shared}, {single}, {open_space}")

    # backs: against another back, on the core edge, or free
    problems = []
    pairs = 0
    for macro in macros:
        back = "east" if macro["pin_side"] == "west" else "west"
        gap, other = facing(macro, macros, core, back)
        if other is not None and gap < reach:
            if other["pin_side"] != back:
                problems.append(f"{macro['name']} turns its back to the pins of {other['name']}")
            elif gap > 0.1:
                problems.append(f"{macro['name']} stands {gap:.2f} um off the back of {other['name']}")
            else:
                pairs += 1
    report.item("pairs back to back", not problems, "; ".join(problems[:4]))
    report.figure("back-to-back pairs", pairs // 2)

    # regions: the target buffer flush with the north edge, the direction tables in one row below it, the side
    # lookup and the checkpoint in the south-west
    units = {}
    for macro in macros:
        units.setdefault(unit_of(macro["name"]), []).append(macro)
    north = units.get("btb", [])
    low = [m["name"] for m in north if core[3] - m["box"][3] > layout["halo_um"]]
    report.item("target buffer macros flush with the north edge", len(north) == 8 and not low,
                f"{len(north)} found" + (f", {', '.join(low[:2])} below it" if low else ""))
    second = units.get("dir", [])
    rows = {round(m["box"][1], 3) for m in second}
    below = bool(north) and all(m["box"][3] < min(n["box"][1] for n in north) for m in second)
    report.item("direction macros in one row below the north row", len(second) == 9 and len(rows) == 1 and below,
                f"{len(second)} found in {len(rows)} rows")
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    south_west = units.get("side", []) + units.get("checkpoint", [])
    away = [m["name"] for m in south_west if m["box"][2] > middle[0] or m["box"][3] > middle[1]]
    report.item("side lookup and checkpoint in the south-west", len(south_west) == 5 and not away,
                f"{len(south_west)} found" + (f", outside: {', '.join(away[:2])}" if away else ""))


def channels_of(macros, core, reach):
    # the stretch in front of each pin edge that is narrower than open space
    channels = set()
    for macro in macros:
        gap, _ = facing(macro, macros, core, macro["pin_side"])
        if gap < reach:
            x1, y1, x2, y2 = macro["box"]
            box = (x1 - gap, y1, x1, y2) if macro["pin_side"] == "west" else (x2, y1, x2 + gap, y2)
            channels.add(tuple(round(v, 3) for v in box))
    return sorted(channels, key=lambda c: (-c[1], c[0]))


def check_keepouts(report, design, macros, core, targets):
    layout = targets["macros"]
    halo = layout["halo_um"]
    inside = []
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        grown = (x1 - halo + EPSILON, y1 - halo + EPSILON, x2 + halo - EPSILON, y2 + halo - EPSILON)
        for row in design.rows:
            if overlap(grown, (row[0], row[1], row[2], row[1] + 0.27)) > 1e-6:
                inside.append(macro["name"])
                break
    report.item(f"row halo of {halo} um round each macro", not inside, ", ".join(inside[:3]))

    # channel mouths: each open end of a channel carries a soft blockage
    soft = [b[1:] for b in design.blockages if b[0] == "soft"]
    bare = []
    mouths = 0
    for channel in channels_of(macros, core, layout["open_space_um"]):
        _, y1, _, y2 = channel
        ends = []
        if y1 > core[1] + halo:
            ends.append((channel[0], y1, channel[2], y1 + layout["mouth_depth_um"]))
        if y2 < core[3] - halo:
            ends.append((channel[0], y2 - layout["mouth_depth_um"], channel[2], y2))
        for end in ends:
            mouths += 1
            covered = sum(overlap(end, box) for box in soft)
            if covered < 0.5 * (end[2] - end[0]) * (end[3] - end[1]):
                bare.append(f"channel at x {channel[0]:.1f}, y {end[1]:.1f}")
    report.item("soft blockages over the channel mouths", mouths > 0 and not bare,
                f"{mouths} mouths" + (f", bare: {'; '.join(bare[:3])}" if bare else ""))

    reserve = []
    if "reserve" in targets:
        reserve = [b for b in soft if b[2] >= core[2] - EPSILON and b[2] - b[0] >= targets["reserve"]["width_um"] - EPSILON]
        report.item("ECO reserve along the east edge", len(reserve) >= 1,
                    ", ".join(f"{b[0]:.1f}..{b[2]:.1f} x {b[1]:.1f}..{b[3]:.1f}" for b in reserve))
    else:
        # no reserve in these targets: no wide soft blockage may keep cells off the east edge either
        wide = [b for b in soft if b[2] >= core[2] - EPSILON and b[2] - b[0] > 2 * layout["mouth_depth_um"]]
        report.item("no ECO reserve, as the targets give", not wide,
                    ", ".join(f"{b[0]:.1f}..{b[2]:.1f} x {b[1]:.1f}..{b[3]:.1f}" for b in wide))

    # the grid stays off the pins: no M5 strap over the pin edge of a macro
    blocked = []
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        edge = x1 if macro["pin_side"] == "west" else x2
        band = (edge - 0.3, y1, edge + 0.3, y2)
        if any(shape[0] == "M5" and overlap(band, shape[1:]) > 0 for shape in design.special):
            blocked.append(macro["name"])
    report.item("power grid clear of the macro pins", bool(design.special) and not blocked,
                f"{len(design.special)} supply shapes read" + (f", over: {', '.join(blocked[:3])}" if blocked else ""))
    return reserve


def pin_centre(pin):
    _, x1, y1, x2, y2 = pin["layers"][0]
    return pin["x"] + (x1 + x2) / 2, pin["y"] + (y1 + y2) / 2


def interface_pins(names, interface):
    return [name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in interface["ports"])]


def check_pins(report, design, targets):
    die = design.die
    pins = {name: pin for name, pin in design.pins.items() if pin["layers"] and name not in ("VDD", "VSS")}
    sides = {}
    off_track = []
    for name, pin in pins.items():
        layer, x1, y1, x2, y2 = pin["layers"][0]
        x, y = pin_centre(pin)
        if pin["x"] + x1 <= die[0] + EPSILON:
            side = "west"
        elif pin["x"] + x2 >= die[2] - EPSILON:
            side = "east"
        elif pin["y"] + y1 <= die[1] + EPSILON:
            side = "south"
        elif pin["y"] + y2 >= die[3] - EPSILON:
            side = "north"
        else:
            side = "inside"
        sides[name] = (side, x, y, layer)
        wanted = targets["pins"]["horizontal_layer"] if side in ("west", "east") else targets["pins"]["vertical_layer"]
        axis = "Y" if side in ("west", "east") else "X"
        start, step = design.tracks.get((layer, axis), (0, 0))
        place = round((y if axis == "Y" else x) * design.units)
        if layer != wanted or step == 0 or (place - start) % step:
            off_track.append(f"{name} ({layer})")
    report.item("pins on M4 and M5 tracks", not off_track, ", ".join(off_track[:3]))

    # the east edge stays free for the ECO, which may give it only the interfaces that it moves there
    interfaces = targets["pins"]["interface"]
    owner = {}
    for interface in interfaces:
        for name in interface_pins(sides, interface):
            owner.setdefault(name, interface)
    allowed = [interface["name"] for interface in interfaces if interface["side"] == "east"]
    east = [name for name, (side, *_) in sides.items() if side == "east" and owner.get(name, {}).get("side") != "east"]
    report.item("no pin on the east edge" + (f" but {', '.join(allowed)}" if allowed else ""), not east, ", ".join(east[:3]))

    for interface in interfaces:
        names = interface_pins(sides, interface)
        wrong = []
        for name in names:
            side, x, y, _ = sides[name]
            length = die[2] if interface["side"] in ("north", "south") else die[3]
            along = x if interface["side"] in ("north", "south") else y
            if side != interface["side"]:
                wrong.append(f"{name} on the {side} edge")
            elif "span" in interface and not (interface["span"][0] * length - EPSILON <= along <= interface["span"][1] * length + EPSILON):
                wrong.append(f"{name} at {along:.1f} um")
            elif "corner" in interface:
                index, sign = CORNERS[interface["corner"]]
                distance = sign * (along - die[index])
                if distance > targets["pins"]["update_corner_um"] + EPSILON:
                    wrong.append(f"{name} {distance:.1f} um from the corner")
        report.item(f"pins of {interface['name']} on the {interface['side']} edge", names and not wrong,
                    f"{len(names)} pins" + (f", {'; '.join(wrong[:3])}" if wrong else ""))
    lost = [name for name in sides if name not in owner]
    report.item("every pin in an interface", not lost, ", ".join(lost[:3]))

    # pins in the order of a table, by edge, from the edge's west or south end
    if "order" in targets["pins"]:
        wanted = table_order(targets["pins"]["order"])
        for side in ("north", "south", "east", "west"):
            here = [name for name, _ in sorted(((name, x if side in ("north", "south") else y)
                                                for name, (edge, x, y, _) in sides.items() if edge == side),
                                               key=lambda item: item[1])]
            wrong = next((f"{a} in the table, {b} here at position {index}" for index, (a, b) in enumerate(zip(wanted[side], here))
                          if a != b), "")
            if not wrong and len(here) != len(wanted[side]):
                wrong = f"{len(wanted[side])} pins in the table, {len(here)} here"
            report.item(f"{side} pins in the order of {targets['pins']['order']}", not wrong,
                        f"{len(here)} pins" + (f"; {wrong}" if wrong else ""))


def table_order(path):
    # signal pins of an abstract's table by edge, in order from the edge's west or south end
    outline = None
    pins = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "outline":
            outline = (float(words[2]), float(words[3]))
        elif words and words[0] == "pin" and words[3] not in ("POWER", "GROUND"):
            pins.append((words[1], *map(float, words[5:9])))
    if outline is None or not pins:
        raise ValueError(f"no outline or no signal pins in {path}")
    sides = {"north": [], "south": [], "east": [], "west": []}
    for name, x1, y1, x2, y2 in pins:
        if x1 <= EPSILON:
            sides["west"].append((y1 + y2, name))
        elif x2 >= outline[0] - EPSILON:
            sides["east"].append((y1 + y2, name))
        elif y1 <= EPSILON:
            sides["south"].append((x1 + x2, name))
        elif y2 >= outline[1] - EPSILON:
            sides["north"].append((x1 + x2, name))
        else:
            raise ValueError(f"{name} lies inside the outline of {path}")
    return {side: [name for _, name in sorted(found)] for side, found in sides.items()}


# buffers and inverters, the clock inverters that repair may place on data nets among them
REPEATER = re.compile(r"(BUF|INV|CKINVDC|HB\dx)")


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        for net, connections in design.nets.items():
            self.loads[net] = []
            for inst, pin in connections:
                if inst == "PIN":
                    if design.pins[pin]["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                master = cells[design.components[inst]["master"]]
                if master["pins"][pin]["direction"] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design.components[inst]["master"]

    def clock_port(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return ""
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            through = "CLK" if (source, "CLK") in self.pin_net else "A"
            net = self.pin_net.get((source, through))
        return ""

    def forward(self, net):
        # loads past buffers and inverters
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst != "PIN" and REPEATER.match(self.master(inst)):
                found += self.forward(self.pin_net.get((inst, "Y")))
            else:
                found.append((inst, pin))
        return found

    def source(self, net):
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN" or not REPEATER.match(self.master(inst)):
                return inst, pin
            net = self.pin_net.get((inst, "A"))
        return None


def check_chains(report, design, cells, targets):
    scan = targets["scan"]
    netlist = Netlist(design, cells)

    flops = [name for name, c in design.components.items() if c["master"].startswith("SDFH")]
    plain = [name for name, c in design.components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.item("every flip-flop a scan flip-flop", flops and not plain,
                f"{len(flops)} scan flip-flops" + (f", {len(plain)} without scan, such as {plain[0]}" if plain else ""))
    clock = {flop: netlist.clock_port(flop) for flop in flops}

    # synchronizer first stages, by structure
    first_stages = set()
    for flop in flops:
        source = netlist.source(netlist.pin_net.get((flop, "D")))
        if source is None:
            continue
        if source[0] != "PIN" and (source[0] not in clock or clock[source[0]] == clock[flop]):
            continue
        loads = [load for load in netlist.forward(netlist.pin_net.get((flop, "QN"))) if load[1] != "SI"]
        if len(loads) == 1 and loads[0][1] == "D" and clock.get(loads[0][0]) == clock[flop]:
            first_stages.add(flop)

    chains = []
    problems = []
    seen = set()
    count = scan["core_chains"] + 1
    for index in range(count):
        port = f"scan_in[{index}]"
        net = design.pins.get(port, {}).get("net")
        chain = []
        ended = False
        while net is not None and len(chain) <= len(flops):
            loads = netlist.forward(net)
            stops = [load for load in loads if load[0] == "PIN" and load[1].startswith("scan_out")]
            nexts = [load for load in loads if load[1] == "SI" and load[0] in clock]
            if stops:
                ended = stops[0][1] == f"scan_out[{index}]"
                if not ended:
                    problems.append(f"chain {index} ends at {stops[0][1]}")
                break
            if len(nexts) != 1:
                problems.append(f"chain {index} has {len(nexts)} scan inputs after {len(chain)} flip-flops")
                break
            flop = nexts[0][0]
            if flop in seen:
                problems.append(f"{flop} is on two chains")
                break
            seen.add(flop)
            chain.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
        if not ended and not problems:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(chain)
    missing = len(flops) - len(seen)
    report.item(f"{count} chains from scan_in to scan_out", not problems and missing == 0,
                f"lengths {min(map(len, chains))} to {max(map(len, chains))}" +
                (f"; {'; '.join(problems[:3])}" if problems else "") + (f"; {missing} flip-flops off every chain" if missing else ""))

    mixed = []
    for index, chain in enumerate(chains):
        clocks = {clock[flop] for flop in chain}
        wanted = scan["ring_clock"] if index == scan["ring_chain"] else scan["core_clock"]
        if clocks != {wanted}:
            mixed.append(f"chain {index} on {', '.join(sorted(clocks)) or 'nothing'}")
    report.item("no chain mixes clocks, chain 8 on ring_clk", not mixed, "; ".join(mixed[:3]))

    ends = [f"chain {index}" for index, chain in enumerate(chains) if chain and chain[-1] in first_stages]
    report.item("no chain ends on a synchronizer's first stage", not ends,
                f"{len(first_stages)} first stages found" + (f", {', '.join(ends)}" if ends else ""))


def check_settings(report, settings, floorplan, targets):
    text = Path(settings).read_text()
    routing = targets["routing"]
    layers = {}
    for kind in ("signal", "clock"):
        match = re.search(rf"^set {kind}_layers (M\d)-(M\d)\s*$", text, re.M)
        layers[kind] = (int(match.group(1)[1:]), int(match.group(2)[1:])) if match else None
    low, high = int(routing["signal_bottom"][1:]), int(routing["signal_top"][1:])
    signal = layers["signal"]
    report.item(f"signal layers {routing['signal_bottom']} to {routing['signal_top']} in the settings",
                signal is not None and signal[0] >= low and signal[1] == high and
                layers["clock"] is not None and layers["clock"][0] >= low and layers["clock"][1] <= high,
                f"signal {signal}, clock {layers['clock']}")
    supply = [floorplan.pins.get(net, {}).get("layers", []) for net in ("VDD", "VSS")]
    report.item(f"supply pins on {routing['supply_pins']}", all(supply) and all(l[0] == routing["supply_pins"] for s in supply for l in s),
                ", ".join(f"{len(s)} shapes" for s in supply))


def placed_figures(report, design, cells, macros, core, reserve, targets):
    unplaced = [name for name, c in design.components.items() if c["status"] == "UNPLACED"]
    report.item("every cell placed", not unplaced, f"{len(design.components)} instances" + (f", {len(unplaced)} unplaced" if unplaced else ""))

    boxes = []
    area = 0.0
    for name, component in design.components.items():
        if SPACER.match(component["master"]):
            continue
        cell = cells[component["master"]]
        width, height = cell["size"]
        area += width * height
        if cell["class"] != "BLOCK":
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.figure("utilization placed", f"{100 * area / core_area:.1f}%")

    row_area = sum((r[2] - r[0]) * 0.27 for r in design.rows)
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    average = cell_area / row_area
    report.figure("standard cell density over the rows", f"{100 * average:.1f}%")

    def density(box):
        rows = sum(overlap(box, (r[0], r[1], r[2], r[1] + 0.27)) for r in design.rows)
        if rows <= 0:
            return None
        return sum(overlap(box, b) for b in boxes) / rows

    for channel in channels_of(macros, core, targets["macros"]["open_space_um"]):
        value = density(channel)
        if value is not None:
            report.figure(f"channel {channel[0]:.1f}..{channel[2]:.1f} x {channel[1]:.1f}..{channel[3]:.1f} density",
                          f"{100 * value:.1f}%")
    for box in reserve:
        value = density(box)
        report.item("ECO reserve below the average density", value is not None and value < average,
                    f"{100 * (value or 0):.1f}% against {100 * average:.1f}%")


def moved_interfaces(targets, eco):
    # each interface that the ECO moves takes its new edge and corner in place of the base's
    interfaces = {interface["name"]: interface for interface in targets["pins"]["interface"]}
    moved = []
    for change in eco["moved"]:
        before = interfaces[change["interface"]]
        after = {"name": before["name"], "ports": before["ports"], "side": change["side"]}
        after.update({key: change[key] for key in ("span", "corner") if key in change})
        targets["pins"]["interface"][targets["pins"]["interface"].index(before)] = after
        moved.append((before, after))
    return moved


def check_against_base(report, design, base, cells, moved):
    report.item("outline and rows as in the base", design.die == base.die and design.rows == base.rows,
                f"die {design.die[2] - design.die[0]:.3f} x {design.die[3] - design.die[1]:.3f} um, {len(design.rows)} rows")

    def macros(source):
        return {name: c for name, c in source.components.items() if cells[c["master"]]["class"] == "BLOCK"}

    before, after = macros(base), macros(design)
    shifted = [name for name in before if after.get(name) != before[name]]
    extra = [name for name in after if name not in before]
    report.item("macros where the base has them", before and not shifted and not extra,
                f"{len(before)} macros" + (f", moved or changed: {', '.join(shifted[:3])}" if shifted else "") +
                (f", not in the base: {', '.join(extra[:3])}" if extra else ""))

    def place(pin):
        return pin["layers"], pin["x"], pin["y"]

    staying = [name for name in base.pins if not any(interface_pins([name], old) for old, _ in moved)]
    shifted = [name for name in staying if name not in design.pins or place(design.pins[name]) != place(base.pins[name])]
    extra = [name for name in design.pins if name not in base.pins]
    report.item("every other pin where the base has it", not shifted and not extra,
                f"{len(staying)} pins" + (f", moved or missing: {', '.join(shifted[:3])}" if shifted else "") +
                (f", not in the base: {', '.join(extra[:3])}" if extra else ""))

    # bit order, counted along each edge from its west or south end
    def order(source, interface):
        axis = 0 if interface["side"] in ("north", "south") else 1
        names = interface_pins([n for n, pin in source.pins.items() if pin["layers"]], interface)
        return sorted(names, key=lambda name: pin_centre(source.pins[name])[axis])

    start = {"north": "west", "south": "west", "east": "south", "west": "south"}
    for old, new in moved:
        first, second = order(base, old), order(design, new)
        wrong = next((f"{a} in the base, {b} here at position {index}" for index, (a, b) in enumerate(zip(first, second))
                      if a != b), "")
        if not wrong and len(first) != len(second):
            wrong = f"{len(first)} pins in the base, {len(second)} here"
        report.item(f"pins of {new['name']} in the base's order", first and not wrong,
                    f"{len(second)} pins from the {start[new['side']]} end of the {new['side']} edge, as from the "
                    f"{start[old['side']]} end of the {old['side']} edge" + (f"; {wrong}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="the floorplan and scan rules, held against the built design")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement, or the routed DEF of the ECO")
    parser.add_argument("--eco", help="targets of the ECO revision, whose DEF is then held against the base's")
    parser.add_argument("--base", help="routed DEF of the base revision, with --eco")
    args = parser.parse_args()
    if (args.eco is None) != (args.base is None):
        parser.error("--eco and --base go together")

    targets = tomllib.loads(Path(args.targets).read_text())
    cells = read_lef(args.lef)
    lef_side = {name: pin_edge(cell) for name, cell in cells.items() if cell["class"] == "BLOCK"}
    report = Report()
    try:
        moved = moved_interfaces(targets, tomllib.loads(Path(args.eco).read_text())) if args.eco else []
        floorplan = Def(args.floorplan)
        placed = Def(args.placed)
        print(f"floorplan {args.floorplan}, placed {args.placed}")
        base = None
        if args.eco:
            base = Def(args.base)
            print(f"ECO revision against the base {args.base}, moved: {', '.join(new['name'] for _, new in moved)}")
        core = check_outline(report, floorplan, cells, targets)
        macros = macro_boxes(placed, cells, lef_side)
        check_macros(report, placed, macros, core, targets, cells)
        reserve = check_keepouts(report, placed, macros, core, targets)
        check_pins(report, placed, targets)
        if base is not None:
            check_against_base(report, placed, base, cells, moved)
        check_chains(report, placed, cells, targets)
        check_settings(report, args.settings, floorplan, targets)
        placed_figures(report, placed, cells, macros, core, reserve, targets)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        line = [frame.lineno for frame in traceback.extract_tb(error.__traceback__) if frame.filename == __file__][-1]
        report.item("check ran to its end", False, f"{type(error).__name__} at line {line}: {error}")
    print(f"{report.failures} failed" if report.failures else "all passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
