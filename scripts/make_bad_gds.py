#!/usr/bin/env python3
"""Broken copy of the block's GDS near the notch"""

import argparse
import sys

import klayout.db as db

from check_handoff_lef import GDS_LAYERS, GDS_PIN_DATATYPE, die_from_def

WIRE_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="design", required=True, help="DEF whose DIEAREA gives the bounding box")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, required=True,
                        help="um past the notch edge that the moved wire ends, negative to end short of it")
    parser.add_argument("--near", type=float, default=1.0, help="um from the edge within which a wire is taken")
    parser.add_argument("--clear", type=float, default=0.05,
                        help="um that the wire must already keep from the edge")
    args = parser.parse_args()

    side, _ = die_from_def(args.design)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = round(1 / layout.dbu)
    corner, far = round(side / 2 * scale), round(side * scale)
    near, clear = round(args.near * scale), round(args.clear * scale)
    print(f"bad_gds: read {args.gds}, top cell {top.name}, notch corner at {corner / scale:.3f} um")

    # Collect the routed wires that face a notch edge, clear of pins
    # Only paths are taken, because the router's patches and pin shapes are boxes.
    candidates = []
    for layer in WIRE_LAYERS:
        index = layout.find_layer(GDS_LAYERS[layer], 0)
        if index is None:
            continue
        pin_index = layout.find_layer(GDS_LAYERS[layer], GDS_PIN_DATATYPE)
        pins = [shape.bbox() for shape in top.shapes(pin_index).each()] if pin_index is not None else []
        window = db.Box(corner - near, corner - near, far, far)
        for shape in top.shapes(index).each_touching(window):
            if not shape.is_path():
                continue
            box = shape.bbox()
            if any(pin.touches(box) for pin in pins):
                continue
            if box.bottom >= corner and box.top <= far and corner - near <= box.right <= corner - clear:
                candidates.append((corner - box.right, layer, "west", shape))
            elif box.left >= corner and box.right <= far and corner - near <= box.top <= corner - clear:
                candidates.append((corner - box.top, layer, "south", shape))
    if not candidates:
        sys.exit(f"bad_gds: no wire between {args.clear} and {args.near} um of a notch edge in {args.gds}")

    # Move the closest one across or up to the edge
    candidates.sort(key=lambda item: (item[0], item[1], item[3].bbox().left, item[3].bbox().bottom))
    gap, layer, edge, shape = candidates[0]
    before = shape.bbox()
    step = gap + round(args.reach * scale)
    shape.transform(db.Trans(db.Vector(step, 0) if edge == "west" else db.Vector(0, step)))
    print(f"bad_gds: {len(candidates)} wires {args.clear} to {args.near} um from the notch edges, "
          f"moved the {layer} wire {gap / scale:.3f} um from the {edge} edge by {step / scale:.3f} um: "
          f"{before.to_dtype(1 / scale)} to {shape.bbox().to_dtype(1 / scale)}")

    layout.write(args.out)
    print(f"bad_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
