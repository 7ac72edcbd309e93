# ============================================================================
# layout_picture.py : PNG picture of a placed or routed DEF
# ============================================================================
# Run as: klayout -zz -rd def_file=DEF -rd out_file=PNG [-rd wires=1] -r scripts/layout_picture.py

import os

import pya

kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# Views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [kit + "/lef/sg13g2_tech.lef", kit + "/lef/sg13g2_stdcell.lef"] + \
    [kit + "/lef/" + name + ".lef" for name in macros]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Layers shown
shown = {"OUTLINE", "PLACEMENT_BLK", "Metal2.PIN", "Metal3.PIN", "Metal1.BLK", "Metal2.BLK"}
if globals().get("wires") == "1":
    shown |= {"Metal2", "Metal3", "Metal4", "Metal5"}

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = view.cellview(0).layout().get_info(properties.layer_index())
    properties.visible = info.name in shown
    layer.next()

view.zoom_fit()
view.save_image(out_file, 1200, 860)
