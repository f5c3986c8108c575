import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# arguments by -rd: before, after, top, out, and optionally allowed (layer names or numbers separated by spaces),
# layers (the kit's layer properties) and threads
arguments = globals()
allowed_layers = set(arguments.get("allowed", "").split())
thread_count = int(arguments.get("threads", "4"))
started = time.time()


# a batch run that ends in sys.exit with a message returns status 0, so failures exit with 1
def fail(message):
    print(f"gds: FAIL {message}")
    if arguments.get("out"):
        with open(out, "w") as report:
            report.write(f"gds: FAIL {message}\n")
    sys.exit(1)


for name in ("before", "after", "top", "out"):
    if not arguments.get(name):
        fail(f"no {name} given")

# layer names from the kit's layer properties, by GDS layer and datatype
properties = arguments.get("layers")
if not properties:
    if not os.environ.get("PDK_ROOT"):
        fail("neither layers nor PDK_ROOT given for the kit's layer names")
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
try:
    layer_names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            layer_names[(int(match[1]), int(match[2]))] = entry.findtext("name").strip()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer names from {properties}: {error}")
if not layer_names:
    fail(f"no layer names in {properties}")


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        fail(f"no cell {top} in {path}, top cells {[cell.name for cell in layout.top_cells()]}")
    return layout, layout.cell(top)


before_layout, before_top = read_layout(before)
after_layout, after_top = read_layout(after)
print(f"gds: read both files in {time.time() - started:.0f} s")

# every layer and datatype that either file holds
pairs = set()
for layout in (before_layout, after_layout):
    pairs.update((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())
pairs = sorted(pairs)


def layer_index(layout, pair):
    index = layout.find_layer(*pair)
    return layout.layer(*pair) if index is None else index


# flat shape counts from the number of placements of each cell under the top cell
def flat_counts(layout, top_cell):
    placements = Counter({top_cell.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if not placements[cell_index]:
            continue
        for instance in layout.cell(cell_index).each_inst():
            placements[instance.cell_index] += placements[cell_index] * instance.size()
    counts = {}
    for pair in pairs:
        index = layer_index(layout, pair)
        counts[pair] = sum(placements[cell.cell_index()] * cell.shapes(index).size() for cell in layout.each_cell())
    return counts


before_counts = flat_counts(before_layout, before_top)
after_counts = flat_counts(after_layout, after_top)


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# XOR of every layer in tiles of 250 um on several threads. Each tile counts only the area inside its own box,
# so that shapes across tiles are counted once. Texts, which the XOR ignores, become boxes of 2 dbu that carry
# their string, and a text is unmatched where no box of the other file has the same place and string.
processor = db.TilingProcessor()
processor.dbu = before_layout.dbu
processor.tile_size(250.0, 250.0)
processor.threads = thread_count
areas = {}
text_changes = {}
# the processor does not own the text collections, so the list keeps them until it has run
text_inputs = []
for number, pair in enumerate(pairs):
    before_shapes = before_top.begin_shapes_rec(layer_index(before_layout, pair))
    after_shapes = after_top.begin_shapes_rec(layer_index(after_layout, pair))
    text_inputs += [db.Texts(before_shapes), db.Texts(after_shapes)]
    processor.input(f"before{number}", before_shapes)
    processor.input(f"after{number}", after_shapes)
    processor.input(f"before_texts{number}", text_inputs[-2])
    processor.input(f"after_texts{number}", text_inputs[-1])
    areas[pair] = Sum()
    text_changes[pair] = Sum()
    processor.output(f"area{number}", areas[pair])
    processor.output(f"texts{number}", text_changes[pair])
    processor.queue(f"""
      var difference = before{number} ^ after{number};
      _output(area{number}, _tile ? difference.area(_tile.bbox) : difference.area);
      var texts_before = before_texts{number}.polygons(1, 1);
      var texts_after = after_texts{number}.polygons(1, 1);
      var constraint = PropertyConstraint.SamePropertiesConstraint;
      _output(texts{number}, texts_before.not(texts_after, constraint).count + texts_after.not(texts_before, constraint).count)
    """)
compared = time.time()
try:
    processor.execute("layer XOR")
except RuntimeError as error:
    fail(f"XOR: {error}")
print(f"gds: XOR of {len(pairs)} layers in {time.time() - compared:.0f} s on {thread_count} threads")

# table and verdict
rows = []
differing = []
for pair in pairs:
    name = layer_names.get(pair, "unknown")
    number = f"{pair[0]}/{pair[1]}"
    area = areas[pair].total * before_layout.dbu ** 2
    texts = text_changes[pair].total
    same = areas[pair].total == 0 and texts == 0
    rows.append((name, number, str(before_counts[pair]), str(after_counts[pair]), f"{area:.3f}", str(texts),
                 "same" if same else "differs"))
    if not same:
        permitted = name.split(".")[0] in allowed_layers or name in allowed_layers or number in allowed_layers
        differing.append((name, number, area, texts, permitted))

before_box = before_top.dbbox()
after_box = after_top.dbbox()
header = ("layer", "layer/datatype", "shapes before", "shapes after", "XOR um2", "unmatched texts", "result")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
with open(out, "w") as report:
    report.write(f"before {before}\nafter  {after}\ntop cell {top}\n")
    report.write(f"bounding box before {before_box}\nbounding box after  {after_box}\n")
    report.write(f"allowed to differ: {' '.join(sorted(allowed_layers)) or 'none'}\n\n")
    for row in [header] + rows:
        report.write("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip() + "\n")

for name, number, area, texts, permitted in differing:
    print(f"gds: {name} {number} differs, XOR {area:.3f} um2, {texts} unmatched texts, "
          f"{'allowed' if permitted else 'not allowed'}")

problems = [f"{name} {number}" for name, number, area, texts, permitted in differing if not permitted]
if problems:
    problems = ["layers outside the allowed ones differ: " + ", ".join(problems)]
if before_box != after_box:
    print(f"gds: bounding box of {top} differs, {before_box} before, {after_box} after")
    problems.append("bounding box differs")
print(f"gds: {len(pairs)} layers, {len(differing)} differ, report {out}, {time.time() - started:.0f} s in all")

verdict = f"gds: FAIL {'; '.join(problems)}" if problems else "gds: PASS only allowed layers differ"
with open(out, "a") as report:
    report.write(f"\n{verdict}\n")
print(verdict)
sys.exit(1 if problems else 0)
