import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

from design_data import UNITS, natural_key, odb_name, pin_edge, read_lef, read_netlist, snap_down, snap_up, unit_of

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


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
    fail(f"no row near {y:.2f} um puts the macro pins on their tracks")


def vt_suffix(master):
    match = re.match(r"(.+?)(_ASAP7_75t_[A-Z]+)$", master)
    return (match.group(1), match.group(2)) if match else (master, "")


def cell_areas(instances, cells, twins):
    standard = 0.0
    macro = 0.0
    growth = 0.0
    flops = 0
    for master, name in instances:
        if master not in cells:
            fail(f"{name}: no LEF for {master}")
        width, height = cells[master]["size"]
        if cells[master]["class"] == "BLOCK":
            macro += width * height
            continue
        standard += width * height
        base, suffix = vt_suffix(master)
        if base in twins:
            twin = cells[twins[base] + suffix]["size"]
            growth += twin[0] * twin[1] - width * height
            flops += 1
        elif base.startswith(("DFF", "SDF", "DHL", "DLL")):
            fail(f"{name}: {master} has no scan twin")
    return standard, macro, growth, flops


def size_outline(targets, standard, macro, growth, tap_area, north_height, phase):
    outline = targets["outline"]
    margin = outline["core_margin_um"]
    aspect = outline["aspect"]
    taps = 0.0
    for _ in range(6):
        core_area = (standard + growth + macro + taps) / outline["utilization"]
        die_height = (margin * (aspect + 1) + math.sqrt((margin * (aspect + 1)) ** 2 + aspect * (core_area - 4 * margin * margin))) / aspect
        core_height = die_height - 2 * margin
        core_width = aspect * die_height - 2 * margin
        rows = core_height / ROW_HEIGHT
        per_row = 2 * outline["row_pieces"] + core_width / (2 * outline["tap_distance_um"])
        taps = rows * per_row * tap_area

    # of the row counts that keep the utilization, take the one whose north macro row lies closest to the edge
    best = None
    needed = standard + growth + macro + taps
    for rows in range(round(core_height / ROW_HEIGHT) - 8, round(core_height / ROW_HEIGHT) + 9):
        height = rows * ROW_HEIGHT
        sites = round((aspect * (height + 2 * margin) - 2 * margin) / SITE_WIDTH)
        utilization = needed / (sites * SITE_WIDTH * height)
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
    return sites * SITE_WIDTH, rows * ROW_HEIGHT, rows, sites, taps


def find_macros(instances, cells):
    found = {unit: [] for unit in UNITS}
    for master, name in instances:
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


def place_group(items, anchor, y, core, cells, lef_side):
    # items run west to east: ("gap", width) or (instance, master, pin side)
    widths = [item[1] if item[0] == "gap" else cells[item[1]]["size"][0] for item in items]
    x = core[0] if anchor == "west" else core[2] - sum(widths)
    x = snap_up(x, core[0], SITE_WIDTH) if anchor == "west" else snap_down(x, core[0], SITE_WIDTH)
    placed = []
    for item, width in zip(items, widths):
        if item[0] == "gap":
            x += width
            continue
        name, master, side = item
        x = snap_up(x, core[0], SITE_WIDTH)
        orient = "R0" if side == lef_side[master] else "MY"
        placed.append({"name": name, "master": master, "x": round(x, 4), "y": round(y, 4),
                       "width": cells[master]["size"][0], "height": cells[master]["size"][1],
                       "orient": orient, "pin_side": side})
        x += width
    if placed[-1]["x"] + placed[-1]["width"] > core[2] + 1e-6:
        fail("a macro row does not fit the core")
    return placed


def channels_of(macros, core):
    # the free stretch in front of each pin edge, up to the next macro or the core edge
    found = []
    for macro in macros:
        low, high = macro["y"], macro["y"] + macro["height"]
        if macro["pin_side"] == "west":
            start = macro["x"]
            facing = [m for m in macros if m["x"] + m["width"] <= start + 1e-6 and m["y"] < high and m["y"] + m["height"] > low]
            end = max([m["x"] + m["width"] for m in facing], default=core[0])
            box = (end, low, start, high)
        else:
            start = macro["x"] + macro["width"]
            facing = [m for m in macros if m["x"] >= start - 1e-6 and m["y"] < high and m["y"] + m["height"] > low]
            end = min([m["x"] for m in facing], default=core[2])
            box = (start, low, end, high)
        found.append({"macro": macro["name"], "box": [round(v, 4) for v in box], "width": round(box[2] - box[0], 4)})
    return found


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
    _, instances = read_netlist(args.netlist)
    if not instances:
        fail(f"no instances in {args.netlist}")

    # outline
    standard, macro_area, growth, flops = cell_areas(instances, cells, targets["scan"]["twins"])
    tap = cells[targets["outline"]["tap_cell"]]["size"]
    tracks = read_tracks(args.tracks)
    big = "fakeregfile_128x64"
    phases = {master: pin_phase(cells[master], tracks) for master, _ in UNITS.values()}
    core_width, core_height, rows, sites, taps = size_outline(targets, standard, macro_area, growth, tap[0] * tap[1],
                                                              cells[big]["size"][1], phases[big])
    margin = targets["outline"]["core_margin_um"]
    die = (0.0, 0.0, round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4))
    core = (margin, margin, round(margin + core_width, 4), round(margin + core_height, 4))
    expected = (standard + growth + macro_area + taps) / (core_width * core_height)
    print(f"standard cells {standard:.0f} um2, {flops} flip-flops, scan growth {growth:.0f} um2, "
          f"taps about {taps:.0f} um2, macros {macro_area:.0f} um2")
    print(f"core {core_width:.3f} x {core_height:.3f} um ({rows} rows of {sites} sites), "
          f"die {die[2]:.3f} x {die[3]:.3f} um, expected utilization {100 * expected:.1f}%")

    # macro rows
    macros = find_macros(instances, cells)
    lef_side = {master: pin_edge(cells[master]) for master, _ in UNITS.values()}
    for master, side in lef_side.items():
        if side not in ("west", "east"):
            fail(f"{master} has its pins on the {side} edge; the rows expect a long vertical pin edge")
    layout = targets["macros"]
    shared = ("gap", layout["shared_channel_um"])
    single = ("gap", layout["single_channel_um"])
    btb = macros["btb"]
    direction = direction_order(macros["dir"])
    side = half_order(macros["side"])
    checkpoint = macros["checkpoint"]

    height = cells[big]["size"][1]
    north_y = aligned_row(core[3] - height, core, phases[big], True)
    second_y = aligned_row(north_y - layout["row_gap_um"] - height, core, phases[big], True)
    south_y = max(aligned_row(core[1], core, phases[master], False) for master in ("fakeregfile_64x64", "fakeregfile_32x46"))
    base, tagged = direction[0], direction[1:]

    # target buffer ways 0 to 3 west of the select, 4 to 7 east, way 3 and way 4 facing it
    placed = place_group([single, (btb[0], big, "west"), (btb[1], big, "east"), shared,
                          (btb[2], big, "west"), (btb[3], big, "east")], "west", north_y, core, cells, lef_side)
    placed += place_group([(btb[4], big, "west"), (btb[5], big, "east"), shared,
                           (btb[6], big, "west"), (btb[7], big, "east"), single], "east", north_y, core, cells, lef_side)

    # the halves of tables 1 to 3 share a channel, where their tag compare sits; table 4 faces the centre from
    # both sides and the base takes the east edge channel
    placed += place_group([(tagged[0], big, "east"), shared, (tagged[1], big, "west"), (tagged[2], big, "east"), shared,
                           (tagged[3], big, "west"), (tagged[6], big, "east")], "west", second_y, core, cells, lef_side)
    placed += place_group([(tagged[7], big, "west"), (tagged[4], big, "east"), shared,
                           (tagged[5], big, "west"), (base, big, "east"), single], "east", second_y, core, cells, lef_side)

    # side lookup halves share a channel, the checkpoint faces the redirect registers
    small = "fakeregfile_32x46"
    placed += place_group([(side[0], "fakeregfile_64x64", "east"), shared, (side[1], "fakeregfile_64x64", "west"),
                           (checkpoint[0], small, "east"), shared, (checkpoint[1], small, "west"),
                           (checkpoint[2], small, "east")], "west", south_y, core, cells, lef_side)

    south_top = max(m["y"] + m["height"] for m in placed if m["y"] < second_y)
    if second_y - south_top < layout["south_gap_um"]:
        fail(f"the second macro row leaves {second_y - south_top:.1f} um above the south-west macros, "
             f"under {layout['south_gap_um']}")

    centre = [m for m in placed if abs(m["y"] - north_y) < 1e-6]
    west_end = max(m["x"] + m["width"] for m in centre if m["x"] < (core[0] + core[2]) / 2)
    east_start = min(m["x"] for m in centre if m["x"] > (core[0] + core[2]) / 2)
    if east_start - west_end < layout["select_width_um"]:
        fail(f"the select region is {east_start - west_end:.1f} um wide, under {layout['select_width_um']}")

    # keep-outs: soft blockages over the open ends of each channel, and the ECO reserve
    channels = channels_of(placed, core)
    mouths = []
    depth = layout["mouth_depth_um"]
    for channel in channels:
        x1, y1, x2, y2 = channel["box"]
        if x2 - x1 > layout["shared_channel_um"] + layout["channel_tolerance_um"]:
            continue
        if y1 > core[1] + layout["halo_um"]:
            mouths.append([x1, y1, x2, y1 + depth])
        if y2 < core[3] - layout["halo_um"]:
            mouths.append([x1, y2 - depth, x2, y2])
    mouths = [list(box) for box in {tuple(round(v, 4) for v in box) for box in mouths}]
    mouths.sort()
    reserve = targets["reserve"]
    reserve_box = [round(core[2] - reserve["width_um"], 4), round(core[1] + reserve["bottom_um"], 4),
                   core[2], round(second_y - layout["halo_um"], 4)]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = f"# generated by flow/floorplan.py from {args.netlist}\n"
    (out / "outline.tcl").write_text(
        source + f"initialize_floorplan -site {targets['outline']['site']} "
        f"-die_area {{{' '.join(f'{v:g}' for v in die)}}} -core_area {{{' '.join(f'{v:g}' for v in core)}}}\n")
    lines = [source]
    for macro in placed:
        lines.append(f"place_macro -macro_name {{{odb_name(macro['name'])}}} "
                     f"-location {{{macro['x']:g} {macro['y']:g}}} -orientation {macro['orient']}\n")
    (out / "macros.tcl").write_text("".join(lines))
    lines = [source]
    for box in mouths:
        lines.append(f"create_blockage -region {{{' '.join(f'{v:g}' for v in box)}}} -soft\n")
    lines.append(f"create_blockage -region {{{' '.join(f'{v:g}' for v in reserve_box)}}} -soft\n")
    (out / "keepouts.tcl").write_text("".join(lines))

    shown = sorted({tuple(c["box"]) for c in channels if c["width"] <= layout["shared_channel_um"] + layout["channel_tolerance_um"]})
    (out / "channels.tcl").write_text(source + "set channels {\n" +
                                      "".join(f"  {{{' '.join(f'{v:g}' for v in box)}}}\n" for box in shown) + "}\n")

    plan = {"die": die, "core": core, "rows": rows, "sites": sites, "macros": placed, "channels": channels,
            "mouths": mouths, "reserve": reserve_box, "north_y": north_y, "second_y": second_y,
            "select": [west_end, north_y, east_start, core[3]]}
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    print(f"select region {east_start - west_end:.1f} x {core[3] - north_y:.1f} um, "
          f"{second_y - south_top:.1f} um between the second row and the south-west macros")


if __name__ == "__main__":
    main()
