# emory_ide abstract obstructions

import argparse
import sys

import klayout.db as db

COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCALE = 1000


def to_box(words):
    x0, y0, x1, y1 = (round(float(value) * SCALE) for value in words[:4])
    return db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def microns(value):
    return f"{value / SCALE:.3f}".rstrip("0").rstrip(".")


# Split the raw abstract into head, pins and obstructions
# Shapes on a covered layer well inside the L are dropped while reading,
# because the cover hides them. That keeps a block of some million shapes
# quick to read.
def read_abstract(path, macro, clearance):
    head = []
    pins = []
    tail = []
    obstructions = {}
    order = []
    pin_shapes = {}
    signal_pin = False
    part = "head"
    layer = None
    inner = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            key = words[0] if words else ""
            if part == "head":
                head.append(line)
                if key == "MACRO" and words[1] == macro:
                    part = "macro"
                continue
            if part == "macro":
                if key == "OBS":
                    part = "obs"
                    inner = interior(pins, pin_shapes, clearance)
                    continue
                if key == "END" and len(words) > 1 and words[1] == macro:
                    part = "tail"
                    tail.append(line)
                    continue
                pins.append(line)
                if key == "PIN":
                    signal_pin = True
                elif key == "USE":
                    signal_pin = words[1] not in ("POWER", "GROUND")
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and signal_pin:
                    pin_shapes.setdefault(layer, []).append(to_box(words[1:]))
                elif key in ("POLYGON", "PATH", "VIA"):
                    sys.exit(f"handoff_lef: {key} in a pin is not handled: {line.strip()}")
                continue
            if part == "obs":
                if key == "END":
                    part = "macro"
                elif key == "LAYER":
                    layer = words[1]
                    if layer not in obstructions:
                        obstructions[layer] = []
                        order.append(layer)
                elif key == "RECT":
                    box = to_box(words[1:])
                    if layer not in COVERED_LAYERS or not inner(layer, box):
                        obstructions[layer].append(box)
                elif key:
                    sys.exit(f"handoff_lef: {key} in the obstructions is not handled: {line.strip()}")
                continue
            tail.append(line)
    if part != "tail":
        sys.exit(f"handoff_lef: no complete MACRO {macro} in {path}")
    return head, pins, tail, obstructions, order, pin_shapes


def square_side(pins):
    size = next((line.replace(";", " ").split() for line in pins if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        sys.exit("handoff_lef: no SIZE before the obstructions")
    side = round(float(size[1]) * SCALE)
    if round(float(size[3]) * SCALE) != side or side % 2:
        sys.exit(f"handoff_lef: SIZE {size[1]} by {size[3]} is not an even square")
    return side


def interior(pins, pin_shapes, clearance):
    """Test for shapes that lie inside the L, clear of its edges and of every pin"""
    side = square_side(pins)
    corner = side // 2
    band = 1 * SCALE
    grow = round(clearance * SCALE)

    def inside(box):
        return (box.left >= band and box.bottom >= band and box.right <= side - band and box.top <= side - band
                and not (box.right > corner - band and box.top > corner - band))

    def reaches_in(box):
        clipped = box & db.Box(band, band, side - band, side - band)
        return not clipped.empty() and (clipped.left < corner - band or clipped.bottom < corner - band)

    holes = {layer: [box.enlarged(grow, grow) for box in boxes] for layer, boxes in pin_shapes.items()}
    stray = {layer: [box for box in boxes if reaches_in(box)] for layer, boxes in holes.items()}

    def test(layer, box):
        return inside(box) and not any(box.overlaps(hole) for hole in stray.get(layer, []))

    return test


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="abstract with the block's shapes unbloated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="emory_ide")
    parser.add_argument("--clearance", type=float, required=True, help="um left open around each signal pin")
    args = parser.parse_args()

    head, pins, tail, obstructions, order, pin_shapes = read_abstract(args.raw, args.macro, args.clearance)
    side = square_side(pins)
    corner = side // 2
    print(f"handoff_lef: {args.raw}, SIZE {microns(side)}, notch from ({microns(corner)}, {microns(corner)})")

    # Outline and notch
    outline = db.Region(db.Box(0, 0, side, side)) - db.Region(db.Box(corner, corner, side, side))
    beyond = db.Region(db.Box(-side, -side, 2 * side, 2 * side)) - outline
    clearance = round(args.clearance * SCALE)

    # Cover the L, less a clearance around each pin
    # Real shapes inside a pin's clearance and outside the L are kept, so
    # that the top level sees the pin wires and the metal that overhangs
    # into the notch.
    written = {}
    for layer in order + [name for name in COVERED_LAYERS if name not in order]:
        if layer not in COVERED_LAYERS:
            written[layer] = obstructions[layer]
            continue
        shapes = db.Region(obstructions.get(layer, []))
        pins_here = db.Region(pin_shapes.get(layer, []))
        holes = pins_here.sized(clearance)
        real = shapes.interacting(holes + beyond)
        cover = ((outline - holes) + real).merged() - pins_here
        boxes = []
        for polygon in cover.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if piece.area() != box.area():
                    sys.exit(f"handoff_lef: {layer} piece {piece} is not a rectangle")
                boxes.append(box)
        written[layer] = boxes
        outside = (real - outline).area() / SCALE ** 2
        print(f"handoff_lef: {layer} {len(shapes)} real shapes near the edges, {len(pins_here)} pins, "
              f"{len(real)} real shapes kept, {outside:.4f} um2 outside the L, {len(boxes)} rectangles written")

    # Write the abstract
    with open(args.out, "w") as lef:
        lef.writelines(head)
        lef.writelines(pins)
        lef.write("  OBS\n")
        for layer, boxes in written.items():
            if not boxes:
                continue
            lef.write(f"    LAYER {layer} ;\n")
            for box in sorted(boxes, key=lambda b: (b.bottom, b.left)):
                lef.write(f"     RECT  {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;\n")
        lef.write("  END\n")
        lef.writelines(tail)
    print(f"handoff_lef: wrote {args.out}")


if __name__ == "__main__":
    main()
