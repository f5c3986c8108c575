import re
import sys

import klayout.db as db
import klayout.lay as lay

# arguments by -rd: design (the DEF), lefs (a list separated by spaces), objects (written by picture.tcl),
# out, width in pixels, and congestion, the global router's report, for the congestion picture, or spares=1
# for the map of the spare clusters


# a batch run that ends in sys.exit with a message returns status 0, so failures exit with 1
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


congestion_file = globals().get("congestion", "")
spare_map = globals().get("spares", "") == "1"
image_width = int(globals().get("width", "1200"))

# objects that picture.tcl found by query
die = None
corridor = None
macros = []
macro_masters = set()
fillers = set()
stages = {"first": [], "second": []}
bus_nets = set()
spare_clusters = []
with open(objects) as channel:
    for line in channel:
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "die":
            die = db.DBox(*map(float, fields[1:5]))
        elif kind == "corridor":
            corridor = db.DBox(*map(float, fields[1:5]))
        elif kind == "macro":
            macros.append((fields[1], db.DBox(*map(float, fields[3:7]))))
            macro_masters.add(fields[2])
        elif kind == "filler":
            fillers.add(fields[1])
        elif kind == "stage":
            stages[fields[1]].append(db.DBox(*map(float, fields[2:6])))
        elif kind == "bus":
            bus_nets.add(fields[1])
        elif kind == "spare":
            spare_clusters.append(db.DBox(*map(float, fields[2:6])))
        else:
            fail(f"unknown line in {objects}: {line.strip()}")
if die is None or corridor is None or not macros:
    fail(f"{objects} lacks the die, the bus corridor or the macros")
bus_drawn = not congestion_file and not spare_map
if spare_map and not spare_clusters:
    fail(f"{objects} lists no spare clusters")

# cell outlines, and the routing only for the bus
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
for setting in ("produce_pins", "produce_lef_pins", "produce_obstructions", "produce_blockages",
                "produce_placement_blockages", "produce_regions", "produce_labels", "produce_lef_labels",
                "produce_special_routing", "produce_via_geometry"):
    setattr(config, setting, False)
config.produce_routing = bus_drawn
config.net_property_name = "net"
source = db.Layout()
source.read(design, options)
source_top = source.top_cell()
outline = source.find_layer(db.LayerInfo("OUTLINE"))
if outline is None:
    fail(f"{design} gave no cell outlines")

# drawing layers, bottom up
picture = db.Layout()
picture.dbu = source.dbu
top = picture.create_cell("picture")
styles = {}


def layer(name, fill, frame, pattern=0, width=1, line_style=0):
    index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles[index] = (name, fill, frame, pattern, width, line_style)
    return index


cell_layer = layer("standard cells", 0x4a5560, 0x4a5560)
macro_layer = layer("macros", 0x24507a, 0x8fb8de)
bus_layer = layer("bus wiring", 0x00d8ff, 0x00d8ff)
corridor_layer = layer("bus corridor", 0xffb000, 0xffb000, pattern=1, width=2, line_style=2)
stage_layer = layer("bus stages", 0xffe14d, 0xffe14d)
overflow_limits = [2, 4, None]
overflow_layers = [layer("over by 1 or 2 tracks", 0xffd000, 0xffd000),
                   layer("3 or 4", 0xff7a00, 0xff7a00),
                   layer("5 or more", 0xff1a1a, 0xff1a1a)]
spare_layer = layer("spare clusters", 0x39ff88, 0x39ff88)
die_layer = layer("die", 0x000000, 0xb0b0b0, pattern=1)
text_layer = layer("labels", 0xffffff, 0xffffff)

# standard cells without the fill
cells = db.Region()
for instance in source_top.each_inst():
    master = instance.cell
    if master.name in fillers or master.name in macro_masters or master.shapes(outline).is_empty():
        continue
    cells.insert(instance.bbox())
if cells.is_empty():
    fail(f"no standard cells in {design}")
top.shapes(cell_layer).insert(cells.merged())
top.shapes(die_layer).insert(die)
for name, box in macros:
    top.shapes(macro_layer).insert(box)

# bus wires by net name, over the macros that they cross
wire_count = 0
stage_count = 0
if bus_drawn:
    for index in source.layer_indexes():
        for shape in source_top.shapes(index).each():
            net = shape.property("net")
            if net is not None and str(net).replace("\\", "") in bus_nets:
                top.shapes(bus_layer).insert(shape.polygon)
                wire_count += 1
    top.shapes(corridor_layer).insert(corridor)
    for boxes in stages.values():
        for box in boxes:
            top.shapes(stage_layer).insert(box)
            stage_count += 1

# spare clusters, drawn at least 0.6% of the die's width across so that each shows
spare_size = 0.006 * die.width()
if spare_map:
    for box in spare_clusters:
        shown = db.DBox(box.center().x - max(box.width(), spare_size) / 2, box.center().y - max(box.height(), spare_size) / 2,
                        box.center().x + max(box.width(), spare_size) / 2, box.center().y + max(box.height(), spare_size) / 2)
        top.shapes(spare_layer).insert(shown)

# gcells that the global router reports over capacity, by its count of tracks over
overflow_count = [0] * len(overflow_layers)
if congestion_file:
    with open(congestion_file) as channel:
        text = channel.read()
    entries = text.count("violation type:")
    found = re.findall(r"congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
    if entries == 0 or len(found) != entries:
        fail(f"{len(found)} of {entries} entries read from {congestion_file}")
    for overflow, x0, y0, x1, y1 in found:
        level = next(level for level, limit in enumerate(overflow_limits) if limit is None or int(overflow) <= limit)
        top.shapes(overflow_layers[level]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))
        overflow_count[level] += 1

# labels as polygons, so that they scale with the picture
generator = db.TextGenerator.default_generator()
letter_height = generator.text("H", picture.dbu).bbox().height() * picture.dbu


def label(text, height, centre=None, left=None):
    region = generator.text(text, picture.dbu, height / letter_height)
    box = region.bbox().to_dtype(picture.dbu)
    if centre is not None:
        shift = centre - box.center()
    else:
        shift = db.DVector(left.x - box.left, left.y - box.center().y)
    top.shapes(text_layer).insert(region.moved(shift.to_itype(picture.dbu)))
    return box.width()


label_height = 0.04 * die.height()
for name, box in macros:
    label(name, min(label_height, 0.6 * box.height()), centre=box.center())
if bus_drawn:
    for name, boxes in (("stage 1", stages["first"]), ("stage 2", stages["second"])):
        if boxes:
            group = db.DBox()
            for box in boxes:
                group += box
            label(name, 0.6 * label_height, left=db.DPoint(group.left, group.top + 0.5 * label_height))

# legend under the die
legend_height = 0.6 * label_height
swatch = db.DBox(0, -legend_height / 2, 1.6 * legend_height, legend_height / 2)
y = die.bottom - 1.5 * legend_height
x = die.left
legend = [(cell_layer, "standard cells"), (macro_layer, "macros")]
if bus_drawn:
    legend += [(corridor_layer, "bus corridor")] + [(bus_layer, "bus wiring")] * (wire_count > 0)
    legend += [(stage_layer, "bus stages")]
elif spare_map:
    legend += [(spare_layer, f"spare clusters ({len(spare_clusters)})")]
else:
    legend += [(index, f"{styles[index][0]} ({count})") for index, count in zip(overflow_layers, overflow_count)]
for index, text in legend:
    top.shapes(index).insert(swatch.moved(x, y))
    x += swatch.width() + 0.4 * legend_height
    x += label(text, legend_height, left=db.DPoint(x, y)) + 1.5 * legend_height

view = lay.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
cell_view = view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, (name, fill, frame, pattern, width, line_style) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = cell_view
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)
area = top.dbbox().enlarged(0.01 * die.width(), 0.01 * die.width())
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(out, image_width, image_height, 0, 1, 0, area, False)
print(f"picture: {len(macros)} macros, {wire_count} bus wire shapes, {stage_count} bus stage "
      f"flip-flops drawn, {sum(overflow_count)} gcells over capacity, "
      f"{len(spare_clusters) if spare_map else 0} spare clusters, {image_width} x {image_height} pixels")
