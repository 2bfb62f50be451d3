# ------------------------------------------------------------------------------
# gds_picture.py : small picture of the streamed GDS
# ------------------------------------------------------------------------------
# Run as: klayout -zz -r flow/gds_picture.py, with GDS, PNG and LYP set.

import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], 0)
view.load_layer_props(os.environ["LYP"])
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(os.environ["PNG"], 400, 600)
