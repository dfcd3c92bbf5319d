import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

from design_data import (UNITS, min_channel, natural_key, odb_name, pin_edge, read_connections, read_lef, snap_down, snap_up,
                         unit_of)

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
BACK_TO_BACK_SPACING = 0.018
WRITE_PINS = ("wen_in", "waddr_in", "wdata_in", "wmask_in")
READ_INPUTS = ("ren_in", "raddr_in")


class Misfit(Exception):
    pass


def fail(message):
    sys.exit(f"floorplan: {message}")


def read_tracks(path):
    tracks = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"make_tracks (\S+) .*-y_offset (\S+) -y_pitch (\S+)", line.strip())
        if match and match.group(1) not in tracks:
            tracks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return tracks


def pin_phase(cell, tracks):
    # where the signal pins sit against the tracks of their layer, so that a macro row can put them on the tracks
    for pin in cell["pins"].values():
        if pin["use"] not in ("POWER", "GROUND") and pin["rects"]:
            layer, _, y1, _, y2 = pin["rects"][0]
            offset, pitch = tracks[layer]
            return ((y1 + y2) / 2 - offset) % pitch, pitch
    fail(f"{cell['name']} has no signal pin")


def aligned_row(y, core, phase, downward):
    # the nearest row at or beyond y, going down or up, at which the macro's pins land on their tracks
    for step in range(64):
        row = snap_down(y, core[1], ROW_HEIGHT) - step * ROW_HEIGHT if downward else snap_up(y, core[1], ROW_HEIGHT) + step * ROW_HEIGHT
        offset, pitch = phase
        if abs((row + offset + pitch / 2) % pitch - pitch / 2) < 1e-4:
            return round(row, 4)
    raise Misfit(f"no row near {y:.2f} um puts the macro pins on their tracks")


def vt_suffix(master):
    match = re.match(r"(.+?)(_ASAP7_75t_[A-Z]+)$", master)
    return (match.group(1), match.group(2)) if match else (master, "")


def twin_of(master, twins):
    base, suffix = vt_suffix(master)
    return twins[base] + suffix if base in twins else None


def cell_areas(instances, cells, twins):
    standard = 0.0
    macro = 0.0
    growth = 0.0
    flops = 0
    for name, (master, _) in instances.items():
        if master not in cells:
            fail(f"{name}: no LEF for {master}")
        width, height = cells[master]["size"]
        if cells[master]["class"] == "BLOCK":
            macro += width * height
            continue
        standard += width * height
        twin = twin_of(master, twins)
        if twin:
            growth += cells[twin]["size"][0] * cells[twin]["size"][1] - width * height
            flops += 1
        elif vt_suffix(master)[0].startswith(("DFF", "SDF", "DHL", "DLL")):
            fail(f"{name}: {master} has no scan twin")
    return standard, macro, growth, flops


def size_outline(targets, needed, row_pieces, tap_area, north_height, phase):
    outline = targets["outline"]
    margin = outline["core_margin_um"]
    aspect = outline["aspect"]
    taps = 0.0
    for _ in range(6):
        core_area = (needed + taps) / outline["utilization"]
        die_height = (margin * (aspect + 1) + math.sqrt((margin * (aspect + 1)) ** 2 + aspect * (core_area - 4 * margin * margin))) / aspect
        core_height = die_height - 2 * margin
        core_width = aspect * die_height - 2 * margin
        rows = core_height / ROW_HEIGHT
        per_row = 2 * row_pieces + core_width / (2 * outline["tap_distance_um"])
        taps = rows * per_row * tap_area

    # of the row counts that keep the utilization, take the one whose north macro row lies closest to the edge
    best = None
    for rows in range(round(core_height / ROW_HEIGHT) - 8, round(core_height / ROW_HEIGHT) + 9):
        height = rows * ROW_HEIGHT
        sites = round((aspect * (height + 2 * margin) - 2 * margin) / SITE_WIDTH)
        utilization = (needed + taps) / (sites * SITE_WIDTH * height)
        if abs(utilization - outline["utilization"]) > outline["utilization_tolerance"] / 2:
            continue
        core = (margin, margin, margin + sites * SITE_WIDTH, margin + height)
        gap = core[3] - north_height - aligned_row(core[3] - north_height, core, phase, True)
        score = (round(gap / ROW_HEIGHT), abs(utilization - outline["utilization"]))
        if best is None or score < best[0]:
            best = (score, rows, sites)
    if best is None:
        fail("no row count gives the utilization")
    _, rows, sites = best
    core = (margin, margin, round(margin + sites * SITE_WIDTH, 4), round(margin + rows * ROW_HEIGHT, 4))
    return core, rows, sites, taps


def smallest_outline(targets, needed, row_pieces, tap_area, heights, attempt):
    # Rows are added one at a time from the stacked macro heights up, with the die at 3:2, until the arrangement
    # holds every rule and the cells fit under the utilization ceiling. The misfit of the last row count that
    # failed names the rule that binds.
    outline = targets["outline"]
    margin = outline["core_margin_um"]
    aspect = outline["aspect"]
    per_site = SITE_WIDTH
    misfit = None
    for rows in range(math.floor(heights / ROW_HEIGHT), math.floor(heights / ROW_HEIGHT) + 400):
        height = rows * ROW_HEIGHT
        sites = round((aspect * (height + 2 * margin) - 2 * margin) / per_site)
        core = (margin, margin, round(margin + sites * per_site, 4), round(margin + height, 4))
        per_row = 2 * row_pieces + (core[2] - core[0]) / (2 * outline["tap_distance_um"])
        taps = rows * per_row * tap_area
        utilization = (needed + taps) / ((core[2] - core[0]) * height)
        try:
            plan = attempt(core)
            if utilization > outline["max_utilization"]:
                raise Misfit(f"the cells fill {100 * utilization:.1f}% of the core, over {100 * outline['max_utilization']:.0f}%")
        except Misfit as error:
            misfit = (rows, core, str(error))
            continue
        return core, rows, sites, taps, plan, misfit
    fail("no outline up to 400 rows above the macro stack holds every rule")


def abstract_outline(path):
    # the outline line of an abstract's table: cell, width and height in um, class
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "outline":
            return float(words[2]), float(words[3])
    fail(f"no outline in {path}")


def fixed_outline(targets, needed, row_pieces, tap_area, die_size):
    # the rows and sites that fill a given die inside the core margin
    outline = targets["outline"]
    margin = outline["core_margin_um"]
    rows = round((die_size[1] - 2 * margin) / ROW_HEIGHT)
    sites = round((die_size[0] - 2 * margin) / SITE_WIDTH)
    core = (margin, margin, round(margin + sites * SITE_WIDTH, 4), round(margin + rows * ROW_HEIGHT, 4))
    if abs(core[2] + margin - die_size[0]) > 1e-6 or abs(core[3] + margin - die_size[1]) > 1e-6:
        fail(f"the die {die_size[0]:.3f} x {die_size[1]:.3f} um is no whole number of rows and sites inside the margin")
    per_row = 2 * row_pieces + (core[2] - core[0]) / (2 * outline["tap_distance_um"])
    taps = rows * per_row * tap_area
    return core, rows, sites, taps


def find_macros(instances, cells):
    found = {unit: [] for unit in UNITS}
    for name, (master, _) in instances.items():
        if cells[master]["class"] != "BLOCK":
            continue
        unit = unit_of(name)
        if unit is None or UNITS[unit][0] != master:
            fail(f"macro {name} ({master}) belongs to no known unit")
        found[unit].append(name)
    for unit, (master, count) in UNITS.items():
        if len(found[unit]) != count:
            fail(f"{count} {master} expected in {unit}, found {len(found[unit])}")
        found[unit].sort(key=natural_key)
    return found


def table_key(name):
    indexes = [int(number) for number in re.findall(r"\[(\d+)\]", name)]
    half = 0 if re.search(r"(^|[._])low", name) else 1 if re.search(r"(^|[._])high", name) else 2
    return (indexes[0] if indexes else 0, half, natural_key(name))


def direction_order(names):
    # base first, then the tagged tables in order, low half ahead of high
    base = [name for name in names if re.search(r"(^|[._])base", name)] or names[:1]
    tagged = sorted((name for name in names if name not in base), key=table_key)
    return base + tagged


def half_order(names):
    return sorted(names, key=lambda name: (0 if re.search(r"(^|[._])low", name) else 1 if re.search(r"(^|[._])high", name) else 2,
                                           natural_key(name)))


def macro_demand(instances, cells, twins):
    # per macro: live write pins, the registers behind them with the inverters and buffers between, the distinct
    # nets that reach its inputs, and its read width
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                for net in nets:
                    drivers[net] = name

    def register_of(net):
        chain = 0.0
        for _ in range(8):
            name = drivers.get(net)
            if name is None:
                return None, chain
            master, pins = instances[name]
            base = vt_suffix(master)[0]
            if base.startswith(("DFF", "SDF")):
                twin = twin_of(master, twins) or master
                return name, chain + cells[twin]["size"][0] * cells[twin]["size"][1]
            if not re.match(r"(BUF|INV)", base) or "A" not in pins:
                return None, chain
            chain += cells[master]["size"][0] * cells[master]["size"][1]
            net = pins["A"][0]
        return None, chain

    demand = {}
    for name, (master, pins) in instances.items():
        if cells[master]["class"] != "BLOCK":
            continue
        live = [net for pin in WRITE_PINS for net in pins.get(pin, []) if not re.match(r"\d*'", net)
                and net in drivers and not instances[drivers[net]][0].startswith("TIE")]
        registers = {}
        for net in set(live):
            register, area = register_of(net)
            if register is not None:
                registers[register] = (area, live.count(net))
        inputs = {net for pin in WRITE_PINS + READ_INPUTS for net in pins.get(pin, []) if net in drivers
                  and not instances[drivers[net]][0].startswith("TIE")}
        demand[name] = {"write_pins": len(live), "registers": registers, "inputs": inputs,
                        "read_width": len(pins.get("rdata_out", []))}
    return demand


def kind_of(names):
    # channels of one kind serve the same number of macros of one unit, such as the four tagged tables
    return (unit_of(names[0]), len(names))


def measured_size(names, height, rules, halo):
    # The placed cells of the busiest channel of the kind in the measured design, and its hold buffers with the
    # margin, over the macro height at the planned occupancy. Twin channels carry the same logic, and the placer
    # spreads it unevenly between them, so each is sized for the fullest.
    kind = kind_of(names)
    alike = [c for c in rules["measured"] if kind_of(c["macros"]) == kind]
    if not alike:
        fail(f"no measured channel of the kind of {names[0]}")
    placed = max(c["placed_um2"] for c in alike)
    hold = max(c["hold_buffer_um2"] for c in alike) * (1 + rules["hold_buffer_margin"])
    buffers = max(c["hold_buffers"] for c in alike)
    area = placed + hold
    rows = max(area / (rules["occupancy"] * height), rules["min_rows_um"])
    width = snap_up(rows + 2 * halo, 0.0, SITE_WIDTH)
    return {"macros": names, "write_pins": None, "registers": None, "placed_um2": round(placed, 1),
            "hold_buffers": round(buffers, 1), "area_um2": round(area, 1), "width": round(width, 4),
            "occupancy": round(area / ((width - 2 * halo) * height), 3)}


def channel_size(names, demand, height, cells, rules, halo):
    # write registers (shared ones by their share of pins) and the hold buffers of every live write pin, over
    # the macro height at the planned occupancy; the halos on both sides stay free for the pin wires
    if "measured" in rules:
        return measured_size(names, height, rules, halo)
    buffer = cells[rules["hold_buffer"]]["size"]
    pins = sum(demand[name]["write_pins"] for name in names)
    hold = pins * rules["hold_buffers_per_input"] * buffer[0] * buffer[1]
    owners = {}
    for name in names:
        for register, (area, count) in demand[name]["registers"].items():
            owners.setdefault(register, [area, 0])[1] += count
    total_pins = {}
    for record in demand.values():
        for register, (_, count) in record["registers"].items():
            total_pins[register] = total_pins.get(register, 0) + count
    registers = sum(area * count / total_pins[register] for register, (area, count) in owners.items())
    area = hold + registers
    rows = max(area / (rules["occupancy"] * height), rules["min_rows_um"])
    width = snap_up(rows + 2 * halo, 0.0, SITE_WIDTH)
    return {"macros": names, "write_pins": pins, "registers": round(sum(c / total_pins[r] for r, (_, c) in owners.items()), 1),
            "area_um2": round(area, 1), "width": round(width, 4),
            "occupancy": round(area / ((width - 2 * halo) * height), 3)}


def place_run(items, anchor, start, y, core, cells, lef_side):
    # items run west to east: ("channel", size) or (instance, master, pin side); anchor "west" starts at start,
    # "east" ends at start
    widths = [item[1]["width"] if item[0] == "channel" else cells[item[1]]["size"][0] for item in items]
    # Macros that stand back to back keep their M1 to M3 obstructions a spacing apart, since the site grid alone
    # leaves them 10 nm apart. Each such pair costs one site more.
    pairs = sum(1 for first, second in zip(items, items[1:]) if first[0] != "channel" and second[0] != "channel")
    x = snap_up(start, core[0], SITE_WIDTH) if anchor == "west" else \
        snap_down(start - sum(widths) - pairs * SITE_WIDTH, core[0], SITE_WIDTH)
    placed = []
    channels = []
    previous = None
    for item, width in zip(items, widths):
        if item[0] == "channel":
            channels.append((x, width, item[1]))
            x += width
            previous = item
            continue
        name, master, side = item
        if previous is not None and previous[0] != "channel":
            x += BACK_TO_BACK_SPACING
        previous = item
        x = snap_up(x, core[0], SITE_WIDTH)
        orient = "R0" if side == lef_side[master] else "MY"
        placed.append({"name": name, "master": master, "x": round(x, 4), "y": round(y, 4),
                       "width": cells[master]["size"][0], "height": cells[master]["size"][1],
                       "orient": orient, "pin_side": side})
        x += width
    if placed[0]["x"] < core[0] - 1e-6 or placed[-1]["x"] + placed[-1]["width"] > core[2] + 1e-6:
        raise Misfit("a macro row leaves the core")
    boxes = []
    for x, width, size in channels:
        low = min(m["y"] for m in placed if m["name"] in size["macros"])
        high = max(m["y"] + m["height"] for m in placed if m["name"] in size["macros"])
        boxes.append(dict(size, box=[round(x, 4), round(low, 4), round(x + width, 4), round(high, 4)]))
    return placed, boxes


def arrange(core, macros, cells, lef_side, phases, demand, targets):
    layout = targets["macros"]
    rules = targets["channels"]
    halo = layout["halo_um"]
    big, middle, small = "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"
    height = cells[big]["size"][1]

    masters = {name: UNITS[unit][0] for unit, names in macros.items() for name in names}

    def channel(*names):
        return ("channel", channel_size(list(names), demand, cells[masters[names[0]]]["size"][1], cells, rules, halo))

    btb = macros["btb"]
    direction = direction_order(macros["dir"])
    base, tagged = direction[0], direction[1:]
    side = half_order(macros["side"])
    checkpoint = macros["checkpoint"]

    # north row: target buffer ways 0 to 3 west of the select and 4 to 7 east, ways 3 and 4 facing it, the outer
    # ways facing a channel along the core edge
    north_y = aligned_row(core[3] - height, core, phases[big], True)
    placed, channels = place_run([channel(btb[0]), (btb[0], big, "west"), (btb[1], big, "east"), channel(btb[1], btb[2]),
                                  (btb[2], big, "west"), (btb[3], big, "east")], "west", core[0], north_y, core, cells, lef_side)
    more, boxes = place_run([(btb[4], big, "west"), (btb[5], big, "east"), channel(btb[5], btb[6]),
                             (btb[6], big, "west"), (btb[7], big, "east"), channel(btb[7])], "east", core[2], north_y, core, cells, lef_side)
    placed += more
    channels += boxes
    select = [placed[3]["x"] + placed[3]["width"], north_y, placed[4]["x"], core[3]]
    if select[2] - select[0] < layout["select_width_um"]:
        raise Misfit(f"the select region is {select[2] - select[0]:.1f} um wide, under {layout['select_width_um']}")

    # south-west: the side lookup halves face each other with their backs on the west edge and on the checkpoint,
    # whose first two macros face each other and whose third faces the redirect registers
    south_y = max(aligned_row(core[1], core, phases[master], False) for master in (middle, small))
    more, boxes = place_run([(side[0], middle, "east"), channel(side[0], side[1]), (side[1], middle, "west"),
                             (checkpoint[0], small, "east"), channel(checkpoint[0], checkpoint[1]), (checkpoint[1], small, "west"),
                             (checkpoint[2], small, "east")], "west", core[0], south_y, core, cells, lef_side)
    placed += more
    channels += boxes
    side_end = more[1]["x"] + more[1]["width"]
    checkpoint_top = max(m["y"] + m["height"] for m in more if m["master"] == small)

    # second row: each tagged table's halves face each other across the channel of their compare; tables 1 and 2
    # start east of the side lookup, which is too tall to stand under the row, and the base faces the centre with
    # its back on table 3
    second_y = aligned_row(north_y - targets["gaps"]["north_um"] - height, core, phases[big], True)
    more, boxes = place_run([(tagged[0], big, "east"), channel(tagged[0], tagged[1]), (tagged[1], big, "west"),
                             (tagged[2], big, "east"), channel(tagged[2], tagged[3]), (tagged[3], big, "west")],
                            "west", side_end, second_y, core, cells, lef_side)
    placed += more
    channels += boxes
    west_end = more[-1]["x"] + more[-1]["width"]
    more, boxes = place_run([(base, big, "west"), (tagged[4], big, "east"), channel(tagged[4], tagged[5]), (tagged[5], big, "west"),
                             (tagged[6], big, "east"), channel(tagged[6], tagged[7]), (tagged[7], big, "west")],
                            "east", core[2], second_y, core, cells, lef_side)
    placed += more
    channels += boxes
    centre = [west_end, second_y, more[0]["x"], second_y + height]
    if centre[2] - centre[0] < layout["open_space_um"]:
        raise Misfit(f"the centre between the second row's parts is {centre[2] - centre[0]:.1f} um, under {layout['open_space_um']}")
    if second_y - checkpoint_top < targets["gaps"]["south_um"]:
        raise Misfit(f"the second row leaves {second_y - checkpoint_top:.1f} um above the checkpoint, under {targets['gaps']['south_um']:.1f}")
    if second_y < core[1] + height / 2:
        raise Misfit("the second row reaches the south edge")

    # the ECO reserve runs along the east edge from above the update registers to the second row
    reserve_box = None
    if "reserve" in targets:
        reserve = targets["reserve"]
        reserve_box = [round(core[2] - reserve["width_um"], 4), round(core[1] + reserve["bottom_um"], 4), core[2],
                       round(second_y - halo, 4)]
        if reserve_box[3] - reserve_box[1] < reserve["min_height_um"]:
            raise Misfit(f"the ECO reserve is {reserve_box[3] - reserve_box[1]:.1f} um tall, under {reserve['min_height_um']:.1f}")

    return {"macros": placed, "channels": channels, "north_y": north_y, "second_y": second_y, "south_y": south_y,
            "select": select, "centre": centre, "reserve": reserve_box,
            "gaps": {"north": round(north_y - second_y - height, 4), "south": round(second_y - checkpoint_top, 4)}}


def row_pieces(plan, core, halo):
    # row pieces left between the macros and their halos, each closed by two endcaps
    pieces = 0
    rows = round((core[3] - core[1]) / ROW_HEIGHT)
    for row in range(rows):
        low = core[1] + row * ROW_HEIGHT
        cuts = sorted((m["x"] - halo, m["x"] + m["width"] + halo) for m in plan["macros"]
                      if m["y"] - halo < low + ROW_HEIGHT and m["y"] + m["height"] + halo > low)
        x = core[0]
        for start, end in cuts:
            if start > x + SITE_WIDTH:
                pieces += 1
            x = max(x, end)
        if x < core[2] - SITE_WIDTH:
            pieces += 1
    return pieces / rows


def crossing_demand(names, demand):
    # nets that leave a group of macros for the centre: their distinct inputs and one read word
    inputs = set()
    for name in names:
        inputs |= demand[name]["inputs"]
    return len(inputs) + max(demand[name]["read_width"] for name in names)


def size_gaps(targets, macros, demand, tracks):
    # a gap between macro rows carries the nets that leave the rows' channels on its horizontal tracks, of which
    # only a share is free
    gaps = targets["gaps"]
    per_um = sum(1.0 / tracks[layer][1] for layer in gaps["layers"]) * gaps["track_share"]
    btb = macros["btb"]
    north = max(crossing_demand(btb[:4], demand), crossing_demand(btb[4:], demand))
    south = crossing_demand(macros["checkpoint"], demand)
    gaps["north_um"] = max(north / per_um, 2 * targets["macros"]["halo_um"] + targets["channels"]["min_rows_um"])
    gaps["south_um"] = max(south / per_um, 2 * targets["macros"]["halo_um"] + targets["channels"]["min_rows_um"])
    return {"tracks_per_um": round(per_um, 2), "north_nets": north, "south_nets": south,
            "north_um": round(gaps["north_um"], 2), "south_um": round(gaps["south_um"], 2)}


def main():
    parser = argparse.ArgumentParser(description="outline, macro places and keep-outs from the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    targets = tomllib.loads(Path(args.targets).read_text())
    cells = read_lef(args.lef)
    instances = read_connections(args.netlist)
    if not instances:
        fail(f"no instances in {args.netlist}")
    outline = targets["outline"]
    twins = targets["scan"]["twins"]
    layout = targets["macros"]
    rules = targets["channels"]

    # what the channels, gaps and reserve must hold
    standard, macro_area, growth, flops = cell_areas(instances, cells, twins)
    macros = find_macros(instances, cells)
    demand = macro_demand(instances, cells, twins)
    buffer = cells[rules["hold_buffer"]]["size"]
    tap = cells[outline["tap_cell"]]["size"]
    rules["min_rows_um"] = min_channel(cells, targets) - 2 * layout["halo_um"]
    tracks = read_tracks(args.tracks)
    gaps = size_gaps(targets, macros, demand, tracks)
    if "reserve" in targets:
        reserve = targets["reserve"]
        eco_cells = reserve["eco_share"] * len([1 for master, _ in instances.values() if cells[master]["class"] != "BLOCK"])
        reserve["min_height_um"] = eco_cells * buffer[0] * buffer[1] / (reserve["density"] * reserve["width_um"])
    if "measured" in rules:
        measured = Path(rules["measured"])
        rules["measured"] = tomllib.loads(measured.read_text())["channel"]
        print(f"channels sized from {measured}: the fullest placed channel of each kind, its hold buffers "
              f"{1 + rules['hold_buffer_margin']:g} times, at {100 * rules['occupancy']:.0f}% of the rows")

    lef_side = {master: pin_edge(cells[master]) for master, _ in UNITS.values()}
    for master, side in lef_side.items():
        if side not in ("west", "east"):
            fail(f"{master} has its pins on the {side} edge; the rows expect a long vertical pin edge")
    big = "fakeregfile_128x64"
    phases = {master: pin_phase(cells[master], tracks) for master, _ in UNITS.values()}

    # outline and arrangement, with the row pieces counted again on the arrangement; the same arrangement must
    # also fit the outlines of the size margin's less and more standard-cell area. An outline taken from an
    # abstract is fixed, so only its own arrangement is made. The smallest outline is searched on the netlist's
    # own area, and the margin's areas must then fit in it.
    die_size = abstract_outline(outline["abstract"]) if "abstract" in outline else None
    smallest = outline.get("fit") == "smallest"
    size_margin = outline.get("size_margin", 0.1)
    results = {}
    binding = None

    def attempt(core):
        return arrange(core, macros, cells, lef_side, phases, demand, targets)

    stack = sum(cells[master]["size"][1] for master in (big, big, "fakeregfile_32x46"))
    for scale in (1.0,) if die_size else (1.0, 1.0 - size_margin, 1.0 + size_margin):
        needed = (standard + growth) * scale + macro_area
        pieces = outline["row_pieces"]
        for _ in range(3):
            if die_size:
                core, rows, sites, taps = fixed_outline(targets, needed, pieces, tap[0] * tap[1], die_size)
            elif smallest and scale == 1.0:
                core, rows, sites, taps, plan, binding = smallest_outline(targets, needed, pieces, tap[0] * tap[1], stack, attempt)
            elif smallest:
                core, rows, sites = results[1.0][:3]
                per_row = 2 * pieces + (core[2] - core[0]) / (2 * outline["tap_distance_um"])
                taps = rows * per_row * tap[0] * tap[1]
            else:
                core, rows, sites, taps = size_outline(targets, needed, pieces, tap[0] * tap[1], cells[big]["size"][1], phases[big])
            try:
                plan = attempt(core)
                utilization = (needed + taps) / ((core[2] - core[0]) * (core[3] - core[1]))
                if smallest and utilization > outline["max_utilization"]:
                    raise Misfit(f"the cells fill {100 * utilization:.1f}% of the core, over {100 * outline['max_utilization']:.0f}%")
            except Misfit as error:
                fail(f"with {scale:.0%} of the standard-cell area (core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um): {error}")
            counted = row_pieces(plan, core, layout["halo_um"])
            if abs(counted - pieces) < 0.05:
                break
            pieces = counted
        results[scale] = (core, rows, sites, taps, needed, plan)
        reserve_text = "no ECO reserve" if plan["reserve"] is None else \
            f"ECO reserve {plan['reserve'][3] - plan['reserve'][1]:.1f} um tall"
        print(f"{scale:.0%} of the standard cells: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, select "
              f"{plan['select'][2] - plan['select'][0]:.1f} um, centre {plan['centre'][2] - plan['centre'][0]:.1f} um, "
              f"gaps {plan['gaps']['north']:.1f} and {plan['gaps']['south']:.1f} um, {reserve_text}, utilization "
              f"{100 * (needed + taps) / ((core[2] - core[0]) * (core[3] - core[1])):.1f}%")
    if smallest:
        rows = results[1.0][1]
        if binding is None:
            fail(f"the search started at {rows} rows, which already fit, so no rule was seen to bind")
        print(f"smallest outline at {rows} rows; binding rule, at {binding[0]} rows (core {binding[1][2] - binding[1][0]:.3f} x "
              f"{binding[1][3] - binding[1][1]:.3f} um): {binding[2]}")

    core, rows, sites, taps, needed, plan = results[1.0]
    margin = outline["core_margin_um"]
    die = (0.0, 0.0, round(core[2] + margin, 4), round(core[3] + margin, 4))
    print(f"standard cells {standard:.0f} um2, {flops} flip-flops, scan growth {growth:.0f} um2, "
          f"taps about {taps:.0f} um2, macros {macro_area:.0f} um2")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({rows} rows of {sites} sites), "
          f"die {die[2]:.3f} x {die[3]:.3f} um, expected utilization {100 * (needed + taps) / ((core[2] - core[0]) * (core[3] - core[1])):.1f}%")
    print(f"gaps need {gaps['north_um']:.1f} um under the north row ({gaps['north_nets']} nets) and "
          f"{gaps['south_um']:.1f} um over the checkpoint ({gaps['south_nets']} nets) at {gaps['tracks_per_um']} tracks an um")
    for channel in plan["channels"]:
        x1, y1, x2, y2 = channel["box"]
        if channel["write_pins"] is None:
            print(f"channel {x1:.1f}..{x2:.1f} x {y1:.1f}..{y2:.1f}: {channel['placed_um2']} um2 placed and "
                  f"{channel['hold_buffers']} hold buffers measured, {channel['area_um2']} um2 with the margin, "
                  f"{channel['width']:.2f} um wide, {100 * channel['occupancy']:.0f}% of its rows")
            continue
        print(f"channel {x1:.1f}..{x2:.1f} x {y1:.1f}..{y2:.1f}: {channel['write_pins']} write pins, {channel['registers']} "
              f"registers, {channel['area_um2']} um2, {channel['width']:.2f} um wide, {100 * channel['occupancy']:.0f}% of its rows")

    # keep-outs: soft blockages over the open ends of each channel, and the ECO reserve
    mouths = []
    depth = layout["mouth_depth_um"]
    for channel in plan["channels"]:
        x1, y1, x2, y2 = channel["box"]
        if y1 > core[1] + layout["halo_um"]:
            mouths.append([x1, y1, x2, round(y1 + depth, 4)])
        if y2 < core[3] - layout["halo_um"]:
            mouths.append([x1, round(y2 - depth, 4), x2, y2])
    mouths.sort()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = f"# generated by flow/floorplan.py from {args.netlist}\n"
    (out / "outline.tcl").write_text(
        source + f"initialize_floorplan -site {outline['site']} "
        f"-die_area {{{' '.join(f'{v:g}' for v in die)}}} -core_area {{{' '.join(f'{v:g}' for v in core)}}}\n")
    lines = [source]
    for macro in plan["macros"]:
        lines.append(f"place_macro -macro_name {{{odb_name(macro['name'])}}} "
                     f"-location {{{macro['x']:g} {macro['y']:g}}} -orientation {macro['orient']}\n")
    (out / "macros.tcl").write_text("".join(lines))
    lines = [source]
    for box in mouths + ([plan["reserve"]] if plan["reserve"] else []):
        lines.append(f"create_blockage -region {{{' '.join(f'{v:g}' for v in box)}}} -soft\n")
    (out / "keepouts.tcl").write_text("".join(lines))
    (out / "channels.tcl").write_text(source + "set channels {\n" +
                                      "".join(f"  {{{' '.join(f'{v:g}' for v in c['box'])}}}\n" for c in plan["channels"]) + "}\n" +
                                      f"set channel_density {round(100 * rules['occupancy'])}\n" +
                                      (f"set place_density {targets['placement']['density']}\n" if "placement" in targets else ""))

    if binding:
        plan["binding"] = {"rows": binding[0], "core": [round(v, 3) for v in binding[1]], "rule": binding[2]}
    if "grid" in targets:
        (out / "grid.tcl").write_text(source + f"set own_grid_cells {{{' '.join(targets['grid']['own_grid_cells'])}}}\n")
    else:
        (out / "grid.tcl").unlink(missing_ok=True)
    plan.update({"die": die, "core": core, "rows": rows, "sites": sites, "mouths": mouths, "gap_demand": gaps,
                 "min_channel_um": round(2 * layout["halo_um"] + rules["min_rows_um"], 4),
                 "margins": {f"{scale:.1f}": {"core": [round(v, 3) for v in result[0]], "select": result[5]["select"],
                                              "centre": result[5]["centre"], "gaps": result[5]["gaps"],
                                              "reserve": result[5]["reserve"]} for scale, result in results.items()}})
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")


if __name__ == "__main__":
    main()
