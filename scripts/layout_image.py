import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef")]
lefs += extra_lefs.split() if "extra_lefs" in globals() else []

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#4060c0")

# cells as boxes; supply straps and pins on the upper layers
view.min_hier_levels = 0
view.max_hier_levels = 1
shown = ("M5", "M6", "M7")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = any(props.source.startswith(name + " ") or props.source.startswith(name + ".") or props.source.split("/")[0] == name for name in shown)
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.save_image(out_file, int(width), int(width))
