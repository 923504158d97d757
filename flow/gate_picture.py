# Layout picture of the clock gates and their registers

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"gate_picture: {message}")


def_file = os.environ["PICTURE_DEF"]
png = os.environ["PICTURE_PNG"]
size = int(os.environ.get("PICTURE_SIZE", "660"))
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_128x64.lef"]

# Read the cell sizes from the LEFs
sizes = {}
for name in lefs:
    with open(os.path.join(lef_dir, name)) as lef:
        text = lef.read()
    for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                           re.MULTILINE | re.DOTALL):
        sizes[macro] = (float(width), float(height))

# Read the DEF
print(f"gate_picture: reading {def_file}")
try:
    with open(def_file) as source:
        text = source.read()
except OSError as error:
    fail(f"cannot read the DEF: {error}")


def section(pattern, what):
    match = re.search(pattern, text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no {what} in {def_file}")
    return match.group(1)


units = float(section(r"^UNITS DISTANCE MICRONS (\d+)", "UNITS"))
die_points = [(float(x) / units, float(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(r"^DIEAREA (.*?);", "DIEAREA"))]
if len(die_points) < 2:
    fail(f"unparsable DIEAREA in {def_file}")
xs = [point[0] for point in die_points]
ys = [point[1] for point in die_points]
die = db.DBox(min(xs), min(ys), max(xs), max(ys))

# Place every component as a box in um
component_count = int(section(r"^COMPONENTS (\d+) ;", "COMPONENTS section"))
components = section(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", "end of COMPONENTS")
placed = re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                    components, re.MULTILINE)
if not placed or len(placed) != component_count:
    fail(f"{len(placed)} placed components read of {component_count} in {def_file}")
masters = {}
boxes = {}
for instance, master, x, y, orient in placed:
    if master not in sizes:
        fail(f"no LEF size for {master} ({instance})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    masters[instance] = master
    boxes[instance] = db.DBox(left, bottom, left + width, bottom + height)

# Collect the pins of every net
# The routing of a net follows its first "+", so only the text before it
# holds connections.
net_count = int(section(r"^NETS (\d+) ;", "NETS section"))
nets = section(r"^NETS \d+ ;(.*?)^END NETS", "end of NETS")
sinks = {}
pin_net = {}
for statement in re.split(r"^\s*-\s+", nets, flags=re.MULTILINE)[1:]:
    name, _, rest = statement.partition(" ")
    head = re.split(r"\+|;", rest, maxsplit=1)[0]
    pins = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if instance != "PIN"]
    sinks[name] = pins
    for key in pins:
        pin_net[key] = name
if not sinks or len(sinks) != net_count:
    fail(f"{len(sinks)} nets read of {net_count} in {def_file}")
print(f"gate_picture: {len(masters)} components, {len(sinks)} nets")


def is_register(master):
    return master.startswith(("SDFH", "DFF", "ASYNC"))


def is_buffer(master):
    return master.startswith(("BUF", "INV", "CKINV"))


# Follow each gate's clock through buffers and inverters to register clock pins
gates = sorted(instance for instance, master in masters.items() if master.startswith("ICG"))
owner = {}
groups = {}
other_sinks = 0
for gate in gates:
    start = pin_net.get((gate, "GCLK"))
    if start is None:
        fail(f"GCLK of {gate} is unconnected")
    registers = []
    pending = [start]
    seen = {start}
    while pending:
        net = pending.pop()
        for instance, pin in sinks[net]:
            master = masters.get(instance)
            if master is None:
                fail(f"net {net} names {instance}, which is not placed")
            if is_buffer(master) and pin == "A":
                output = pin_net.get((instance, "Y"))
                if output is not None and output not in seen:
                    seen.add(output)
                    pending.append(output)
            elif is_register(master) and pin == "CLK":
                if instance in owner:
                    fail(f"{instance} is clocked by both {owner[instance]} and {gate}")
                owner[instance] = gate
                registers.append(instance)
            elif pin not in ("GCLK", "Y"):
                other_sinks += 1
    if not registers:
        fail(f"GCLK of {gate} reaches no register")
    groups[gate] = registers

hand_placed = [gate for gate in gates if gate.endswith(".u_icg")]
inserted = [gate for gate in gates if not gate.endswith(".u_icg")]

# Measure from each inserted gate to its registers
spans = []
reaches = []
for gate in inserted:
    centre = boxes[gate].center()
    points = [boxes[register].center() for register in groups[gate]]
    middle = db.DPoint(sum(point.x for point in points) / len(points), sum(point.y for point in points) / len(points))
    spans.append((centre.distance(middle), gate))
    reaches.append((max(centre.distance(point) for point in points), gate))

# Drawing layers and colours, bottom to top
LAYERS = ["cell", "macro", "line", "free", "hand_register", "inserted_register", "outline", "inserted_gate",
          "hand_gate"]
COLOURS = {"cell": 0x2a2a2a, "macro": 0xe0c040, "line": 0x2f6878, "free": 0x2e9d32, "hand_register": 0xd040d0,
           "inserted_register": 0x4a90ff, "outline": 0x808080, "inserted_gate": 0xffffff, "hand_gate": 0xff8c00}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gates")
layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(LAYERS)}
counts = dict.fromkeys(LAYERS, 0)


def draw(key, shape):
    top.shapes(layers[key]).insert(shape)
    counts[key] += 1


# Draw the cells, registers by the kind of their gate
for instance, master in masters.items():
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "ICG")):
        continue
    if master.startswith("fakeram"):
        key = "macro"
    elif is_register(master):
        gate = owner.get(instance)
        if gate is None:
            key = "free"
        elif gate.endswith(".u_icg"):
            key = "hand_register"
        else:
            key = "inserted_register"
    else:
        key = "cell"
    draw(key, boxes[instance])

# Draw a line from each inserted gate to each of its registers
for gate in inserted:
    centre = boxes[gate].center()
    for register in groups[gate]:
        draw("line", db.DPath([centre, boxes[register].center()], 0.15))

# Mark the gates with squares
for gate in gates:
    key = "hand_gate" if gate in hand_placed else "inserted_gate"
    half = 2.0 if key == "hand_gate" else 1.5
    centre = boxes[gate].center()
    draw(key, db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
draw("outline", db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2, db.DPoint(die.left, die.top), die.p1],
                         0.4))

# Print the legend
legend = {"cell": "other cells", "macro": "SRAMs", "free": "registers without a gate",
          "hand_register": "registers behind hand-placed gates",
          "inserted_register": "registers behind inserted gates", "line": "inserted gate to register lines",
          "hand_gate": "hand-placed gates", "inserted_gate": "inserted gates", "outline": "die outline"}
for key, text in legend.items():
    print(f"gate_picture: #{COLOURS[key]:06x} {text}: {counts[key]}")
if other_sinks:
    print(f"gate_picture: {other_sinks} pins behind gates are neither buffers nor register clocks")
if inserted:
    mean = sum(span for span, _ in spans) / len(spans)
    span, gate = max(spans)
    print(f"gate_picture: inserted gate to the centre of its registers: mean {mean:.1f} um, "
          f"largest {span:.1f} um ({gate})")
    reach, gate = max(reaches)
    print(f"gate_picture: inserted gate to its farthest register: largest {reach:.1f} um ({gate})")

# Render, gates on top
view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
for number, key in enumerate(LAYERS):
    node = lay.LayerProperties()
    node.source = f"{number + 1}/0"
    node.frame_color = COLOURS[key]
    node.fill_color = COLOURS[key]
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.save_image_with_options(png, size, size, 0, 0, 0, die.enlarged(2, 2), False)
print(f"gate_picture: wrote {png}, {size} x {size} pixels, {os.path.getsize(png)} bytes")
