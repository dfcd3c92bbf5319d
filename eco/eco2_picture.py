import argparse
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="the routed layout round the cells that ECO 2 added, marked in red")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", default="eco2_", help="name prefix of the added cells")
    parser.add_argument("--span", type=float, default=20.0, help="width of the view, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.findall(rf"^\s*- ({re.escape(args.cells)}\S*) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not placed:
        raise SystemExit(f"no placed cell named {args.cells}* in {args.def_file}")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()

    # each cell's outline from its layout in the GDS
    markers = []
    boxes = []
    for name, master, x, y, _ in placed:
        size = layout.cell(master).dbbox()
        box = db.DBox(0, 0, size.width(), size.height()).moved(int(x) / units, int(y) / units)
        boxes.append(box)
        marker = lay.Marker(view)
        marker.set(box)
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)
        print(f"{name} {master} at {box.left:.3f} {box.bottom:.3f} um")

    middle = boxes[0]
    for box in boxes[1:]:
        middle += box
    half = args.span / 2.0
    view.zoom_box(db.DBox(middle.center().x - half, middle.center().y - half, middle.center().x + half, middle.center().y + half))
    view.save_image(args.out, 700, 700)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
