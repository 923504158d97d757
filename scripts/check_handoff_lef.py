#!/usr/bin/env python3
"""Hand-off abstract against the L outline"""

import argparse
import fnmatch
import math
import re
import sys

import klayout.db as db
import numpy as np

EPS = 0.0005
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Pin groups in the order they are matched
PIN_GROUPS = [
    ("notch", ["rx_*", "core_clk", "core_rst_n"]),
    ("west", ["pt_*"]),
    ("south", ["*"]),
]
EDGE_LAYERS = {"south": "M5", "west": "M4", "notch west": "M4", "notch south": "M5"}
CORNER_PIN = "core_clk"
CORNER_REACH = 2.5
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_PIN_DATATYPE = 251
MESH_LAYERS = ["M8", "M9"]
NOTCH_EDGES = ["west", "south"]
NEAR_NOTCH = 1.0

# OpenROAD writes the square DIEAREA as one box on the die-boundary layer,
# which therefore spans the notch. It is the only layer let into the notch.
DIE_BOUNDARY = (235, 0)


def parse_lef(path, macro):
    pins = {}
    obstructions = {}
    size = None
    origin = (0.0, 0.0)
    inside = False
    pin = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [w for w in words[1:] if w != ";" and w != "MASK"]
                try:
                    box = tuple(float(v) for v in numbers[-4:])
                except ValueError:
                    sys.exit(f"lef_check: cannot read line {number}: {raw.strip()}")
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    sys.exit(f"lef_check: RECT outside a pin or OBS at line {number}")
            elif key in ("POLYGON", "PATH", "VIA"):
                sys.exit(f"lef_check: {key} at line {number} is not handled")
            elif key == "END" and len(words) > 1:
                if words[1] == macro:
                    inside = False
                elif pin is not None and words[1] == pin["name"]:
                    pin = None
            elif key == "END" and in_obs:
                in_obs = False
    if size is None:
        sys.exit(f"lef_check: no MACRO {macro} with a SIZE in {path}")
    return size, origin, pins, obstructions


def die_from_def(path):
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"lef_check: no DIEAREA in {path}")


def group_of(name):
    for group, patterns in PIN_GROUPS:
        if any(fnmatch.fnmatchcase(name, p) for p in patterns):
            return group
    return None


def edge_of(box, side, corner):
    x0, y0, x1, y1 = box
    if abs(y0) < EPS and x0 > -EPS and x1 < side + EPS:
        return "south"
    if abs(x0) < EPS and y0 > -EPS and y1 < side + EPS:
        return "west"
    if abs(x1 - corner) < EPS and y0 > corner - EPS and y1 < side + EPS:
        return "notch west"
    if abs(y1 - corner) < EPS and x0 > corner - EPS and x1 < side + EPS:
        return "notch south"
    return "none"


def in_notch(box, corner, side):
    x0, y0, x1, y1 = box
    return min(x1, side) - max(x0, corner) > EPS and min(y1, side) - max(y0, corner) > EPS


def uncovered(boxes, holes, side, corner):
    """Area of the L that no box covers, holes excepted, in um2, and one spot of it

    Coordinates are taken on the LEF's 1 nm grid, so that the sum is exact and
    any gap at all is found.
    """
    def grid(value):
        return round(value * 1000)

    side, corner = grid(side), grid(corner)
    shapes = [tuple(min(max(grid(v), 0), side) for v in box) for box in boxes + holes]
    xs = np.array(sorted({0, corner, side} | {v for box in shapes for v in (box[0], box[2])}), dtype=np.int64)
    ys = np.array(sorted({0, corner, side} | {v for box in shapes for v in (box[1], box[3])}), dtype=np.int64)
    covered = np.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x0, y0, x1, y1 in shapes:
        i0, i1 = np.searchsorted(xs, [x0, x1])
        j0, j1 = np.searchsorted(ys, [y0, y1])
        covered[i0:i1, j0:j1] = True
    notch_i = np.searchsorted(xs, corner)
    notch_j = np.searchsorted(ys, corner)
    covered[notch_i:, notch_j:] = True
    dx = np.diff(xs)
    dy = np.diff(ys)
    area = 0
    for start in range(0, covered.shape[0], 512):
        block = (~covered[start:start + 512]).astype(np.int64)
        area += int(dx[start:start + 512] @ (block @ dy))
    spot = None
    if area > 0:
        i, j = np.argwhere(~covered)[0]
        spot = (xs[i] / 1000, ys[j] / 1000)
    return area / 1e6, spot


def min_spacing(path, layers):
    """Smallest SPACING of each routing layer in the technology LEF, in um

    Plain SPACING statements and the entries of a SPACINGTABLE count. Quoted
    LEF58 properties and comments are skipped.
    """
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        sys.exit(f"lef_check: cannot read {path}: {error}")

    # Drop comments and quoted strings
    kept = []
    quoted = comment = False
    for char in text:
        if comment:
            comment = char != "\n"
            if not comment:
                kept.append(char)
        elif quoted:
            quoted = char != '"'
        elif char == '"':
            quoted = True
        elif char == "#":
            comment = True
        else:
            kept.append(char)
    text = "".join(kept)

    spacing = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        layer, body = match.groups()
        if layer not in layers:
            continue
        values = []
        for statement in body.split(";"):
            words = statement.split()
            if len(words) == 2 and words[0] == "SPACING":
                values.append(float(words[1]))
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                rows = " ".join(words).split(" WIDTH ")[1:]
                if not rows:
                    sys.exit(f"lef_check: SPACINGTABLE of {layer} in {path} has no WIDTH rows")
                values.extend(float(v) for row in rows for v in row.split()[1:])
        if values:
            spacing[layer] = min(values)
    missing = [layer for layer in layers if layer not in spacing]
    if missing:
        sys.exit(f"lef_check: no SPACING for {', '.join(missing)} in {path}")
    return spacing


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"lef_check: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"lef_check: {path} has {len(tops)} top cells, not one")
    return layout, tops[0], round(1 / layout.dbu)


def to_region(boxes, scale):
    return db.Region([db.Box(*(round(v * scale) for v in box)) for box in boxes]).merged()


def compare_metal(boxes, region, scale):
    """Area of the boxes beyond the metal, and of the metal outside the boxes, in um2"""
    shapes = to_region(boxes, scale)
    return (shapes - region).area() / scale ** 2, (region - shapes).area() / scale ** 2


def shapes_in_notch(top, index, notch):
    """Shapes of one layer with area, or a label, inside the notch

    Returns the count, the deepest reach past the notch edges in database
    units and one example box.
    """
    count = 0
    depth = 0
    example = None
    notch_region = db.Region(notch)
    shapes = top.begin_shapes_rec_touching(index, notch)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            point = shapes.trans() * db.Point(shape.text.x, shape.text.y)
            if notch.left < point.x < notch.right and notch.bottom < point.y < notch.top:
                count += 1
                example = example or db.Box(point, point)
        elif shape.is_polygon() or shape.is_box() or shape.is_path():
            inside = db.Region(shape.polygon.transformed(shapes.trans())) & notch_region
            if not inside.is_empty():
                count += 1
                bbox = inside.bbox()
                reach = min(bbox.right, bbox.top) - notch.left
                if reach > depth or example is None:
                    depth = max(depth, reach)
                    example = bbox
        shapes.next()
    return count, depth, example


def edge_distance(box, notch):
    """Distance of a box on the L side from the notch's west and south edges, in database units"""
    corner, far = notch.left, notch.right
    west_dx = max(corner - box.right, box.left - corner, 0)
    west_dy = max(corner - box.top, box.bottom - far, 0)
    south_dx = max(corner - box.right, box.left - far, 0)
    south_dy = max(corner - box.top, box.bottom - corner, 0)
    return math.hypot(west_dx, west_dy), math.hypot(south_dx, south_dy)


def metal_near_notch(top, indexes, notch, reach, pins):
    """Metal of one layer on the L side within reach of the notch

    Returns the pieces as (west distance, south distance, box) and the count of
    shapes left out because notch pins cover them whole.
    """
    window = notch.enlarged(reach, reach)
    notch_region = db.Region(notch)
    pins = db.Region(pins)
    pieces = []
    left_out = 0
    for index in indexes:
        shapes = top.begin_shapes_rec_touching(index, window)
        while not shapes.at_end():
            shape = shapes.shape()
            transform = shapes.trans()
            shapes.next()
            if shape.is_text():
                continue

            # Cut away the metal under the notch pins
            # A wire that runs into a pin is cut at the pin's rectangle rather
            # than left out whole, so that the rest of it keeps the clearance.
            rest = db.Region(shape.polygon.transformed(transform)) - pins
            if rest.is_empty():
                left_out += 1
                continue
            distances = [edge_distance(piece.bbox(), notch)
                         for part in (rest - notch_region).each() for piece in part.decompose_trapezoids()]
            if distances:
                pieces.append((min(d[0] for d in distances), min(d[1] for d in distances), rest.bbox()))
    return pieces, left_out


def same_box(one, other):
    return all(abs(a - b) < EPS for a, b in zip(one, other))


def compare_pins(pins, reference):
    """Differences of the pins from a reference abstract's, in names, order, direction, use and shapes"""
    differences = []
    for name in reference:
        if name not in pins:
            differences.append(f"pin {name} of the reference is missing")
    for name in pins:
        if name not in reference:
            differences.append(f"pin {name} is not in the reference")
    here = [name for name in pins if name in reference]
    there = [name for name in reference if name in pins]
    for position, (name, wanted) in enumerate(zip(here, there)):
        if name != wanted:
            differences.append(f"pin {position} is {name}, {wanted} in the reference")
    same = 0
    for name in here:
        pin, other = pins[name], reference[name]
        found = []
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                found.append(f"pin {name} {key} {pin[key]}, {other[key]} in the reference")
        if len(pin["shapes"]) != len(other["shapes"]):
            found.append(f"pin {name} has {len(pin['shapes'])} shapes, {len(other['shapes'])} in the reference")
        for index, ((layer, box), (wanted_layer, wanted_box)) in enumerate(zip(pin["shapes"], other["shapes"])):
            if layer != wanted_layer or not same_box(box, wanted_box):
                found.append(f"pin {name} shape {index} {layer} {box}, {wanted_layer} {wanted_box} in the reference")
        same += not found
        differences.extend(found)
    return same, differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="design", help="DEF whose DIEAREA gives the bounding box")
    parser.add_argument("--side", type=float, help="bounding box side in um, if no DEF")
    parser.add_argument("--macro", default="emory_ide")
    parser.add_argument("--gds", required=True, help="layout of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the metal spacing rules")
    parser.add_argument("--pin-clearance", type=float, default=0.1,
                        help="um around each pin that the obstructions may leave open")
    parser.add_argument("--reference-lef", help="abstract whose pins this one must repeat exactly")
    args = parser.parse_args()

    faults = []
    size, origin, pins, obstructions = parse_lef(args.lef, args.macro)
    print(f"lef_check: {args.lef}, {len(pins)} pins, obstructions on {len(obstructions)} layers")

    # Compare SIZE with the bounding box
    if args.design:
        width, height = die_from_def(args.design)
    elif args.side:
        width = height = args.side
    else:
        sys.exit("lef_check: give --def or --side")
    print(f"lef_check: SIZE {size[0]} by {size[1]}, bounding box {width} by {height}")
    if abs(size[0] - width) > EPS or abs(size[1] - height) > EPS or abs(width - height) > EPS:
        faults.append(f"SIZE {size[0]} by {size[1]} is not the {width} by {height} square")
    if origin != (0.0, 0.0):
        faults.append(f"ORIGIN {origin} is not 0 0")
    side = width
    corner = side / 2.0

    # Check each signal pin's edge and layer
    placed = {}
    notch_pins = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = group_of(name)
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        for layer, box in pin["shapes"]:
            edge = edge_of(box, side, corner)
            placed.setdefault((group, edge, layer), []).append(name)
            wanted = [group] if group != "notch" else ["notch west", "notch south"]
            if edge not in wanted:
                faults.append(f"{name} ({group}) sits on edge '{edge}' at {box}")
            elif EDGE_LAYERS[edge] != layer:
                faults.append(f"{name} on the {edge} edge is on {layer}, not {EDGE_LAYERS[edge]}")
            if in_notch(box, corner, side):
                faults.append(f"{name} reaches into the notch at {box}")
            if group == "notch":
                notch_pins.setdefault(layer, []).append(box)
                depth = box[2] - box[0] if edge == "notch west" else box[3] - box[1]
                if edge in wanted and depth < EPS:
                    faults.append(f"{name} has no depth inside the L at {box}")
    for (group, edge, layer), names in sorted(placed.items()):
        print(f"lef_check: {len(names):4d} pin shapes of group {group} on edge {edge}, {layer}")

    # Check the clock pin at the inner corner
    if CORNER_PIN not in pins:
        faults.append(f"{CORNER_PIN} is missing")
    else:
        layer, box = pins[CORNER_PIN]["shapes"][0]
        reach = max(abs(box[0] - corner), abs(box[1] - corner))
        print(f"lef_check: {CORNER_PIN} at ({box[0]:.3f}, {box[1]:.3f}) on {layer}, {reach:.3f} um from the inner corner")
        if reach > CORNER_REACH:
            faults.append(f"{CORNER_PIN} is {reach:.3f} um from the inner corner, more than {CORNER_REACH}")

    # Check the supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"supply pin {name} is missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        notch = [box for _, box in pin["shapes"] if in_notch(box, corner, side)]
        print(f"lef_check: {name} USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers)}, {len(notch)} in the notch")
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}, not {use}")
        if layers != ["M9"]:
            faults.append(f"{name} has shapes on {layers}, not on M9 alone")
        if notch:
            faults.append(f"{name} has {len(notch)} shapes in the notch")

    # Compare the pins with the reference abstract's
    if args.reference_lef:
        try:
            _, _, reference, _ = parse_lef(args.reference_lef, args.macro)
        except OSError as error:
            sys.exit(f"lef_check: cannot read the reference {args.reference_lef}: {error}")
        same, differences = compare_pins(pins, reference)
        print(f"lef_check: reference {args.reference_lef}, {len(reference)} pins, {same} of {len(pins)} pins "
              f"the same in name, order, direction, use, layers and shapes, {len(differences)} differences")
        faults.extend(differences)

    # Keep every obstruction out of the notch
    for layer, boxes in sorted(obstructions.items()):
        notch = [box for box in boxes if in_notch(box, corner, side)]
        outside = [box for box in boxes if box[0] < -EPS or box[1] < -EPS or box[2] > side + EPS or box[3] > side + EPS]
        if outside:
            faults.append(f"{len(outside)} {layer} obstructions lie outside the bounding box, e.g. {outside[0]}")
        if notch:
            reach = [min(min(box[2], side), min(box[3], side)) - corner for box in notch]
            faults.append(f"{layer} has {len(notch)} obstructions in the notch, e.g. {notch[reach.index(max(reach))]}")

    # Keep every GDS layer out of the notch
    layout, top, scale = read_gds(args.gds)
    notch_box = db.Box(*(round(v * scale) for v in (corner, corner, side, side)))
    print(f"lef_check: {args.gds}, top cell {top.name}, {len(layout.layer_indexes())} layers")
    held = 0
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        count, depth, example = shapes_in_notch(top, index, notch_box)
        if not count:
            continue
        depth_um = depth / scale
        if number == DIE_BOUNDARY:
            print(f"lef_check: GDS layer {info.layer}/{info.datatype} die boundary, {count} shapes over the notch, "
                  f"allowed because OpenROAD writes the square DIEAREA there")
            continue
        held += 1
        print(f"lef_check: GDS layer {info.layer}/{info.datatype} {count} shapes in the notch, "
              f"up to {depth_um:.3f} um past its edges")
        faults.append(f"GDS layer {info.layer}/{info.datatype} has {count} shapes in the notch, up to {depth_um:.3f} um "
                      f"past its edges, e.g. {example.to_dtype(1 / scale)}")
    print(f"lef_check: GDS {held} layers other than the die boundary hold shapes in the notch")

    # Keep the block's metal half a spacing clear of the notch edges
    spacing = min_spacing(args.tech_lef, list(GDS_LAYERS))
    print("lef_check: half spacing from " + args.tech_lef + ": " +
          ", ".join(f"{layer} {spacing[layer] / 2:.3f}" for layer in GDS_LAYERS))
    for layer, number in GDS_LAYERS.items():
        half = spacing[layer] / 2
        indexes = [i for i in (layout.find_layer(number, 0), layout.find_layer(number, GDS_PIN_DATATYPE)) if i is not None]
        if layout.find_layer(number, 0) is None:
            faults.append(f"{layer} has no layer {number}/0 in {args.gds}")
        pin_boxes = [db.Box(*(round(v * scale) for v in box)) for box in notch_pins.get(layer, [])]
        pieces, left_out = metal_near_notch(top, indexes, notch_box, round(NEAR_NOTCH * scale), pin_boxes)
        limit = round(half * scale)
        close = [piece for piece in pieces if min(piece[0], piece[1]) < limit]
        closest = []
        for position, edge in enumerate(NOTCH_EDGES):
            nearest = min((piece[position] for piece in pieces), default=None)
            closest.append(f"{edge} edge " + (f"{nearest / scale:.3f} um" if nearest is not None else f"over {NEAR_NOTCH} um"))
        print(f"lef_check: {layer} {len(close)} shapes within {half:.3f} um of the notch, closest to the "
              + ", ".join(closest) + f", {left_out} notch pin shapes left out")
        if close:
            nearest = min(close, key=lambda piece: min(piece[0], piece[1]))
            faults.append(f"{layer} has {len(close)} shapes within {half:.3f} um of the notch edges, closest "
                          f"{min(nearest[0], nearest[1]) / scale:.3f} um at {nearest[2].to_dtype(1 / scale)}")

    # Keep M8 and M9 to the block's own mesh
    for layer in MESH_LAYERS:
        index = layout.find_layer(GDS_LAYERS[layer], 0)
        metal = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
        shapes = obstructions.get(layer, []) + [box for pin in pins.values()
                                                 for shape_layer, box in pin["shapes"] if shape_layer == layer]
        extra, missing = compare_metal(shapes, metal, scale)
        print(f"lef_check: {layer} {len(shapes)} obstruction and pin shapes, {extra:.4f} um2 beyond the block's metal, "
              f"{missing:.4f} um2 of its metal left out")
        if extra > 0 or missing > 0:
            faults.append(f"{layer} shapes differ from the block's metal: {extra:.4f} um2 extra, {missing:.4f} um2 missing")

    # Cover the L on M1 to M7, leaving the pins a clearance
    l_area = 0.75 * side * side
    for layer in SIGNAL_LAYERS:
        boxes = obstructions.get(layer, [])
        margin = args.pin_clearance
        holes = [(b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin)
                 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")
                 for shape_layer, b in pin["shapes"] if shape_layer == layer]
        area, spot = uncovered(boxes, holes, side, corner)
        notch = sum(1 for box in boxes if in_notch(box, corner, side))
        print(f"lef_check: {layer} {len(boxes):5d} obstructions, {notch} in the notch, "
              f"{100.0 * (1 - area / l_area):6.2f}% of the L covered, "
              f"{area:.6f} um2 open" + (f", first open at ({spot[0]:.3f}, {spot[1]:.3f})" if spot else ""))
        if area > 0:
            faults.append(f"{layer} obstructions leave {area:.6f} um2 of the L open")

    for fault in faults:
        print(f"lef_check: FAULT {fault}")
    if faults:
        print(f"lef_check: FAIL, {len(faults)} faults")
        return 1
    print("lef_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
