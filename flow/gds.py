import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the kit's cells")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
    parser.add_argument("--empty", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are named in full here. Without the
    # technology LEF the DEF's vias would be dropped with a warning only.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cells come from the kit's GDS, not from their LEF outlines; the DEF's vias stay
    names = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            names.add(cell.name)
    for path in args.cells:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)

    allowed = re.compile(args.empty) if args.empty else None
    missing = []
    blackboxes = []
    for cell in merged.each_cell():
        if cell.name in names and cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                blackboxes.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing))}")
    for name in sorted(blackboxes):
        print(f"{name}: no layout, kept as an empty cell")

    # The writer stamps the time into the library and every structure, so the stamps are left empty, to give
    # the same file and checksum from every build of one layout.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"wrote {args.out}: top cell {top.name}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
