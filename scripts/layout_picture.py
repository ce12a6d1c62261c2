# Draws a placed or routed database as a PNG: klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd out=PNG
import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = ["build/kit/asap7_tech_m7.lef"]
lefs += [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram7_128x64.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# Strong solid colours on the upper metals and the macro obstructions, so that
# macros, straps and blockages show at this scale
colours = {"M3": 0xb0b0b0, "M4": 0x4a7bd0, "M5": 0xd04a4a, "M6": 0x3aa05a, "M7": 0xe0a020}
view.clear_layers()
layout_handle = view.cellview(0).layout()
for info in layout_handle.layer_infos():
    name = info.name or ""
    metal = name.split(".")[0].split("_")[0]
    if metal not in colours or "LABEL" in name:
        continue
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (info.layer, info.datatype)
    props.fill_color = colours[metal]
    props.frame_color = colours[metal]
    props.dither_pattern = 0 if "OBS" in name else (5 if "BLK" in name else 1)
    props.transparent = "BLK" in name
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 900, 600)
