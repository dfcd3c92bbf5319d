#!/usr/bin/env python3
"""Global-route usage against the router's own adjusted capacity by gcell, layer and floorplan region, with a map."""

import argparse
import json
import os
import re
import struct
import sys
import zlib

import numpy as np

PIXELS = 4
SCALE_TOP = 120.0
COLOURS = [(0.0, (30, 40, 120)), (40.0, (40, 150, 200)), (70.0, (90, 190, 80)), (90.0, (240, 210, 40)),
           (100.0, (240, 120, 30)), (120.0, (190, 0, 0))]
DIGITS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101",
}


def read_lefs(paths):
    directions = {}
    macros = {}
    for path in paths:
        layer = None
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if macro is None and words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "direction": None}
            elif layer is not None and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer is not None and words[0] == "DIRECTION" and layer["direction"] is None:
                layer["direction"] = words[1]
            elif layer is not None and words[:2] == ["END", layer["name"]]:
                if layer["type"] == "ROUTING":
                    directions[layer["name"]] = layer["direction"]
                layer = None
            elif words[0] == "MACRO":
                macro = {"class": None, "size": None}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                macro = None
    return directions, macros


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return units, die, read_components(text)


def read_components(text):
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    entries = re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section, re.M)
    if len(entries) != int(re.search(r"COMPONENTS (\d+)", section).group(1)):
        sys.exit("the DEF's components are not all read")
    placed = []
    for name, master, rest in entries:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            placed.append((name, master, *place.groups()))
    return placed


def block_boxes(placed, macros, units):
    boxes = []
    for name, master, x, y, orient in placed:
        macro = macros.get(master)
        if macro is None or macro["class"] != "BLOCK":
            continue
        if orient not in ("N", "FN", "S", "FS"):
            sys.exit(f"{name}: orientation {orient} is not handled")
        width, height = (round(value * units) for value in macro["size"])
        boxes.append((name.replace("\\", ""), int(x), int(y), int(x) + width, int(y) + height))
    return boxes


def read_settings(path):
    text = open(path).read()
    layers = re.search(r"^set route_signal_layers M(\d+)-M(\d+)\s*$", text, re.M)
    adjustment = re.search(r"^set route_layer_adjustment (\S+)\s*$", text, re.M)
    if not layers or not adjustment:
        sys.exit(f"{path}: route_signal_layers or route_layer_adjustment not found")
    return [f"M{index}" for index in range(int(layers.group(1)), int(layers.group(2)) + 1)], float(adjustment.group(1))


def read_segments(path, layers):
    segments = {layer: [] for layer in layers}
    nets = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                nets += 1
            if len(words) != 6 or words[2] != words[5]:
                continue
            x1, y1, x2, y2 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
            if (x1, y1) == (x2, y2):
                continue
            if words[2] not in segments:
                sys.exit(f"{path}: a wire on {words[2]}, outside the routing layers")
            segments[words[2]].append((x1, y1, x2, y2))
    if nets == 0:
        sys.exit(f"{path} holds no net")
    return segments, nets


def read_router_grid(path, layers):
    lines = {}
    tables = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            try:
                if len(words) > 1 and words[0] in ("x", "y"):
                    lines[words[0]] = np.array([float(word) for word in words[1:]])
                elif len(words) > 3 and words[1] in ("capacity", "usage"):
                    tables.setdefault((words[0], words[1]), {})[int(words[2])] = [float(word) for word in words[3:]]
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"{path}: line not read: {line.strip()[:80]}")
    if set(lines) != {"x", "y"}:
        sys.exit(f"{path}: the gcell grid's lines are missing")
    columns, rows = len(lines["x"]), len(lines["y"])
    result = {"capacity": {}, "usage": {}}
    for layer in layers:
        for kind in result:
            table = tables.get((layer, kind), {})
            if sorted(table) != list(range(rows)) or any(len(values) != columns for values in table.values()):
                sys.exit(f"{path}: the {kind} of {layer} is not {rows} rows of {columns} gcells")
            values = np.array([table[row] for row in range(rows)])
            if (values != np.round(values)).any() or (values < 0).any():
                sys.exit(f"{path}: the {kind} of {layer} holds values that are not whole tracks")
            result[kind][layer] = values.astype(np.int32)
    for values in lines.values():
        if (values != np.round(values)).any() or (np.diff(values) <= 0).any():
            sys.exit(f"{path}: the gcell grid's lines are not rising whole database units")
    return lines["x"].astype(np.int64), lines["y"].astype(np.int64), result["capacity"], result["usage"]


class Grid:
    def __init__(self, x_lines, y_lines, die):
        if x_lines[0] != die[0] or y_lines[0] != die[1] or x_lines[-1] >= die[2] or y_lines[-1] >= die[3]:
            sys.exit(f"the router's gcell grid does not start at the die's corner {die[:2]} and end inside it")
        self.die = die
        self.step = int(x_lines[1] - x_lines[0])
        self.columns = len(x_lines)
        self.rows = len(y_lines)
        self.x_edges = np.append(x_lines, die[2])
        self.y_edges = np.append(y_lines, die[3])
        self.x_centres = (self.x_edges[:-1] + self.x_edges[1:]) // 2
        self.y_centres = (self.y_edges[:-1] + self.y_edges[1:]) // 2

    def column(self, x):
        return np.clip(np.searchsorted(self.x_edges, x, side="right") - 1, 0, self.columns - 1)

    def row(self, y):
        return np.clip(np.searchsorted(self.y_edges, y, side="right") - 1, 0, self.rows - 1)


def layer_usage(grid, wires, horizontal):
    # usage of the edge between a gcell and the next one east (horizontal) or north (vertical)
    usage = np.zeros((grid.rows, grid.columns), dtype=np.int32)
    if wires:
        x1, y1, x2, y2 = np.array(wires).T
        if horizontal:
            ends = grid.column(x1), grid.column(x2)
            row = grid.row(y1)
            np.add.at(usage, (row, np.minimum(*ends)), 1)
            np.add.at(usage, (row, np.maximum(*ends)), -1)
        else:
            ends = grid.row(y1), grid.row(y2)
            column = grid.column(x1)
            np.add.at(usage, (np.minimum(*ends), column), 1)
            np.add.at(usage, (np.maximum(*ends), column), -1)
    return edges_of(np.cumsum(usage, axis=1 if horizontal else 0), horizontal)


def edges_of(values, horizontal):
    # each gcell holds the edge to its east (horizontal) or north (vertical) neighbour
    return values[:, :-1] if horizontal else values[:-1, :]


def check_segment_ends(grid, segments, path):
    ends = np.array([(wire[0], wire[1]) for wires in segments.values() for wire in wires] +
                    [(wire[2], wire[3]) for wires in segments.values() for wire in wires])
    off = ~np.isin(ends[:, 0], grid.x_centres) | ~np.isin(ends[:, 1], grid.y_centres)
    if off.any():
        sys.exit(f"{path}: {int(off.sum())} wire ends lie off the centres of the router's gcells")


def regions_of(plan, units):
    core = plan["core"]
    north_y = plan["north_y"]
    regions = [("select region", [plan["select"]]), ("centre", [plan["centre"]]),
               ("north gap", [[core[0], north_y - plan["gaps"]["north"], core[2], north_y]]),
               ("channels", [channel["box"] for channel in plan["channels"]])]
    return [(name, [[value * units for value in box] for box in boxes]) for name, boxes in regions]


def region_index(regions, x, y):
    index = np.full(x.shape, len(regions), dtype=np.int32)
    for number in reversed(range(len(regions))):
        for x1, y1, x2, y2 in regions[number][1]:
            index[(x >= x1) & (x < x2) & (y >= y1) & (y < y2)] = number
    return index


def read_router_log(path):
    # the resource and final congestion tables that the global router prints
    text = open(path).read()
    resources = {layer: (int(original), int(derated)) for layer, original, derated in
                 re.findall(r"^(M\d+)\s+(?:Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+[\d.]+%\s*$", text, re.M)}
    final = text[text.rindex("Final congestion report"):] if "Final congestion report" in text else ""
    congestion = {layer: (int(resource), int(demand), int(total)) for layer, resource, demand, total in
                  re.findall(r"^(M\d+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", final, re.M)}
    if not resources or not congestion:
        sys.exit(f"{path}: the router's resource or final congestion table is missing")
    return text, resources, congestion


def read_overflow_report(path, units):
    entries = []
    text = open(path).read()
    for kind, capacity, usage, excess, x1, y1, x2, y2 in re.findall(
            r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) \w+:(\d+).*?"
            r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
        entries.append((kind[0], int(capacity), int(usage), int(excess),
                        *(round(float(value) * units) for value in (x1, y1, x2, y2))))
    if text.count("violation type:") != len(entries):
        sys.exit(f"{path}: {text.count('violation type:')} entries, {len(entries)} read")
    return entries


def colour(percent):
    percent = min(max(percent, 0.0), SCALE_TOP)
    for (low, first), (high, second) in zip(COLOURS, COLOURS[1:]):
        if percent <= high:
            weight = (percent - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(first, second))
    return COLOURS[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = np.concatenate([np.zeros((height, 1), dtype=np.uint8), pixels.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, size):
    for character in text:
        for index, bit in enumerate(DIGITS[character]):
            if bit == "1":
                row, column = divmod(index, 3)
                pixels[top + row * size:top + (row + 1) * size, left + column * size:left + (column + 1) * size] = 0
        left += 4 * size


def draw_box(pixels, box, grid, shade, thickness=1):
    height = pixels.shape[0]
    x1, y1, x2, y2 = (int(round((value - origin) / grid.step * PIXELS)) for value, origin in
                      zip(box, (grid.die[0], grid.die[1], grid.die[0], grid.die[1])))
    x1, x2 = max(x1, 0), min(x2, pixels.shape[1] - 1)
    top, bottom = max(height - 1 - y2, 0), min(height - 1 - y1, height - 1)
    pixels[top:top + thickness, x1:x2 + 1] = shade
    pixels[bottom - thickness + 1:bottom + 1, x1:x2 + 1] = shade
    pixels[top:bottom + 1, x1:x1 + thickness] = shade
    pixels[top:bottom + 1, x2 - thickness + 1:x2 + 1] = shade


def picture(path, worst, grid, macros, select):
    palette = np.array([colour(value) for value in np.arange(0, 1201) / 10.0], dtype=np.uint8)
    scaled = np.clip(np.nan_to_num(worst, nan=0.0) * 10, 0, 1200).astype(int)
    field = palette[scaled][::-1]
    field[np.isnan(worst)[::-1]] = (90, 90, 90)
    field = field.repeat(PIXELS, axis=0).repeat(PIXELS, axis=1)
    for _, *box in macros:
        draw_box(field, box, grid, (255, 255, 255))
    draw_box(field, select, grid, (255, 0, 255), 2)

    # colour scale under the map, 0 to 120%
    width = field.shape[1]
    legend = np.full((70, width, 3), 255, dtype=np.uint8)
    left, right = 20, width - 40
    for column in range(left, right):
        legend[8:28, column] = colour((column - left) / (right - left - 1) * SCALE_TOP)
    for mark in range(0, int(SCALE_TOP) + 1, 20):
        column = left + round(mark / SCALE_TOP * (right - left - 1))
        legend[28:36, column] = 0
        label = f"{mark}%"
        draw_text(legend, label, max(column - len(label) * 6, 0), 40, 3)
    write_png(path, np.concatenate([field, legend], axis=0))


def share_of(used, room):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(room > 0, used / np.maximum(room, 1) * 100, np.where(used > 0, np.inf, np.nan))


def percent_text(value):
    return "no room" if value >= 1e9 or np.isinf(value) else f"{value:.0f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segments", required=True, help="global route segments of the router")
    parser.add_argument("--gcells", required=True, help="the router's gcell grid with capacity and usage by layer")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the clocked design: die, register files")
    parser.add_argument("--lef", action="append", default=[], help="LEFs: layer directions and register file sizes")
    parser.add_argument("--plan", required=True, help="floorplan plan JSON")
    parser.add_argument("--settings", required=True, help="layout settings: routing layers and adjustment")
    parser.add_argument("--log", required=True, help="log of the global route")
    parser.add_argument("--overflow", required=True, help="the router's congestion report file")
    parser.add_argument("--overflow-pattern", required=True,
                        help="regular expression for the router's overflow line: edges, then tracks")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    directions, macros = read_lefs(args.lef)
    units, die, placed = read_def(args.def_file)
    route_layers, adjustment = read_settings(args.settings)
    plan = json.load(open(args.plan))
    missing = [layer for layer in route_layers if layer not in directions]
    if missing:
        sys.exit(f"no LEF gives the direction of {', '.join(missing)}")
    x_lines, y_lines, router_capacity, router_usage = read_router_grid(args.gcells, route_layers)
    grid = Grid(x_lines, y_lines, die)
    segments, nets = read_segments(args.segments, route_layers)
    check_segment_ends(grid, segments, args.segments)
    boxes = block_boxes(placed, macros, units)

    # The router's usage also counts the tracks that blockages and the layer adjustment take. The wires of each
    # edge are taken off it to find those tracks, and the router's capacity less them is the adjusted capacity.
    usage, capacity = {}, {}
    for layer in route_layers:
        horizontal = directions[layer] == "HORIZONTAL"
        usage[layer] = layer_usage(grid, segments[layer], horizontal)
        taken = edges_of(router_usage[layer], horizontal) - usage[layer]
        capacity[layer] = edges_of(router_capacity[layer], horizontal) - taken
        if (taken < 0).any():
            sys.exit(f"{args.segments}: {int((taken < 0).sum())} edges of {layer} carry more wires than the "
                     f"router's usage")
        if (capacity[layer] < 0).any():
            sys.exit(f"{args.gcells}: {int((capacity[layer] < 0).sum())} edges of {layer} have more tracks taken "
                     f"than the router's capacity")

    print(f"gcells {grid.columns} x {grid.rows} of {grid.step / units:.2f} um on the router's own grid, {nets} nets, "
          f"layers {route_layers[0]} to {route_layers[-1]} at {adjustment:.0%} adjustment, {len(boxes)} register files")

    # comparison by layer with the router's own tables
    faults = []
    text, resources, congestion = read_router_log(args.log)
    print("\nby layer, tracks summed over the edges, against the router's resource and final congestion tables")
    print(f"{'layer':6s} {'dir':3s} {'adjusted':>9s} {'router':>8s} {'usage':>8s} {'router':>8s} "
          f"{'over':>5s} {'router':>7s} {'edges over':>10s}")
    over_edges = {}
    for layer in route_layers:
        over = usage[layer] - capacity[layer]
        over_edges[layer] = over > 0
        figures = (int(capacity[layer].sum()), int(usage[layer].sum()), int(over[over > 0].sum()))
        router = (resources.get(layer, (-1, -1))[1], *congestion.get(layer, (-1, -1, -1))[1:])
        direction = "H" if directions[layer] == "HORIZONTAL" else "V"
        print(f"{layer:6s} {direction:3s} {figures[0]:9d} {router[0]:8d} {figures[1]:8d} {router[1]:8d} "
              f"{figures[2]:5d} {router[2]:7d} {int(over_edges[layer].sum()):10d}")
        for name, here, there in zip(("adjusted capacity", "usage", "tracks over capacity"), figures, router):
            if here != there:
                faults.append(f"{layer} {name}: {here} here, {there} in the router's table")

    # the edges of each direction, with its layers summed
    directions_summed = {}
    for direction, name in (("H", "HORIZONTAL"), ("V", "VERTICAL")):
        chosen = [layer for layer in route_layers if directions[layer] == name]
        used = sum(usage[layer] for layer in chosen)
        room = sum(capacity[layer] for layer in chosen)
        if direction == "H":
            x = np.broadcast_to(grid.x_edges[1:-1][None, :], used.shape)
            y = np.broadcast_to(grid.y_centres[:, None], used.shape)
        else:
            x = np.broadcast_to(grid.x_centres[None, :], used.shape)
            y = np.broadcast_to(grid.y_edges[1:-1][:, None], used.shape)
        directions_summed[direction] = {
            "layers": chosen, "used": used, "room": room, "share": share_of(used, room),
            "layer_share": np.stack([share_of(usage[layer], capacity[layer]) for layer in chosen]),
            "over": sum(over_edges[layer].astype(np.int32) for layer in chosen),
            "tracks": sum((usage[layer] - capacity[layer]).clip(min=0) for layer in chosen), "x": x, "y": y}

    regions = regions_of(plan, units)
    names = [name for name, _ in regions] + ["rest of the die"]
    print("\nby region: edge usage in % of the adjusted capacity with the direction's layers summed, the worst "
          "single layer edge, and layer edges over capacity")
    print(f"{'region':16s} {'H worst':>8s} {'H 99%':>6s} {'H layer':>12s} {'H over':>6s}   "
          f"{'V worst':>8s} {'V 99%':>6s} {'V layer':>12s} {'V over':>6s}")
    for direction in directions_summed.values():
        direction["region"] = region_index(regions, direction["x"], direction["y"])
    edges_over = 0
    for number, name in enumerate(names):
        columns = []
        for direction in directions_summed.values():
            inside = direction["region"] == number
            values = direction["share"][inside]
            values = values[~np.isnan(values)]
            by_layer = np.nan_to_num(direction["layer_share"][:, inside], nan=-1.0, posinf=1e9)
            worst_layer = ""
            if by_layer.size and by_layer.max() >= 0:
                layer = direction["layers"][int(np.unravel_index(np.argmax(by_layer), by_layer.shape)[0])]
                worst_layer = f"{percent_text(by_layer.max())} {layer}"
            count = int(direction["over"][inside].sum())
            edges_over += count
            worst = percent_text(values.max()) if len(values) else "-"
            high = percent_text(np.percentile(values, 99)) if len(values) else "-"
            columns.append(f"{worst:>8s} {high:>6s} {worst_layer:>12s} {count:6d}")
        print(f"{name:16s} {columns[0]}   {columns[1]}")
    tracks_over = sum(int(direction["tracks"].sum()) for direction in directions_summed.values())

    # the router's own count of overflowing edges
    found = re.findall(args.overflow_pattern, text)
    if not found:
        sys.exit(f"{args.log}: no line matches the overflow pattern {args.overflow_pattern}")
    router_edges, router_tracks = (int(value) for value in found[-1])
    print(f"\nedges over capacity: {edges_over} here by {tracks_over} tracks, {router_edges} by {router_tracks} tracks "
          f"in the router's overflow line")
    if (edges_over, tracks_over) != (router_edges, router_tracks):
        faults.append(f"edges over capacity: {edges_over} here by {tracks_over} tracks, the router's overflow line "
                      f"{router_edges} by {router_tracks}")

    # every gcell of the router's congestion report, and no other gcell over capacity
    entries = read_overflow_report(args.overflow, units)
    print(f"\nthe router's congestion report: {len(entries)} gcells, with the direction's layers summed")
    print(f"{'dir':3s} {'gcell at um':>16s} {'router usage/room/over':>23s} {'here':>12s}")
    reported = set()
    for kind, router_room, router_used, router_over, x1, y1, x2, y2 in entries:
        direction = directions_summed[kind]
        place = (grid.row((y1 + y2) // 2), grid.column((x1 + x2) // 2))
        reported.add((kind, place))
        here = "no edge"
        if place[0] < direction["used"].shape[0] and place[1] < direction["used"].shape[1]:
            here = f"{direction['used'][place]}/{direction['room'][place]}/{direction['tracks'][place]}"
        there = f"{router_used}/{router_room}/{router_over}"
        print(f"{kind:3s} {f'({x1 / units:.2f}, {y1 / units:.2f})':>16s} {there:>23s} {here:>12s}")
        if here != there:
            faults.append(f"{kind} gcell at ({x1 / units:.2f}, {y1 / units:.2f}) um: {here} here, {there} in the "
                          f"router's congestion report")
    for kind, direction in directions_summed.items():
        for row, column in zip(*np.nonzero(direction["tracks"])):
            if (kind, (row, column)) not in reported:
                faults.append(f"{kind} gcell at ({grid.x_edges[column] / units:.2f}, {grid.y_edges[row] / units:.2f}) "
                              f"um: {direction['tracks'][row, column]} tracks over here, not in the router's "
                              f"congestion report")

    # A map that disagrees with the router is not drawn, and an older one at the same path is removed.
    if faults:
        print("\ndifferences from the router's own figures:")
        for fault in faults:
            print(f"  {fault}")
        if os.path.exists(args.png):
            os.remove(args.png)
        sys.exit(f"congestion map FAILED: {len(faults)} {'difference' if len(faults) == 1 else 'differences'} from "
                 f"the router's own figures, no map written")
    print("\nall figures agree with the router's own tables, overflow line and congestion report")

    # map of the worse direction at each gcell, from the edges on both of its sides
    worst = np.full((grid.rows, grid.columns), np.nan)
    for kind, direction in directions_summed.items():
        share = direction["share"]
        sides = np.full((grid.rows, grid.columns), np.nan)
        for shift in (0, 1):
            if kind == "H":
                sides[:, shift:grid.columns - 1 + shift] = np.fmax(sides[:, shift:grid.columns - 1 + shift], share)
            else:
                sides[shift:grid.rows - 1 + shift, :] = np.fmax(sides[shift:grid.rows - 1 + shift, :], share)
        worst = np.fmax(worst, sides)
    picture(args.png, worst, grid, boxes, [value * units for value in plan["select"]])
    print(f"\nmap: {args.png}, the worse direction at each gcell, {PIXELS} pixels a gcell, colour scale 0 to "
          f"{SCALE_TOP:.0f}%, register files in white, select region in magenta, no capacity in grey")


if __name__ == "__main__":
    main()
