#!/usr/bin/env python3
"""Static drop by place, register file and supply pin, read from sign-off's IR analysis."""

import argparse
import collections
import csv
import re
import struct
import sys
import zlib

SUPPLY_VOLTS = {"VDD": 0.7, "VSS": 0.0}
SCALE = 4
COLOURS = [(0.0, (40, 60, 160)), (0.35, (40, 170, 200)), (0.6, (90, 190, 80)), (0.8, (240, 210, 40)),
           (1.0, (220, 40, 30))]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(r"- (\S+) (fakeregfile_\w+) \+ \w+ \( (\d+) (\d+) \) (\w+)", components):
        macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for net, body in re.findall(r"- (VDD|VSS) \+ NET \S+ \+ SPECIAL(.*?);", section, re.S):
        origin = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", body)
        ox, oy = int(origin.group(1)), int(origin.group(2))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
            shapes.append((layer, (ox + int(x1)) / units, (oy + int(y1)) / units, (ox + int(x2)) / units,
                           (oy + int(y2)) / units))
        pins[net] = shapes
    return die, macros, pins


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_drops(ir_dir, net):
    points = []
    with open(f"{ir_dir}/{net}.voltage.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{ir_dir}/{net}.voltage.csv: unexpected header {header}")
        for row in reader:
            points.append((abs(SUPPLY_VOLTS[net] - float(row[5])) * 1000, row[0].replace("\\", ""),
                           float(row[3]), float(row[4])))
    if not points:
        sys.exit(f"{ir_dir}/{net}.voltage.csv holds no pin")
    return points


def via_currents(ir_dir, net, boxes):
    totals = collections.defaultdict(lambda: [0, 0.0])
    with open(f"{ir_dir}/{net}.current.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if row[0] == row[3]:
                continue
            x, y = float(row[1]), float(row[2])
            for name, (x1, y1, x2, y2) in boxes.items():
                if x1 <= x <= x2 and y1 <= y <= y2:
                    total = totals[(name, f"{row[0]}-{row[3]}")]
                    total[0] += 1
                    total[1] += abs(float(row[6]))
    return totals


def colour(value, limit):
    if value > limit:
        return (230, 60, 230)
    share = value / limit
    for (low, first), (high, second) in zip(COLOURS, COLOURS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(first, second))
    return COLOURS[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def panel(die, drops, boxes, macro_drops, pins, limit):
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    worst = [[-1.0] * width for _ in range(height)]
    for name, (x1, y1, x2, y2) in boxes.items():
        for row in range(int(y1 * SCALE), int(y2 * SCALE)):
            for column in range(int(x1 * SCALE), int(x2 * SCALE)):
                worst[row][column] = max(worst[row][column], macro_drops.get(name, 0.0))
    for drop, name, x, y in drops:
        if name in boxes:
            continue
        row, column = int(y * SCALE), int(x * SCALE)
        worst[row][column] = max(worst[row][column], drop)
    pixels = [[colour(value, limit) if value >= 0 else (30, 30, 30) for value in line] for line in worst]

    # macro outlines in white, supply pin shapes as ticks along both side edges
    for x1, y1, x2, y2 in boxes.values():
        for column in range(int(x1 * SCALE), int(x2 * SCALE)):
            pixels[int(y1 * SCALE)][column] = pixels[int(y2 * SCALE) - 1][column] = (255, 255, 255)
        for row in range(int(y1 * SCALE), int(y2 * SCALE)):
            pixels[row][int(x1 * SCALE)] = pixels[row][int(x2 * SCALE) - 1] = (255, 255, 255)
    for _, x1, y1, x2, y2 in pins:
        for row in range(int(y1 * SCALE), int(y2 * SCALE) + 1):
            for column in list(range(0, 6)) + list(range(width - 6, width)):
                pixels[row][column] = (255, 255, 255)
    return pixels[::-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit-mv", type=float, required=True, help="top of the colour scale")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, macros, pins = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    boxes = {}
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)

    panels = []
    for net in ("VDD", "VSS"):
        drops = read_drops(args.ir, net)
        macro_drops = {name: drop for drop, name, _, _ in drops if name in boxes}
        cells = sorted(drop for drop, name, _, _ in drops if name not in boxes)
        worst = max(drops)
        volts = SUPPLY_VOLTS["VDD"]
        print(f"{net}: worst {worst[0]:.2f} mV ({worst[0] / volts / 10:.2f}%) at {worst[1]} "
              f"({worst[2]:.1f}, {worst[3]:.1f}); standard-cell pins {len(cells)}, median {cells[len(cells) // 2]:.2f} mV, "
              f"99th percentile {cells[int(len(cells) * 0.99)]:.2f} mV, worst {cells[-1]:.2f} mV")
        shapes = pins.get(net, [])
        layers = sorted({shape[0] for shape in shapes})
        centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
        steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        print(f"  supply pins: {len(shapes)} shapes on {', '.join(layers)}, centres {centres[0]:.2f} to "
              f"{centres[-1]:.2f} um, {', '.join(f'{step:.2f}' for step in steps)} um apart")
        currents = via_currents(args.ir, net, boxes)
        kinds = sorted({kind for _, kind in currents}, key=lambda kind: int(kind.split("-")[0][1:]))
        print(f"  {'register file':48s} {'drop mV':>8s} {'into pins mA':>13s} " +
              " ".join(f"{kind + ' vias':>12s}" for kind in kinds))
        for name in sorted(boxes, key=lambda name: -macro_drops.get(name, 0.0)):
            into = currents.get((name, "M4-M5"), [0, 0.0])[1] * 1000
            counts = " ".join(f"{currents.get((name, kind), [0])[0]:12d}" for kind in kinds)
            print(f"  {name:48s} {macro_drops.get(name, 0.0):8.2f} {into:13.2f} {counts}")
        panels.append(panel(die, drops, boxes, macro_drops, shapes, args.limit_mv))

    gap = [[(255, 255, 255)] * len(panels[0][0]) for _ in range(8)]
    pixels = panels[0] + gap + panels[1]
    write_png(args.png, len(pixels[0]), len(pixels), pixels)
    print(f"map: {args.png}, VDD above VSS, {SCALE} pixels an um, colour scale 0 to {args.limit_mv} mV, "
          f"magenta above it")


if __name__ == "__main__":
    main()
