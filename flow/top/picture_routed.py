# Routed layout picture

import pya

# Read the routed DEF with the kit's LEF and the slice's abstract
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier_levels = 1

# Show the signal wires on M2 to M6 and the outlines, nothing else
# M7 runs over every slice and covers the die at this scale, as the supply would.
shown = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "DIEAREA": 235}
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown.values() and layer.source_datatype == 0
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(out_file, 900, 720)
print(f"picture: wrote {out_file}")
