# Layout picture of a DEF (klayout -zz -r flow/picture.py -rd def_file=... -rd out=... -rd width=...)
import os

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
lefs += ["fakeregfile_64x64.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells in light grey, macros in blue, M9 supply straps and the pins on top
layout = view.cellview(0).layout()
styles = {
    "OUTLINE": (0xd8d8d8, 0xc0c0c0),
    "M4.OBS": (0x4f7fd0, 0x2050a0),
    "M9": (0xf0a030, 0xf0a030),
    "PIN": (0xd02020, 0xd02020),
}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    index = properties.layer_index()
    name = layout.get_info(index).to_s() if index >= 0 else ""
    style = next((value for key, value in styles.items() if key in name), None)
    properties.visible = style is not None and not (name.startswith("M9") and "PIN" in name)
    if style:
        properties.fill_color, properties.frame_color = style
        properties.dither_pattern = 0 if "OBS" in name else 1
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
height = int(int(width) * 4.1)
view.save_image(out, int(width), height)
