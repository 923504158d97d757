# Small picture of the routed layout for the README

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
size = int(os.environ.get("PICTURE_SIZE", "660"))
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Signal metals M2 to M7 by their ASAP7 GDS layers
shown = {20, 30, 40, 50, 60, 70}

# Layers of the drawing that the picture adds, clear of the kit's numbers
OUTLINE = (1000, 0)
MACROS = (1001, 0)
LABELS = (1002, 0)

DIE_BOUNDARY = (235, 0)
MACRO_NAMES = ["fakeram_256x128", "fakeram7_128x64"]
ROLES = {
    "u_key_ram0": "key\nRAM 0",
    "u_key_ram1": "key\nRAM 1",
    "u_hold_ram0": "holding\nRAM 0",
    "u_hold_ram1": "holding\nRAM 1",
    "u_ctr_ram": "counter\nRAM",
}


def label(shapes, text, point):
    centred = db.DText(text, db.DTrans(point.to_v()))
    centred.halign = db.HAlign.HAlignCenter
    centred.valign = db.VAlign.VAlignCenter
    shapes.insert(centred)


# Read the SRAM sizes from their LEF
sizes = {}
for name in MACRO_NAMES:
    with open(os.path.join(lef_dir, name + ".lef")) as lef:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.MULTILINE)
    if not match:
        sys.exit(f"picture: no SIZE for {name} in {lef_dir}")
    sizes[name] = (float(match.group(1)), float(match.group(2)))

# Load the merged layout
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
boundary = layout.find_layer(*DIE_BOUNDARY)
die = top.dbbox_per_layer(boundary) if boundary is not None else top.dbbox()
corner = die.center()
print(f"picture: read {gds}, die {die}, notch from ({corner.x:.2f}, {corner.y:.2f})")

# Outline the L, whose northeast quarter is the notch
outline = layout.layer(*OUTLINE)
top.shapes(outline).insert(db.DPolygon([
    db.DPoint(die.left, die.bottom), db.DPoint(die.right, die.bottom), db.DPoint(die.right, corner.y),
    db.DPoint(corner.x, corner.y), db.DPoint(corner.x, die.top), db.DPoint(die.left, die.top)]))
notch = db.DBox(corner.x, corner.y, die.right, die.top)
labels = top.shapes(layout.layer(*LABELS))
label(labels, "notch", notch.center())

# Draw each SRAM's outline where the layout places it, with its role
macros = layout.layer(*MACROS)
drawn = []
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    values = [str(value) for _, value in layout.properties(instance.prop_id)] if instance.prop_id else []
    roles = [ROLES[key] for key in ROLES if any(re.search(rf"\b{key}\b", value) for value in values)]
    if len(roles) != 1:
        sys.exit(f"picture: cannot tell the role of the {name} instance at {instance.dcplx_trans} from {values}")
    box = instance.dcplx_trans * db.DBox(0, 0, *sizes[name])
    top.shapes(macros).insert(box)
    label(labels, roles[0], box.center())
    drawn.append(roles[0].replace("\n", " "))
print(f"picture: {len(drawn)} SRAMs drawn: {', '.join(sorted(drawn))}")
if sorted(drawn) != sorted(role.replace("\n", " ") for role in ROLES.values()):
    sys.exit("picture: the SRAMs drawn are not the five of the design")

# Show the wiring under the drawing
view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")
view.set_config("text-color", "#ffffff")

# Use a scalable font sized in um, so that the labels fit the SRAMs at any picture size
view.set_config("text-font", "3")
view.set_config("default-text-size", "2.7")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
styles = {
    OUTLINE: dict(frame_color=0xffffff, fill_color=0xffffff, dither_pattern=1, width=2),
    MACROS: dict(frame_color=0xff4040, fill_color=0x301018, dither_pattern=0, width=2),
    LABELS: dict(frame_color=0xffffff, fill_color=0xffffff, dither_pattern=1, width=1),
}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    number = (node.source_layer, node.source_datatype)
    node.visible = number in styles or (node.source_layer in shown and node.source_datatype == 0)
    for key, value in styles.get(number, {}).items():
        setattr(node, key, value)
    layer.next()

# Write the die with a small margin
view.save_image_with_options(png, size, size, 0, 0, 0, die.enlarged(2, 2), False)
print(f"picture: wrote {png}, {size} x {size} pixels, {os.path.getsize(png)} bytes")
