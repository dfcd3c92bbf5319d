#!/usr/bin/env python3
"""Global-route usage against track capacity by gcell, layer and floorplan region, with a map."""

import argparse
import json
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
    layers = {}
    macros = {}
    for path in paths:
        layer = None
        macro = None
        section = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if macro is None and words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "direction": None, "width": None}
            elif layer is not None and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer is not None and words[0] == "DIRECTION" and layer["direction"] is None:
                layer["direction"] = words[1]
            elif layer is not None and words[0] == "WIDTH" and layer["width"] is None:
                layer["width"] = float(words[1])
            elif layer is not None and words[:2] == ["END", layer["name"]]:
                if layer["type"] == "ROUTING":
                    layers[layer["name"]] = layer
                layer = None
            elif words[0] == "MACRO":
                macro = {"class": None, "size": None, "obs": [], "pins": []}
                macros[words[1]] = macro
                section = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] in ("OBS", "PORT"):
                section = words[0].lower()
            elif section and words[0] == "LAYER":
                shape_layer = words[1]
            elif section and words[0] == "RECT":
                macro["obs" if section == "obs" else "pins"].append((shape_layer, *map(float, words[1:5])))
            elif section and words == ["END"]:
                section = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                macro = None
    return layers, macros


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        values = tracks.setdefault((layer, axis), set())
        values.update(int(start) + index * int(step) for index in range(int(count)))
    tracks = {key: np.array(sorted(values)) for key, values in tracks.items()}

    placed = read_components(text)

    vias = {}
    if "\nVIAS" in text:
        section = text[text.index("\nVIAS"):text.index("END VIAS")]
        for name, body in re.findall(r"- (\S+)(.*?);", section, re.S):
            vias[name] = via_shapes(body)

    shapes = []
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    wire = re.compile(rf"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? {point}(?: {point}| (\S+))")
    wires = wire.findall(section)
    if len(wires) != len(re.findall(r"(?:ROUTED|NEW) \w+ \d+", section)) or "+ RECT" in section or "+ POLYGON" in section:
        sys.exit(f"{path}: a supply shape of a form that is not read here")
    for layer, width, x1, y1, x2, y2, via in wires:
        x1, y1 = int(x1), int(y1)
        if via:
            if vias.get(via) is None:
                sys.exit(f"{path}: via {via} is not read")
            for via_layer, box in vias[via]:
                shapes.append((via_layer, x1 + box[0], y1 + box[1], x1 + box[2], y1 + box[3]))
            continue
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = int(width) // 2
        shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return units, die, tracks, placed, shapes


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


def via_shapes(body):
    boxes = [(layer, tuple(map(int, values))) for layer, *values in
             re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
    if boxes:
        return boxes
    layers = re.search(r"\+ LAYERS (\w+) \w+ (\w+)", body)
    cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", body)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", body)
    enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
    if not (layers and cut and spacing and enclosure) or re.search(r"\+ (?:ORIGIN|OFFSET|PATTERN)", body):
        return None
    rows, columns = map(int, rowcol.groups()) if rowcol else (1, 1)
    cut_x, cut_y = map(int, cut.groups())
    space_x, space_y = map(int, spacing.groups())
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom_x, bottom_y, top_x, top_y = map(int, enclosure.groups())
    result = []
    for layer, ex, ey in ((layers.group(1), bottom_x, bottom_y), (layers.group(2), top_x, top_y)):
        half_x, half_y = width // 2 + ex, height // 2 + ey
        result.append((layer, (-half_x, -half_y, half_x, half_y)))
    return result


def placed_shapes(placed, macros, units, layers):
    # register files block by their obstructions, cells by their obstructions and pins
    boxes = []
    shapes = []
    for name, master, x, y, orient in placed:
        macro = macros.get(master)
        if macro is None:
            continue
        width, height = (round(value * units) for value in macro["size"])
        x, y = int(x), int(y)
        if orient not in ("N", "FN", "S", "FS"):
            sys.exit(f"{name}: orientation {orient} is not handled")
        block = macro["class"] == "BLOCK"
        if block:
            boxes.append((name.replace("\\", ""), x, y, x + width, y + height))
        for layer, *rect in macro["obs"] if block else macro["obs"] + macro["pins"]:
            if layer not in layers:
                continue
            x1, y1, x2, y2 = (round(value * units) for value in rect)
            if orient in ("FN", "S"):
                x1, x2 = width - x2, width - x1
            if orient in ("FS", "S"):
                y1, y2 = height - y2, height - y1
            shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
    return boxes, shapes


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


class Grid:
    def __init__(self, die, step):
        self.step = step
        self.die = die
        self.columns = (die[2] - die[0]) // step
        self.rows = (die[3] - die[1]) // step
        self.x_edges = np.append(die[0] + step * np.arange(self.columns), die[2])
        self.y_edges = np.append(die[1] + step * np.arange(self.rows), die[3])
        self.x_centres = (self.x_edges[:-1] + self.x_edges[1:]) / 2
        self.y_centres = (self.y_edges[:-1] + self.y_edges[1:]) / 2

    def column(self, x):
        return min((x - self.die[0]) // self.step, self.columns - 1)

    def row(self, y):
        return min((y - self.die[1]) // self.step, self.rows - 1)


def gcell_step(segments, die):
    centres = sorted({x for wires in segments.values() for wire in wires for x in (wire[0], wire[2])})
    steps = np.diff(centres)
    if not len(steps):
        sys.exit("too few wires to find the gcell size")
    step = int(steps.min())
    if (centres[0] - die[0]) * 2 != step:
        sys.exit(f"gcell centres start at {centres[0]}, which does not fit a grid of {step} from the die's corner")
    return step


def layer_usage(grid, wires, horizontal):
    # usage of the edge between a gcell and the next one east (horizontal) or north (vertical)
    if horizontal:
        usage = np.zeros((grid.rows, grid.columns), dtype=np.int32)
        for x1, y1, x2, y2 in wires:
            first, last = sorted((grid.column(x1), grid.column(x2)))
            row = grid.row(y1)
            usage[row, first] += 1
            usage[row, last] -= 1
        return np.cumsum(usage, axis=1)[:, :-1]
    usage = np.zeros((grid.rows, grid.columns), dtype=np.int32)
    for x1, y1, x2, y2 in wires:
        first, last = sorted((grid.row(y1), grid.row(y2)))
        column = grid.column(x1)
        usage[first, column] += 1
        usage[last, column] -= 1
    return np.cumsum(usage, axis=0)[:-1, :]


def layer_capacity(grid, tracks, width, blockages, horizontal):
    # A track counts for an edge unless a shape of the layer, widened by half a wire, covers it where it crosses
    # the boundary between the two gcells. Shapes are not counted over the whole span between the gcell centres,
    # because that left hundreds of edges over capacity at the register files' pins where the router has none.
    if horizontal:
        boundaries, bounds, spans = grid.x_edges[1:-1], grid.y_edges, grid.rows
    else:
        boundaries, bounds, spans = grid.y_edges[1:-1], grid.x_edges, grid.columns
    blocked = np.zeros((len(tracks), len(boundaries)), dtype=bool)
    half = width / 2
    for x1, y1, x2, y2 in blockages:
        across = (y1, y2) if horizontal else (x1, x2)
        along = (x1, x2) if horizontal else (y1, y2)
        first = np.searchsorted(tracks, across[0] - half, side="right")
        last = np.searchsorted(tracks, across[1] + half, side="left")
        start = np.searchsorted(boundaries, along[0], side="right")
        end = np.searchsorted(boundaries, along[1], side="left")
        if first < last and start < end:
            blocked[first:last, start:end] = True
    span_of_track = np.clip(np.searchsorted(bounds, tracks, side="right") - 1, 0, spans - 1)
    inside = (tracks >= bounds[0]) & (tracks < bounds[-1])
    free = (~blocked & inside[:, None]).astype(np.int32)
    capacity = np.zeros((spans, len(boundaries)), dtype=np.int32)
    np.add.at(capacity, span_of_track, free)
    return capacity if horizontal else capacity.T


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
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF: tracks, macros, supply straps")
    parser.add_argument("--placed", required=True, help="DEF of the routed design's cells, for their pins and obstructions")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and register file LEFs")
    parser.add_argument("--plan", required=True, help="floorplan plan JSON")
    parser.add_argument("--settings", required=True, help="layout settings: routing layers and adjustment")
    parser.add_argument("--log", required=True, help="log of the global route")
    parser.add_argument("--overflow", required=True, help="the router's congestion report file")
    parser.add_argument("--overflow-pattern", default="",
                        help="regular expression for the router's overflow line: edges, then tracks")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    layers, macros = read_lefs(args.lef)
    units, die, tracks, placed, shapes = read_def(args.def_file)
    route_layers, adjustment = read_settings(args.settings)
    plan = json.load(open(args.plan))
    segments, nets = read_segments(args.segments, route_layers)
    grid = Grid(die, gcell_step(segments, die))
    blocks = {name for name, macro in macros.items() if macro["class"] == "BLOCK"}
    boxes, obstructions = placed_shapes([item for item in placed if item[1] in blocks], macros, units, route_layers)
    cells = [item for item in read_components(open(args.placed).read()) if item[1] not in blocks]
    _, cell_shapes = placed_shapes(cells, macros, units, route_layers)

    # usage and capacity of every edge, by layer
    usage, capacity = {}, {}
    for layer in route_layers:
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        positions = tracks.get((layer, "Y" if horizontal else "X"))
        if positions is None:
            sys.exit(f"{args.def_file}: no tracks for {layer}")
        blockages = [shape[1:] for shape in shapes + obstructions + cell_shapes if shape[0] == layer]
        usage[layer] = layer_usage(grid, segments[layer], horizontal)
        free = layer_capacity(grid, positions, round(layers[layer]["width"] * units), blockages, horizontal)
        capacity[layer] = (free, np.floor(free * (1 - adjustment) + 1e-9).astype(np.int32))

    print(f"gcells {grid.columns} x {grid.rows} of {grid.step / units:.2f} um, {nets} nets, "
          f"layers {route_layers[0]} to {route_layers[-1]} at {adjustment:.0%} adjustment, "
          f"{len(boxes)} register files, {len(shapes)} supply shapes, {len(cell_shapes)} cell shapes")

    # comparison by layer with the router's own tables
    text, resources, congestion = read_router_log(args.log)
    print("\nby layer, tracks summed over the edges, against the router's resource and final congestion tables")
    print(f"{'layer':6s} {'dir':3s} {'free':>8s} {'router':>8s} {'adjusted':>9s} {'router':>8s} "
          f"{'usage':>8s} {'router':>8s} {'over':>5s} {'router':>7s}")
    over_edges = {}
    for layer in route_layers:
        free, adjusted = capacity[layer]
        over = usage[layer] - adjusted
        over_edges[layer] = over > 0
        router = resources.get(layer, (-1, -1))
        demand = congestion.get(layer, (-1, -1, -1))
        direction = "H" if layers[layer]["direction"] == "HORIZONTAL" else "V"
        print(f"{layer:6s} {direction:3s} {free.sum():8d} {router[0]:8d} {adjusted.sum():9d} {router[1]:8d} "
              f"{usage[layer].sum():8d} {demand[1]:8d} {int(over[over > 0].sum()):5d} {demand[2]:7d}")

    # the edges of each direction, with its layers summed
    directions = {}
    for direction, name in (("H", "HORIZONTAL"), ("V", "VERTICAL")):
        chosen = [layer for layer in route_layers if layers[layer]["direction"] == name]
        used = sum(usage[layer] for layer in chosen)
        room = sum(capacity[layer][1] for layer in chosen)
        if direction == "H":
            x = np.broadcast_to(grid.x_edges[1:-1][None, :], used.shape)
            y = np.broadcast_to(grid.y_centres[:, None], used.shape)
        else:
            x = np.broadcast_to(grid.x_centres[None, :], used.shape)
            y = np.broadcast_to(grid.y_edges[1:-1][:, None], used.shape)
        directions[direction] = {
            "layers": chosen, "used": used, "room": room, "share": share_of(used, room),
            "layer_share": np.stack([share_of(usage[layer], capacity[layer][1]) for layer in chosen]),
            "over": sum(over_edges[layer].astype(np.int32) for layer in chosen), "x": x, "y": y}

    regions = regions_of(plan, units)
    names = [name for name, _ in regions] + ["rest of the die"]
    print("\nby region: edge usage in % of the adjusted capacity with the direction's layers summed, the worst "
          "single layer edge, and layer edges over capacity")
    print(f"{'region':16s} {'H worst':>8s} {'H 99%':>6s} {'H layer':>12s} {'H over':>6s}   "
          f"{'V worst':>8s} {'V 99%':>6s} {'V layer':>12s} {'V over':>6s}")
    for direction in directions.values():
        direction["region"] = region_index(regions, direction["x"], direction["y"])
    edges_over = 0
    for number, name in enumerate(names):
        columns = []
        for direction in directions.values():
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
    tracks_over = sum(int((usage[layer] - capacity[layer][1]).clip(min=0).sum()) for layer in route_layers)

    # the router's own count of overflowing edges
    print()
    router_over = sum(value[2] for value in congestion.values())
    verdict = "they agree" if router_over == tracks_over else f"they differ by {tracks_over - router_over:+d}"
    print(f"tracks over capacity: {tracks_over} here on {edges_over} layer edges, {router_over} in the router's final "
          f"congestion table; {verdict}")
    if args.overflow_pattern:
        found = re.findall(args.overflow_pattern, text)
        if not found:
            sys.exit(f"{args.log}: no line matches the overflow pattern {args.overflow_pattern}")
        router_edges, router_tracks = (int(value) for value in found[-1])
        verdict = ("they agree" if (router_edges, router_tracks) == (edges_over, tracks_over) else
                   f"they differ by {edges_over - router_edges:+d} edges and {tracks_over - router_tracks:+d} tracks")
        print(f"edges over capacity: {edges_over} here by {tracks_over} tracks, {router_edges} by {router_tracks} "
              f"tracks in the router's overflow line; {verdict}")
    else:
        print("edges over capacity: not compared with the router's own overflow line, since no pattern for it was given")

    # the gcells of the router's congestion report, each against the neighbouring edge of equal usage
    entries = read_overflow_report(args.overflow, units)
    print(f"\nthe router's congestion report: {len(entries)} gcells, with the direction's layers summed")
    print(f"{'dir':3s} {'gcell at um':>16s} {'router usage/room':>18s} {'here':>10s}")
    for kind, router_capacity, router_usage, _, x1, y1, x2, y2 in entries:
        direction = directions[kind]
        column, row = grid.column((x1 + x2) // 2), grid.row((y1 + y2) // 2)
        sides = [(row, column - 1), (row, column)] if kind == "H" else [(row - 1, column), (row, column)]
        sides = [side for side in sides if 0 <= min(side) and side[0] < direction["used"].shape[0] and
                 side[1] < direction["used"].shape[1]]
        side = next((side for side in sides if direction["used"][side] == router_usage), sides[-1])
        here = f"{direction['used'][side]}/{direction['room'][side]}"
        print(f"{kind:3s} {f'({x1 / units:.2f}, {y1 / units:.2f})':>16s} {f'{router_usage}/{router_capacity}':>18s} "
              f"{here:>10s}")

    # map of the worse direction at each gcell, from the edges on both of its sides
    worst = np.full((grid.rows, grid.columns), np.nan)
    for kind, direction in directions.items():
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
