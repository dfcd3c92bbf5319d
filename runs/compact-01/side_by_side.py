# the routed pictures of two revisions side by side at one scale, each scaled by its die width; runs in the
# Python that carries the klayout module
import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser(description="two layout pictures side by side at one scale")
parser.add_argument("--left", nargs=2, required=True, metavar=("PNG", "DIE_WIDTH_UM"))
parser.add_argument("--right", nargs=2, required=True, metavar=("PNG", "DIE_WIDTH_UM"))
parser.add_argument("--gap", type=int, default=12)
parser.add_argument("--scale", type=float, default=0.5, help="share of the wider picture's pixels kept")
parser.add_argument("--out", required=True)
args = parser.parse_args()

pictures = [(lay.PixelBuffer.read_png(path), float(width)) for path, width in (args.left, args.right)]
widest = max(width for _, width in pictures)

# nearest-pixel scaling, so that one um takes as many pixels in both
scaled = []
for picture, width in pictures:
    factor = args.scale * width / widest
    columns = round(picture.width() * factor)
    rows = round(picture.height() * factor)
    scaled.append((picture, columns, rows, factor))

height = max(rows for _, _, rows, _ in scaled)
width = sum(columns for _, columns, _, _ in scaled) + args.gap
out = lay.PixelBuffer(width, height)
out.fill(0xff000000)
left = 0
for picture, columns, rows, factor in scaled:
    top = height - rows
    for y in range(rows):
        source_y = min(picture.height() - 1, int(y / factor))
        for x in range(columns):
            out.set_pixel(left + x, top + y, picture.pixel(min(picture.width() - 1, int(x / factor)), source_y))
    left += columns + args.gap
out.write_png(args.out)
print(f"{args.out}: {width} x {height} pixels")
