"""Layout picture of a placed or routed Arles-RTR database, from its DEF and the kit's LEFs."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# read the DEF with the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
)]
lefdef.produce_cell_outlines = True
lefdef.produce_routing = True
# the M8/M9 mesh and the M7 stripes would hide the cells
lefdef.produce_special_routing = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False
options.lefdef_config = lefdef
print(f"reading {def_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# show cells, macros and the lower metal only
for layer in view.each_layer():
    name = layer.source.split("@")[0].strip()
    layer.visible = not any(name.startswith(upper) for upper in ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"))
view.zoom_fit()

# render
print(f"writing {png_file}")
view.save_image(png_file, 1200, 800)
