#!/usr/bin/env python3
"""Hand-off abstract against the L outline"""

import argparse
import fnmatch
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
MESH_LAYERS = ["M8", "M9"]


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


def read_gds(path, corner, side):
    """The block's metal in a region per layer, and the database units per um

    M1 to M7 are read only around the notch, M8 and M9 whole.
    """
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"lef_check: cannot read {path}: {error}")
    scale = round(1 / layout.dbu)
    near_notch = db.Box(*(round(v * scale) for v in (corner - 1, corner - 1, side + 1, side + 1)))
    metal = {}
    for layer, number in GDS_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"lef_check: {path} has no layer {number}/0 for {layer}")
        if layer in MESH_LAYERS:
            shapes = layout.top_cell().begin_shapes_rec(index)
        else:
            shapes = layout.top_cell().begin_shapes_rec_touching(index, near_notch)
        metal[layer] = db.Region(shapes).merged()
    print(f"lef_check: {path}, top cell {layout.top_cell().name}, shapes read: " + ", ".join(
        f"{layer} {len(region)}" for layer, region in metal.items()))
    return metal, scale


def to_region(boxes, scale):
    return db.Region([db.Box(*(round(v * scale) for v in box)) for box in boxes]).merged()


def not_metal(boxes, region, scale, corner, side):
    """Area of the boxes' parts inside the notch that the block's metal does not hold, in um2"""
    notch = db.Region(db.Box(*(round(v * scale) for v in (corner, corner, side, side))))
    parts = to_region(boxes, scale) & notch
    if region is None:
        return parts.area() / scale ** 2
    return (parts - region).area() / scale ** 2


def compare_metal(boxes, region, scale):
    """Area of the boxes beyond the metal, and of the metal outside the boxes, in um2"""
    shapes = to_region(boxes, scale)
    return (shapes - region).area() / scale ** 2, (region - shapes).area() / scale ** 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="design", help="DEF whose DIEAREA gives the bounding box")
    parser.add_argument("--side", type=float, help="bounding box side in um, if no DEF")
    parser.add_argument("--macro", default="emory_ide")
    parser.add_argument("--gds", required=True, help="layout of the block, whose metal the notch may hold")
    parser.add_argument("--pin-clearance", type=float, default=0.1,
                        help="um around each pin that the obstructions may leave open")
    parser.add_argument("--overhang", type=float, default=0.06,
                        help="um that the block's metal may reach past the notch edges")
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

    # Keep the notch to the block's own metal, near its edges
    metal, scale = read_gds(args.gds, corner, side)
    for layer, boxes in sorted(obstructions.items()):
        notch = [box for box in boxes if in_notch(box, corner, side)]
        outside = [box for box in boxes if box[0] < -EPS or box[1] < -EPS or box[2] > side + EPS or box[3] > side + EPS]
        if outside:
            faults.append(f"{len(outside)} {layer} obstructions lie outside the bounding box, e.g. {outside[0]}")
        if not notch:
            continue
        reach = [min(min(box[2], side), min(box[3], side)) - corner for box in notch]
        depth = max(reach)
        deepest = notch[reach.index(depth)]
        unreal = not_metal(notch, metal.get(layer), scale, corner, side)
        print(f"lef_check: {layer} {len(notch)} obstructions in the notch, up to {depth:.3f} um past its edges, "
              f"{unreal:.4f} um2 of them not block metal")
        if depth > args.overhang + EPS:
            faults.append(f"{layer} obstruction reaches {depth:.3f} um into the notch, more than {args.overhang}, "
                          f"at {deepest}")
        if unreal > 0:
            faults.append(f"{layer} obstructions put {unreal:.4f} um2 into the notch where the block has no metal")

    # Keep every piece of the block's metal in the notch in the abstract
    notch_box = db.Region(db.Box(*(round(v * scale) for v in (corner, corner, side, side))))
    for layer in SIGNAL_LAYERS:
        shapes = obstructions.get(layer, []) + [box for pin in pins.values()
                                                 for shape_layer, box in pin["shapes"] if shape_layer == layer]
        left_out = ((metal[layer] & notch_box) - to_region(shapes, scale)).area() / scale ** 2
        if left_out > 0:
            faults.append(f"{layer} metal of the block in the notch is left out of the abstract: {left_out:.4f} um2")

    # Keep M8 and M9 to the block's own mesh
    for layer in MESH_LAYERS:
        shapes = obstructions.get(layer, []) + [box for pin in pins.values()
                                                 for shape_layer, box in pin["shapes"] if shape_layer == layer]
        extra, missing = compare_metal(shapes, metal[layer], scale)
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
        print(f"lef_check: {layer} {len(boxes):5d} obstructions, {100.0 * (1 - area / l_area):6.2f}% of the L covered, "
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
