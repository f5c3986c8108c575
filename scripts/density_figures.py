import sys

import klayout.db as db

# arguments by -rd: gds, out. Each metal layer's drawn and fill shapes over the top cell's bounding box, and in
# every 800 x 800 um window at a step of 400 um with a last row and column on the top and right edges, as the
# kit's density deck takes them; the figures only, the deck judges them
LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126),
          ("TopMetal2", 134)]
WINDOW = 800.0
STEP = 400.0


def fail(message):
    print(f"density: FAIL {message}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
top = layout.top_cell()
box = top.dbbox()
if box.empty():
    fail(f"{gds} has an empty top cell")


def starts(low, high):
    points = []
    position = low
    while position + WINDOW <= high + 1e-6:
        points.append(position)
        position += STEP
    if not points or points[-1] + WINDOW < high - 1e-6:
        points.append(max(low, high - WINDOW))
    return points


windows = [db.DBox(x, y, x + WINDOW, y + WINDOW) for x in starts(box.left, box.right)
           for y in starts(box.bottom, box.top)]
area = box.width() * box.height()
rows = []
for name, number in LAYERS:
    region = db.Region()
    for datatype in (0, 22):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()
    fill_index = layout.find_layer(number, 22)
    fill = db.Region(top.begin_shapes_rec(fill_index)) if fill_index is not None else db.Region()
    fill.merge()
    scale = layout.dbu * layout.dbu
    coverage = []
    for window in windows:
        clipped = region & db.Region(window.to_itype(layout.dbu))
        coverage.append(100.0 * clipped.area() * scale / (WINDOW * WINDOW))
    rows.append((name, 100.0 * region.area() * scale / area, 100.0 * fill.area() * scale / area, min(coverage),
                 max(coverage)))

with open(out, "w") as report:
    report.write(f"density of {gds} over {box.width():.2f} x {box.height():.2f} um, {len(windows)} windows\n")
    report.write(f"{'layer':<10} {'global %':>9} {'fill %':>7} {'least window %':>15} {'most window %':>14}\n")
    for name, global_density, fill_density, least, most in rows:
        report.write(f"{name:<10} {global_density:9.2f} {fill_density:7.2f} {least:15.2f} {most:14.2f}\n")
print(f"density: {len(rows)} layers of {gds} in {out}")
