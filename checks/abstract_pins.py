import argparse
import fnmatch
import re
import sys
from pathlib import Path

# DEF orientations as (x, y) of a point relative to the placement
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def def_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    body = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not body:
        sys.exit(f"abstract_pins: no units, die area or PINS section in {path}")
    pins = {}
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = set()
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers or "POLYGON" in port or "VIA" in port:
                sys.exit(f"abstract_pins: pin {name} in {path} is not a placed set of rectangles")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                points = [ORIENT[orient](int(corners[i]), int(corners[i + 1])) for i in (0, 2)]
                xs, ys = sorted(x + px for px, _ in points), sorted(y + py for _, py in points)
                shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[name] = (direction.group(1) if direction else None, frozenset(shapes))
    size = (int(die.group(3)) - int(die.group(1)), int(die.group(4)) - int(die.group(2)))
    return int(units.group(1)), size, pins


def lef_macro(path, cell, units):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}", text, re.S | re.M)
    if not macro:
        sys.exit(f"abstract_pins: no macro {cell} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"abstract_pins: macro {cell} in {path} has no size")

    def shapes(block, where):
        found, layer = set(), None
        tokens = re.findall(r"[^\s;]+|;", block)
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word in ("PORT", "END", "OBS", ";"):
                index += 1
                continue
            statement = []
            while index < len(tokens) and tokens[index] != ";":
                statement.append(tokens[index])
                index += 1
            index += 1
            if word == "LAYER":
                layer = statement[1]
            elif word == "RECT" and layer:
                numbers = [round(float(value) * units) for value in statement[1:] if value != "MASK"][-4:]
                found.add((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            elif word not in ("DIRECTION", "USE", "SHAPE", "CLASS"):
                sys.exit(f"abstract_pins: unparsed statement in {where} of {path}: {' '.join(statement)}")
        return frozenset(found)

    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes(pin, f"pin {name}"))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    head = body[:body.find("  PIN ")] if "  PIN " in body else body
    width, height = round(float(size.group(1)) * units), round(float(size.group(2)) * units)

    # a table's outline line implies the foreign cell and the origin at 0 0, and holds nothing else
    kind, others = None, []
    for statement in (" ".join(part.split()) for part in head.split(";")):
        if statement.startswith("CLASS "):
            kind = statement[len("CLASS "):]
        elif statement and not statement.startswith("SIZE ") and statement not in (f"FOREIGN {cell} 0 0", "ORIGIN 0 0"):
            others.append(statement)
    return {"size": (width, height), "head": " ".join(head.split()), "pins": pins,
            "outline": (cell, width, height, kind, tuple(others)),
            "obstruction": shapes(obstruction.group(1), "OBS") if obstruction else frozenset()}


def table_macro(path, units):
    outline, pins = None, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "outline" and len(fields) == 5 and outline is None:
                outline = (fields[1], round(float(fields[2]) * units), round(float(fields[3]) * units), fields[4], ())
            elif fields[0] == "pin" and len(fields) == 9:
                name, direction, use, layer = fields[1:5]
                x0, y0, x1, y1 = (round(float(value) * units) for value in fields[5:])
                known = pins.setdefault(name, (direction, use, set()))
                if known[:2] != (direction, use):
                    sys.exit(f"abstract_pins: pin {name} changes its direction or use on line {number} of {path}")
                known[2].add((layer, x0, y0, x1, y1))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"abstract_pins: unparsed line {number} of {path}: {line}")
    if outline is None:
        sys.exit(f"abstract_pins: no outline line in {path}")
    return {"outline": outline, "pins": {name: (direction, use, frozenset(shapes))
                                         for name, (direction, use, shapes) in pins.items()}}


# each edge with the end that its pins are counted from
EDGES = {"north": "west", "south": "west", "east": "south", "west": "south"}


def signal_pins(macro):
    return {pin for pin, (_, use, _) in macro["pins"].items() if use not in ("POWER", "GROUND")}


def sides(macro):
    width, height = macro["size"]
    found, stray = {}, []
    for pin in sorted(signal_pins(macro)):
        shapes = macro["pins"][pin][2]
        touched = set()
        for _, x0, y0, x1, y1 in shapes:
            touched |= {edge for edge, on in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                              ("north", y1 == height)) if on}
        if len(touched) != 1:
            stray.append(pin)
            continue
        edge = touched.pop()
        found[pin] = (edge, min(x0 + x1 if edge in ("north", "south") else y0 + y1 for _, x0, y0, x1, y1 in shapes))
    return found, stray


def describe(outline, units):
    cell, width, height, kind, others = outline
    return f"{cell} {width / units:g} by {height / units:g} {kind}" + "".join(f", {other}" for other in others)


def where(shapes, units):
    if not shapes:
        return "nothing"
    return ", ".join(f"{layer} ({x0 / units:g} {y0 / units:g}) ({x1 / units:g} {y1 / units:g})"
                     for layer, x0, y0, x1, y1 in sorted(shapes)[:3]) + (" ..." if len(shapes) > 3 else "")


def main():
    parser = argparse.ArgumentParser(description="pins of a block's abstract against its routed DEF, of the "
                                                 "ECO's abstract against the base's, of each abstract's signal "
                                                 "pins against a previous release's table, of a revision's "
                                                 "every pin against another's, and of a revision's signal pins "
                                                 "against another's edges and order")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--revision", action="append", nargs=3, required=True, metavar=("NAME", "LEF", "DEF"))
    parser.add_argument("--base", help="revision that the others may differ from only in the moved pins")
    parser.add_argument("--moved", action="append", default=[], help="pin pattern")
    parser.add_argument("--previous", action="append", nargs=2, default=[], metavar=("NAME", "TABLE"),
                        help="a previous release's table of the revision NAME's abstract, whose signal pins must stay")
    parser.add_argument("--previous-label", default="the previous release")
    parser.add_argument("--equal", action="append", nargs=2, default=[], metavar=("NAME", "OTHER"),
                        help="revision whose outline and every pin, supply pins included, must equal OTHER's")
    parser.add_argument("--order", action="append", nargs=2, default=[], metavar=("NAME", "OTHER"),
                        help="revision in another outline whose signal pins must lie on OTHER's edges and in "
                             "OTHER's order along each edge")
    args = parser.parse_args()

    files = [path for _, lef, layout in args.revision for path in (lef, layout)]
    for path in files + [table for _, table in args.previous]:
        if not Path(path).is_file():
            sys.exit(f"abstract_pins: no file {path}")

    failures, macros, units_of = [], {}, {}
    for name, lef, layout in args.revision:
        units, size, pins = def_pins(layout)
        units_of[name] = units
        macro = macros[name] = lef_macro(lef, args.cell, units)
        count = len(failures)
        print(f"{name}: {len(pins)} pins in {layout}, {len(macro['pins'])} in {lef}")
        if macro["size"] != size:
            failures.append(f"{name}: abstract size {macro['size']}, die {size}")
        for pin in sorted(set(pins) | set(macro["pins"])):
            if pin not in macro["pins"]:
                failures.append(f"{name}: {pin} is in the DEF but not in the abstract")
            elif pin not in pins:
                failures.append(f"{name}: {pin} is in the abstract but not in the DEF")
            else:
                direction, shapes = pins[pin]
                lef_direction, _, lef_shapes = macro["pins"][pin]
                if shapes != lef_shapes:
                    failures.append(f"{name}: {pin} lies at {where(lef_shapes - shapes, units)} in the abstract, "
                                    f"at {where(shapes - lef_shapes, units)} in the DEF")
                if direction != lef_direction:
                    failures.append(f"{name}: {pin} is {lef_direction} in the abstract, {direction} in the DEF")
        if len(failures) == count:
            print(f"PASS  {name}: every pin of the DEF on the same layer and at the same place in the abstract")

    # the other revisions against the base, outside the moved pins; a revision held equal to another or to
    # another's order is compared with that one only, since its obstructions or outline may differ from the base's
    held = {name for name, _ in args.equal + args.order}
    if args.base:
        base = macros[args.base]
        for name, macro in macros.items():
            if name == args.base or name in held:
                continue
            count = len(failures)
            if macro["head"] != base["head"]:
                failures.append(f"{name}: the abstract's outline or class differs from {args.base}'s")
            if macro["obstruction"] != base["obstruction"]:
                failures.append(f"{name}: the abstract's obstructions differ from {args.base}'s")
            changed = sorted(pin for pin in set(base["pins"]) | set(macro["pins"])
                             if base["pins"].get(pin) != macro["pins"].get(pin))
            moved = [pin for pin in changed if any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.moved)]
            for pin in changed:
                if pin not in moved:
                    failures.append(f"{name}: {pin} differs from {args.base}'s, and only {', '.join(args.moved)} may")
            if len(failures) == count:
                print(f"PASS  {name}: the abstract differs from {args.base}'s in {len(moved)} pins, all of "
                      f"{', '.join(args.moved)}")

    # each revision against a previous release of it: the outline and every signal pin equal, the supply pins
    # listed with their shapes
    label = args.previous_label
    for name, table in args.previous:
        if name not in macros:
            sys.exit(f"abstract_pins: no revision {name} for the previous table {table}")
        macro, units = macros[name], units_of[name]
        previous = table_macro(table, units)
        count = len(failures)
        if macro["outline"] != previous["outline"]:
            failures.append(f"{name}: the outline is {describe(macro['outline'], units)}, "
                            f"{describe(previous['outline'], units)} in {label}")
        supply = {pin for pins in (macro["pins"], previous["pins"]) for pin, (_, use, _) in pins.items()
                  if use in ("POWER", "GROUND")}
        signals = sorted((set(macro["pins"]) | set(previous["pins"])) - supply)
        for pin in signals:
            if pin not in previous["pins"]:
                failures.append(f"{name}: signal pin {pin} is not in {label}'s abstract")
            elif pin not in macro["pins"]:
                failures.append(f"{name}: signal pin {pin} of {label} is missing")
            elif macro["pins"][pin][0] != previous["pins"][pin][0]:
                failures.append(f"{name}: signal pin {pin} is {macro['pins'][pin][0]}, "
                                f"{previous['pins'][pin][0]} in {label}")
            elif macro["pins"][pin][2] != previous["pins"][pin][2]:
                failures.append(f"{name}: signal pin {pin} lies at {where(macro['pins'][pin][2], units)}, "
                                f"at {where(previous['pins'][pin][2], units)} in {label}")
        for pin in sorted(supply):
            before, after = previous["pins"].get(pin), macro["pins"].get(pin)
            print(f"{name}: supply pin {pin}: {len(before[2]) if before else 'no'} shapes in {label}, "
                  f"{len(after[2]) if after else 'no'} now")
        if len(failures) == count:
            print(f"PASS  {name}: the outline and all {len(signals)} signal pins equal those of {label}")

    # a revision against another, outline and every pin with its direction, use and shapes
    for name, other in args.equal:
        for revision in (name, other):
            if revision not in macros:
                sys.exit(f"abstract_pins: no revision {revision} for --equal {name} {other}")
        if units_of[name] != units_of[other]:
            sys.exit(f"abstract_pins: the DEFs of {name} and {other} differ in their units")
        macro, reference, units = macros[name], macros[other], units_of[name]
        count = len(failures)
        if macro["outline"] != reference["outline"]:
            failures.append(f"{name}: the outline is {describe(macro['outline'], units)}, "
                            f"{describe(reference['outline'], units)} in {other}'s abstract")
        for pin in sorted(set(macro["pins"]) | set(reference["pins"])):
            if pin not in reference["pins"]:
                failures.append(f"{name}: pin {pin} is not in {other}'s abstract")
            elif pin not in macro["pins"]:
                failures.append(f"{name}: pin {pin} of {other}'s abstract is missing")
            else:
                direction, use, shapes = macro["pins"][pin]
                other_direction, other_use, other_shapes = reference["pins"][pin]
                if (direction, use) != (other_direction, other_use):
                    failures.append(f"{name}: pin {pin} is {direction} {use}, "
                                    f"{other_direction} {other_use} in {other}'s abstract")
                if shapes != other_shapes:
                    failures.append(f"{name}: pin {pin} has {where(shapes - other_shapes, units)} "
                                    f"in place of {where(other_shapes - shapes, units)} in {other}'s abstract")
        if len(failures) == count:
            supply = sum(use in ("POWER", "GROUND") for _, use, _ in macro["pins"].values())
            print(f"PASS  {name}: the outline and all {len(macro['pins'])} pins, {supply} of them supply pins, "
                  f"equal those of {other}'s abstract")

    # a revision in another outline against another's signal pins, each on the same edge and every edge in the
    # same order; positions differ with the outline and are not compared
    for name, other in args.order:
        for revision in (name, other):
            if revision not in macros:
                sys.exit(f"abstract_pins: no revision {revision} for --order {name} {other}")
        placed, stray = sides(macros[name])
        reference, reference_stray = sides(macros[other])
        for revision, pins in ((name, stray), (other, reference_stray)):
            for pin in pins:
                failures.append(f"{name}: signal pin {pin} of {revision}'s abstract is not on exactly one edge")
        ours, theirs = signal_pins(macros[name]), signal_pins(macros[other])
        for pin in sorted(ours | theirs):
            if pin not in theirs:
                failures.append(f"{name}: signal pin {pin} is not in {other}'s abstract")
            elif pin not in ours:
                failures.append(f"{name}: signal pin {pin} of {other}'s abstract is missing")
            elif pin in placed and pin in reference and placed[pin][0] != reference[pin][0]:
                failures.append(f"{name}: signal pin {pin} is on the {placed[pin][0]} edge, "
                                f"on the {reference[pin][0]} edge in {other}'s abstract")
        for edge, end in EDGES.items():
            here, there = ([pin for pin in sorted(pins, key=lambda pin: (pins[pin][1], pin)) if pins[pin][0] == edge]
                           for pins in (placed, reference))
            if here == there:
                print(f"PASS  {name}: the {len(here)} signal pins of the {edge} edge in {other}'s order "
                      f"from the {end} end")
                continue
            index = next(index for index in range(max(len(here), len(there)))
                         if index >= min(len(here), len(there)) or here[index] != there[index])
            found = here[index] if index < len(here) else "no pin"
            expected = there[index] if index < len(there) else "no pin"
            failures.append(f"{name}: signal pins of the {edge} edge out of {other}'s order, pin {index + 1} "
                            f"from the {end} end is {found}, {expected} in {other}'s abstract")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("ABSTRACTS FAIL" if failures else "ABSTRACTS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
