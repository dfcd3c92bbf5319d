import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

MARK = "written by eco/frozen_except.py"
PER_LINE = 8


def read_comparison(path, kinds):
    text = Path(path).read_text()
    lines = text.splitlines()
    if not any(line.startswith("pins: ") for line in lines):
        sys.exit(f"frozen_except: {path} has no pin summary, so it is older than eco/compare.py")
    if lines[-1] != "COMPARISON PASS":
        sys.exit(f"frozen_except: {path} does not end in COMPARISON PASS")
    cells = set()
    pins = {}
    # one line for each change, between the summary and the verdict
    # An added cell is left out, because the frozen check holds only what the base already had.
    for line in lines[lines.index("") + 1:]:
        words = line.split()
        if len(words) >= 2 and words[0] in kinds:
            cells.add(words[1].replace("\\", ""))
        elif len(words) == 3 and words[0] == "pin":
            pins[words[1]] = words[2]
    return sorted(cells), pins


def main():
    parser = argparse.ArgumentParser(description="the [frozen] except list of the ECO's sign-off configuration")
    parser.add_argument("--comparison", required=True)
    parser.add_argument("--pins", nargs="*", default=[], help="patterns for the pins that the ECO moves")
    parser.add_argument("--connections", action="store_true",
                        help="also take the registers whose next state the change feeds, which the logic check names")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    kinds = ("removed", "resized", "moved") + (("register",) if args.connections else ())
    cells, pins = read_comparison(args.comparison, kinds)

    # every changed pin must fall under a pattern, and every pattern must take one
    loose = [f"{name} {change}" for name, change in pins.items()
             if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.pins)]
    idle = [pattern for pattern in args.pins if not any(fnmatch.fnmatchcase(name, pattern) for name in pins)]
    if loose or idle:
        sys.exit("frozen_except: " + "; ".join(
            ([f"pins under no pattern: {', '.join(loose[:5])}"] if loose else []) +
            ([f"patterns with no changed pin: {', '.join(idle)}"] if idle else [])))

    config = Path(args.config)
    text = config.read_text()
    found = list(re.finditer(r"^except = \[\n.*?^\]\n", text, re.S | re.M))
    if len(found) != 1:
        sys.exit(f"frozen_except: {len(found)} except lists in {config}, not one")
    block = found[0]
    above = text[:block.start()].splitlines()[-3:]
    if not any(MARK in line for line in above):
        sys.exit(f"frozen_except: the comment over the except list in {config} does not say '{MARK}'")

    rows = [", ".join(f'"{pattern}"' for pattern in args.pins)] if args.pins else []
    rows += [", ".join(f'"{name}"' for name in cells[index:index + PER_LINE]) for index in range(0, len(cells), PER_LINE)]
    new = text[:block.start()] + "except = [\n  " + ",\n  ".join(rows) + "\n]\n" + text[block.end():]

    written = tomllib.loads(new)["frozen"]["except"]
    if written != args.pins + cells:
        sys.exit(f"frozen_except: the list does not read back from {config}")
    if new == text:
        print(f"{config}: except list unchanged, {len(args.pins)} pin patterns and {len(cells)} cells")
        return
    config.write_text(new)
    print(f"{config}: except list written, {len(args.pins)} pin patterns and {len(cells)} cells")


if __name__ == "__main__":
    main()
