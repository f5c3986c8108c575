import sys

import klayout.db as db
import klayout.lay as lay

# arguments by -rd: before and after (the DEFs of the changed revision and of the change), lefs, nets (the
# change's nets routed again), spares (the spares that it used), out, width in pixels, and mode: "keep" for a
# change that keeps the wiring of its touched nets and adds to it, drawn as kept and added wiring


def fail(message):
    print(f"change picture: {message}", file=sys.stderr)
    sys.exit(1)


image_width = int(globals().get("width", "1000"))
keep_mode = globals().get("mode", "") == "keep"
with open(nets) as channel:
    changed = set(channel.read().split())
with open(spares) as channel:
    used = set(channel.read().split())
if not changed or not used:
    fail(f"no nets in {nets} or no spares in {spares}")


def read(design):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    for setting in ("produce_pins", "produce_lef_pins", "produce_obstructions", "produce_blockages",
                    "produce_placement_blockages", "produce_regions", "produce_labels", "produce_lef_labels",
                    "produce_special_routing"):
        setattr(config, setting, False)
    config.produce_routing = True
    config.produce_via_geometry = True
    config.net_property_name = "net"
    config.instance_property_name = "instance"
    layout = db.Layout()
    layout.read(design, options)
    return layout


# wires of the changed nets, by net, from each DEF
def wires(layout):
    found = {}
    top = layout.top_cell()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net is not None and str(net).replace("\\", "") in changed:
                found.setdefault(str(net).replace("\\", ""), db.Region()).insert(shape.polygon)
    return found


before_layout = read(before)
after_layout = read(after)
before_wires = wires(before_layout)
after_wires = wires(after_layout)
missing = changed - set(after_wires)
if missing:
    fail(f"no wires of {len(missing)} changed nets in {after}, first {sorted(missing)[0]}")

window = db.Box()
for region in after_wires.values():
    window += region.bbox()
window = window.enlarged(int(15.0 / after_layout.dbu), int(15.0 / after_layout.dbu))

picture = db.Layout()
picture.dbu = after_layout.dbu
top = picture.create_cell("change")
styles = {}


def layer(name, colour, pattern=0, width=1):
    index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles[index] = (name, colour, pattern, width)
    return index


cell_layer = layer("standard cells", 0x3a444e)
macro_layer = layer("macros", 0x24507a)
spare_layer = layer("spares used", 0x39ff88)
removed_layer = layer("wires removed", 0xff3030, 1, 2)
if keep_mode:
    kept_layer = layer("kept wiring of touched nets", 0x5a7080, 1, 1)
    rerouted_layer = layer("wires added to design nets", 0x00d8ff, 1, 2)
else:
    rerouted_layer = layer("design nets routed again", 0x00d8ff, 1, 2)
new_layer = layer("new nets", 0xffd000, 1, 2)
text_layer = layer("labels", 0xffffff)

outline = after_layout.find_layer(db.LayerInfo("OUTLINE"))
spare_count = 0
for instance in after_layout.top_cell().each_inst():
    box = instance.bbox()
    if not box.overlaps(window) or instance.cell.shapes(outline).is_empty():
        continue
    name = str(instance.property("instance") or "").replace("\\", "")
    if name in used:
        top.shapes(spare_layer).insert(box)
        spare_count += 1
    elif box.height() > 20.0 / after_layout.dbu:
        top.shapes(macro_layer).insert(box & window)
    else:
        top.shapes(cell_layer).insert(box & window)
if spare_count != len(used):
    fail(f"{spare_count} of the {len(used)} used spares found in the window")

for net, region in before_wires.items():
    kept = after_wires.get(net, db.Region())
    top.shapes(removed_layer).insert((region - kept) & db.Region(window))
for net, region in after_wires.items():
    if keep_mode and net in before_wires:
        top.shapes(kept_layer).insert((region & before_wires[net]) & db.Region(window))
        top.shapes(rerouted_layer).insert((region - before_wires[net]) & db.Region(window))
        continue
    target = rerouted_layer if net in before_wires else new_layer
    top.shapes(target).insert(region & db.Region(window))

# legend in rows under the drawing, as polygons so that it scales with the picture. The letters are about 12
# pixels high whatever the window, and a row wraps at the drawing's width, so that the canvas keeps the
# window's aspect
drawing = top.bbox()
margin = int(0.01 * drawing.width())
pixel = (drawing.width() + 2 * margin) / image_width
generator = db.TextGenerator.default_generator()
letter_height = generator.text("H", picture.dbu).bbox().height()
legend_height = int(12 * pixel)
row_pitch = int(2.0 * legend_height)
swatch = db.Box(0, -legend_height // 2, int(1.6 * legend_height), legend_height // 2)
x = drawing.left
y = drawing.bottom - int(1.5 * legend_height)
legend = (cell_layer, macro_layer, spare_layer, removed_layer) + ((kept_layer,) if keep_mode else ()) \
    + (rerouted_layer, new_layer)
for index in legend:
    text = generator.text(styles[index][0], picture.dbu, legend_height / letter_height)
    box = text.bbox()
    entry_width = swatch.width() + int(0.4 * legend_height) + box.width()
    if x > drawing.left and x + entry_width > drawing.right:
        x = drawing.left
        y -= row_pitch
    top.shapes(index).insert(swatch.moved(x, y))
    x += swatch.width() + int(0.4 * legend_height)
    top.shapes(text_layer).insert(text.moved(x - box.left, y - box.center().y))
    x += box.width() + int(1.5 * legend_height)

view = lay.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
cell_view = view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, (name, colour, pattern, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = cell_view
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
area = top.bbox().enlarged(margin, margin).to_dtype(picture.dbu)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(out, image_width, image_height, 0, 1, 0, area, False)
print(f"change picture: {len(after_wires)} nets and {spare_count} spares in a window of "
      f"{window.width() * picture.dbu:.0f} x {window.height() * picture.dbu:.0f} um, {image_width} x {image_height} pixels")
