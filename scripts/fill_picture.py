import sys

import klayout.db as db
import klayout.lay as lay

# arguments by -rd: design (the filled DEF), lefs, objects (written by fill_picture.tcl), layer, out and width
# in pixels


def fail(message):
    print(f"fill picture: {message}", file=sys.stderr)
    sys.exit(1)


image_width = int(globals().get("width", "700"))

# window, buffer and clock nets that fill_picture.tcl found by query
window = None
buffer = None
clock_nets = set()
with open(objects) as channel:
    for line in channel:
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "window":
            window = db.DBox(*map(float, fields[1:5]))
        elif kind == "buffer":
            buffer = fields[1].replace("\\", "")
        elif kind == "clock":
            clock_nets.add(fields[1].replace("\\", ""))
        else:
            fail(f"unknown line in {objects}: {line.strip()}")
if window is None or buffer is None or not clock_nets:
    fail(f"{objects} lacks the window, the buffer or the clock nets")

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
config.produce_routing = True
config.produce_fills = True
config.net_property_name = "net"
config.instance_property_name = "instance"
source = db.Layout()
source.read(design, options)
source_top = source.top_cell()
box = window.to_itype(source.dbu)
clip = db.Region(box)


def source_layer(name):
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            return index
    fail(f"no layer {name} in {design}")


outline = source_layer("OUTLINE")
wire_layer = source_layer(layer)
fill_layer = source_layer(f"{layer}.FILL")

picture = db.Layout()
picture.dbu = source.dbu
top = picture.create_cell("fill")
styles = {}


def picture_layer(name, fill, frame, pattern=0, width=1):
    index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles[index] = (name, fill, frame, pattern, width)
    return index


cell_layer = picture_layer("cells", 0x1c2228, 0x46525e)
fill_shape_layer = picture_layer("fill", 0xe0a020, 0xe0a020)
signal_layer = picture_layer("wires", 0x3c8fe0, 0x3c8fe0)
clock_layer = picture_layer("clock wires", 0xff4d6a, 0xff4d6a)
buffer_layer = picture_layer("clock buffer", 0x000000, 0xffffff, pattern=1, width=2)
text_layer = picture_layer("labels", 0xffffff, 0xffffff)

# cell outlines in the window, and the buffer that it is centred on
found = False
for instance in source_top.each_overlapping_inst(box):
    if instance.cell.shapes(outline).is_empty():
        continue
    top.shapes(cell_layer).insert(instance.bbox() & box)
    if str(instance.property("instance") or "").replace("\\", "") == buffer:
        top.shapes(buffer_layer).insert(instance.bbox())
        found = True
if not found:
    fail(f"buffer {buffer} not found in the window")

# wires of the layer by net, and its fill
signal = db.Region()
clock = db.Region()
for shape in source_top.shapes(wire_layer).each_overlapping(box):
    net = str(shape.property("net") or "").replace("\\", "")
    (clock if net in clock_nets else signal).insert(shape.polygon)
fill = db.Region(source_top.begin_shapes_rec(fill_layer)) & clip
if fill.is_empty() or clock.is_empty():
    fail(f"{fill.count()} fill shapes and {clock.count()} clock wire shapes on {layer} in the window")
top.shapes(fill_shape_layer).insert(fill)
top.shapes(signal_layer).insert(signal & clip)
top.shapes(clock_layer).insert(clock & clip)


# the fill's least distance to the clock wires and to the others, between facing edges
def spacing(wires):
    pairs = wires.merged().separation_check(fill, int(5.0 / source.dbu), False, db.Metrics.Projection)
    return min((pair.distance() * source.dbu for pair in pairs.each()), default=float("nan"))


clock_spacing = spacing(clock)
signal_spacing = spacing(signal)

# legend in rows under the window, with letters about 12 pixels high
margin = 0.01 * window.width()
pixel = (window.width() + 2 * margin) / image_width
generator = db.TextGenerator.default_generator()
letter_height = generator.text("H", picture.dbu).bbox().height() * picture.dbu
legend_height = 12 * pixel
swatch = db.DBox(0, -legend_height / 2, 1.6 * legend_height, legend_height / 2)
x = window.left
y = window.bottom - 1.5 * legend_height
legend = [(fill_shape_layer, f"{layer} fill"), (signal_layer, f"{layer} wires"),
          (clock_layer, f"{layer} clock wires (wider fill keep-out)"), (cell_layer, "standard cells"),
          (buffer_layer, f"clock buffer {buffer}"),
          (None, f"window ({window.left:.1f}, {window.bottom:.1f}) to ({window.right:.1f}, {window.top:.1f}) um")]
for index, text in legend:
    region = generator.text(text, picture.dbu, legend_height / letter_height)
    text_box = region.bbox().to_dtype(picture.dbu)
    entry_width = (swatch.width() + 0.4 * legend_height if index is not None else 0) + text_box.width()
    if x > window.left and x + entry_width > window.right:
        x = window.left
        y -= 2.0 * legend_height
    if index is not None:
        top.shapes(index).insert(swatch.moved(x, y))
        x += swatch.width() + 0.4 * legend_height
    shift = db.DVector(x - text_box.left, y - text_box.center().y)
    top.shapes(text_layer).insert(region.moved(shift.to_itype(picture.dbu)))
    x += text_box.width() + 1.5 * legend_height

view = lay.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
cell_view = view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, (name, fill_colour, frame, pattern, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = cell_view
    properties.name = name
    properties.fill_color = fill_colour
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
area = top.dbbox().enlarged(margin, margin)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(out, image_width, image_height, 0, 1, 0, area, False)
print(f"fill picture: {fill.count()} fill shapes, {signal.count()} wire and {clock.count()} clock wire shapes on "
      f"{layer} in the window around {buffer}, fill at least {clock_spacing:.3f} um from a clock wire and "
      f"{signal_spacing:.3f} um from another, {image_width} x {image_height} pixels")
