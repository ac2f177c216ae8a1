# ------------------------------------------------------------------
# layout_picture.py   small PNG of a placed or routed DEF
# ------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png [-rd width=600]
#         [-rd layers=M5,M6,M7]
# By default only cell outlines and M1 are drawn, so the picture shows where
# the cells sit; the supply grid would cover everything else at this size.
# A routed database with fill is better shown by its upper routing layers.
import os
import sys

import pya

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_128x64.lef",
        "fakeregfile_64x64.lef"]

source = globals().get("def")
target = globals().get("png")
width = int(globals().get("width", 600))
shown = globals().get("layers", "OUTLINE,M1").split(",")
if not source or not target or not os.path.isfile(source):
    sys.exit("layout_picture: give -rd def=FILE.def -rd png=FILE.png")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(KIT, name) for name in LEFS]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = any(node.source.startswith(name + " ") or node.source.startswith(name + "/")
                       or node.source == name for name in shown)
    layers.next()

outline = view.cellview(0).cell.dbbox()
height = int(width * outline.height() / outline.width())
view.save_image_with_options(target, width, height, 0, 0, 0, outline, False)
print("layout_picture: %s, %d x %d pixels, %d bytes" % (target, width, height, os.path.getsize(target)))
