import os
import re

import klayout.db as db
import klayout.lay as lay

def_path = os.environ.get("PICTURE_DEF", "build/wdu/final.def")
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "640"))
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

# layout without signal wiring
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
config.lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
config.lef_files += [os.path.join(lef_dir, f"{ram}.lef") for ram in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")]
config.produce_routing = False
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.instance_property_name = 1
config.pin_property_name = 1

# cells are always built from their LEF, since the default mode leaves them empty and without an outline
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
dbu = layout.dbu

# picture layers
die_layer = layout.layer(db.LayerInfo(1000, 0, "die"))
vt_layers = {vt: layout.layer(db.LayerInfo(1001 + number, 0, vt)) for number, vt in enumerate(("SL", "L", "R"))}
macro_layer = layout.layer(db.LayerInfo(1010, 0, "macro"))
label_layer = layout.layer(db.LayerInfo(1011, 0, "label"))
input_layer = layout.layer(db.LayerInfo(1020, 0, "input"))
output_layer = layout.layer(db.LayerInfo(1021, 0, "output"))
straps = {metal: layout.find_layer(db.LayerInfo(metal)) for metal in ("M8", "M9")}

# cell boxes by flavour, leaving out fill, decap and tap cells
outline = layout.find_layer(db.LayerInfo("OUTLINE"))
die = top.bbox_per_layer(outline)
top.shapes(die_layer).insert(die)

# every bounding box is taken before the first insert, because each insert makes the next lookup
# recompute the whole hierarchy
boxes = {cell.cell_index(): cell.bbox_per_layer(outline) for cell in layout.each_cell() if not cell.is_top()}
macros = set()
flavours = set()
for index, box in boxes.items():
    if box.empty():
        continue
    cell = layout.cell(index)
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(SL|L|R)", cell.name)
    if not match:
        cell.shapes(macro_layer).insert(box)
        macros.add(index)
    elif not re.match(r"(FILLER|DECAP|TAPCELL)", match.group(1)):
        cell.shapes(vt_layers[match.group(2)]).insert(box)
        flavours.add(match.group(2))

# macro names, such as tile0_hi from u_tiles.u_tile0_hi.u_macro
text_size = 3.0
generator = db.TextGenerator.default_generator()
for instance in top.each_inst():
    if instance.cell_index not in macros:
        continue
    name = str(instance.property(1)).split(".")[-2].removeprefix("u_")
    text = generator.text(name, dbu, text_size)
    center = instance.bbox().center()
    text.move(center.x - text.bbox().center().x, center.y - text.bbox().center().y)
    top.shapes(label_layer).insert(text)

# spare groups, one square a group over its cells
spare_layer = layout.layer(db.LayerInfo(1012, 0, "spare"))
spare_boxes = {}
for instance in top.each_inst():
    match = re.match(r"(spare_\d+_\d+)_", str(instance.property(1)))
    if match:
        spare_boxes[match.group(1)] = spare_boxes.get(match.group(1), db.Box()) + instance.bbox()
marker = int(2.2 / dbu)
for box in spare_boxes.values():
    center = box.center()
    top.shapes(spare_layer).insert(db.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker))

# pin directions
directions = {}
with open(def_path) as lines:
    for line in lines:
        match = re.match(r"\s*- (\S+) \+ NET .*\+ DIRECTION (\w+)", line)
        if match:
            directions[match.group(1)] = match.group(2)
        elif line.startswith("END PINS"):
            break

# pin markers across the die edge
outside = int(2.5 / dbu)
inside = int(0.8 / dbu)
half = int(0.25 / dbu)
near = int(1.0 / dbu)
for info in map(layout.get_info, layout.layer_indexes()):
    if not info.name.endswith(".PIN") or info.name in ("M8.PIN", "M9.PIN"):
        continue
    for shape in top.shapes(layout.find_layer(info)).each():
        center = shape.bbox().center()
        if center.x - die.left < near:
            marker = db.Box(die.left - outside, center.y - half, die.left + inside, center.y + half)
        elif die.right - center.x < near:
            marker = db.Box(die.right - inside, center.y - half, die.right + outside, center.y + half)
        elif center.y - die.bottom < near:
            marker = db.Box(center.x - half, die.bottom - outside, center.x + half, die.bottom + inside)
        else:
            marker = db.Box(center.x - half, die.top - inside, center.x + half, die.top + outside)
        is_output = directions.get(str(shape.property(1))) == "OUTPUT"
        top.shapes(output_layer if is_output else input_layer).insert(marker)

# view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, pattern=0, line_width=1):
    properties = lay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = info.name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


# the straps are stippled one pixel in four, which the 2x oversampling below averages into a light tint
sparse = view.add_stipple("sparse", [0b01, 0b00], 2)
show(die_layer, 0xffffff, 0x404040, pattern=1, line_width=2)
show(vt_layers["R"], 0x6f93c0, 0x6f93c0)
show(vt_layers["L"], 0xe0904a, 0xe0904a)
show(vt_layers["SL"], 0xb03a6a, 0xb03a6a)
show(macro_layer, 0xd8d8d8, 0x202020, pattern=5, line_width=4)
show(label_layer, 0x202020, 0x202020)
show(straps["M8"], 0x9040a0, 0x9040a0, pattern=sparse)
show(straps["M9"], 0x2a8a8a, 0x2a8a8a, pattern=sparse)
show(spare_layer, 0x101010, 0x101010)
show(input_layer, 0x1a8f3a, 0x1a8f3a)
show(output_layer, 0xc02020, 0xc02020)

# legend below the die
entries = [(vt_layers[vt], f"{vt}VT CELL") for vt in ("R", "L", "SL") if vt in flavours]
entries += [(spare_layer, "SPARE GROUP")] if spare_boxes else []
entries += [(macro_layer, "MACRO"), (input_layer, "INPUT PIN"), (output_layer, "OUTPUT PIN"),
            (straps["M8"], "M8 STRAP"), (straps["M9"], "M9 STRAP")]
swatch = int(2.4 / dbu)
x = die.left
y = die.bottom - int(9.0 / dbu)
for layer, label in entries:
    top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
    text = generator.text(label, dbu, text_size).moved(x + int(1.6 * swatch), y + int(0.15 / dbu))
    top.shapes(label_layer).insert(text)
    x = text.bbox().right + int(4.0 / dbu)

# line widths and stipples are given in oversampled pixels (resolution 1)
target = die.to_dtype(dbu).enlarged(4.0, 4.0)
target.bottom -= 7.0
height = round(width * target.height() / target.width())
view.save_image_with_options(png_path, width, height, 1, 2, 1, target, False)
