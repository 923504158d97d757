# Small picture of the routed layout for the README

import os
import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
size = int(os.environ.get("PICTURE_SIZE", "660"))

# Signal metals M2 to M7 and the die boundary, by their ASAP7 GDS layers
shown = {20, 30, 40, 50, 60, 70, 235}

# Load the merged layout
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()

# Hide the cells' own layers and the power mesh, which would cover the wiring
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    layer.next()
view.zoom_fit()

view.save_image_with_options(png, size, size, 0, 0, 0, db.DBox(), False)
print(f"picture: wrote {png}, {size} x {size} pixels")
