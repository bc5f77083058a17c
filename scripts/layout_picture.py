# Layout picture of a placed or routed design

import os
import sys

import pya

# Read the DEF with the kit's LEFs where they lie
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
]
def_file, png_file = sys.argv[1], sys.argv[2]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
print(f"picture: reading {def_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Show cell outlines, the rails and the top straps, and hide the rest
shown = ("OUTLINE", "M1", "M2", "M9")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else properties.name
    properties.visible = any(name.startswith(keep) for keep in shown) and "PIN" not in name.upper()
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1200, 800)
print(f"picture: wrote {png_file}")
