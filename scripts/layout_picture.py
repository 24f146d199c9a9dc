# -----------------------------------------------------------------------------
# layout_picture.py  Small picture of the final GDS
# -----------------------------------------------------------------------------

# Run: python3 scripts/layout_picture.py GDS PNG (with the klayout module)
import os
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
layers = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.lyp")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)

# macros and cells as boxes, no wires
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 600, 600)
