"""Layout picture of a DEF for the README and the run records."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
def_file, png_file = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_32x46.lef",
]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# The upper straps and vias hide the placement; keep the lower metal
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if any(props.source.startswith(name) or props.name.startswith(name) for name in hidden):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, 800, 412)
