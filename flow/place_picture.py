# Small picture of a placement, cells coloured by Vt

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]
png = os.environ["PICTURE_PNG"]
size = int(os.environ.get("PICTURE_SIZE", "660"))
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_128x64.lef"]

# Drawing layers, one for each Vt and one for the SRAMs
# SLVT is red, LVT blue, RVT grey and the SRAMs yellow.
LAYERS = {"L": (1, 0), "R": (2, 0), "SL": (3, 0), "macro": (4, 0)}
COLOURS = {"L": 0x4a78c8, "R": 0x505050, "SL": 0xff3030, "macro": 0xe0c040}

# Read the cell sizes from the LEFs
sizes = {}
for name in lefs:
    with open(os.path.join(lef_dir, name)) as lef:
        text = lef.read()
    for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                           re.MULTILINE | re.DOTALL):
        sizes[macro] = (float(width), float(height))

# Read the placed components and the die from the DEF
with open(def_file) as source:
    text = source.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
die_points = [(float(x) / units, float(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA (.*?);", text, re.MULTILINE).group(1))]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
placed = re.findall(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section,
                    re.MULTILINE)
if not placed:
    sys.exit(f"place_picture: no placed components in {def_file}")

# Draw each cell as a box on the layer of its Vt
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {key: layout.layer(*number) for key, number in LAYERS.items()}
counts = {"L": 0, "R": 0, "SL": 0, "macro": 0}
for master, x, y, orient in placed:
    if master not in sizes:
        sys.exit(f"place_picture: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if match:
        key = match.group(1)
    elif master.startswith("fakeram"):
        key = "macro"
    else:
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    counts[key] += 1
    left, bottom = float(x) / units, float(y) / units
    top.shapes(layers[key]).insert(db.DBox(left, bottom, left + width, bottom + height))
xs = [point[0] for point in die_points]
ys = [point[1] for point in die_points]
die = db.DBox(min(xs), min(ys), max(xs), max(ys))
print(f"place_picture: {def_file}, cells L {counts['L']} R {counts['R']} SL {counts['SL']}, {counts['macro']} SRAMs")

# Render the boxes, SLVT on top
view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
for key in ("macro", "L", "R", "SL"):
    node = lay.LayerProperties()
    node.source = f"{LAYERS[key][0]}/{LAYERS[key][1]}"
    node.frame_color = COLOURS[key]
    node.fill_color = COLOURS[key]
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.save_image_with_options(png, size, size, 0, 0, 0, die.enlarged(2, 2), False)
print(f"place_picture: wrote {png}, {size} x {size} pixels, {os.path.getsize(png)} bytes")
