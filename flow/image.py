# Placed block drawn by KLayout in batch mode (klayout -zz -r flow/image.py)

import os

import pya

platform = os.environ["PLATFORM_DIR"]
results = os.environ["RESULTS"]
reports = os.environ["REPORTS"]

# layer map and reader options from the platform technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.lef_files = lefs
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(results, "3_place.def"), options)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)

# The platform's layer colours are pale and opaque, so we draw only cells, macros and the power grid.
view.clear_layers()
styles = [("M1", "#808080"), ("M4", "#3070ff"), ("M5", "#e0c020"), ("M6", "#20c060"),
          ("M7", "#ff6030"), ("M8", "#ff30ff"), ("PLACEMENT_BLK", "#ffffff"), ("DIEAREA", "#ffffff")]
for name, colour in styles:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            properties = pya.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.frame_color = int(colour[1:], 16)
            properties.fill_color = int(colour[1:], 16)
            properties.dither_pattern = 1
            view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(reports, "3_place.png"), 800, 520)
