# Routed top picture

import re

import pya

# Read the routed DEF with the kit's LEF and the slice's abstract
# Special routing takes a layer of its own (datatype 5), so that the M7 supply straps stand
# apart from the M7 signal wires and the row rails stay out of the picture.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = False
config.produce_special_routing = True
config.special_routing_suffix = ".SPNET"
config.special_routing_datatype = 5
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu
print(f"picture: read {def_file}")

# Find the sizes of the hard blocks in the LEF
# The abstract's cell comes out of the reader empty, so its outline is taken from SIZE.
block_sizes = {}
for lef in lefs.split():
    with open(lef) as lef_file:
        text = lef_file.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            width, height = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M).groups()
            block_sizes[name] = (float(width), float(height))

# Collect the die, the slices and the keep-out
die = top.dbbox_per_layer(layout.find_layer(235, 0))
slices = []
for instance in top.each_inst():
    if instance.cell.name in block_sizes:
        width, height = block_sizes[instance.cell.name]
        origin = instance.dcplx_trans.disp
        slices.append((instance.property(1), pya.DBox(origin.x, origin.y, origin.x + width, origin.y + height)))
if len(slices) != 8:
    raise RuntimeError(f"picture: found {len(slices)} slices, not 8")
keepout = top.dbbox_per_layer(layout.find_layer(31, 0))
if keepout.empty():
    raise RuntimeError("picture: no placement blockage for the keep-out")
print(f"picture: {len(slices)} slices, keep-out {keepout}")

# Derive the band, the channels and the northeast cell from the slices
grid = pya.DBox()
for name, box in slices:
    grid += box
columns = sorted({box.left for name, box in slices})
rows = sorted({box.bottom for name, box in slices})
band = pya.DBox(die.left, die.bottom, die.right, grid.bottom)
northeast = pya.DBox(columns[-1], rows[-1], die.right, die.top)


def region_of(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(box.to_itype(dbu))
    return region


slice_region = region_of([box for name, box in slices])
channels = region_of([grid]) - slice_region - region_of([northeast])
decap = region_of([northeast]) - region_of([keepout])

# Take the M7 supply straps from the special routing
straps = pya.Region(top.begin_shapes_rec(layout.find_layer(70, 5)))
print(f"picture: {straps.count()} M7 strap shapes")

# Put the areas, outlines and labels on layers of their own
layers = {}
names = ["channel", "band", "slice", "decap", "keepout", "strap", "back", "slice_line", "band_line",
         "decap_line", "keepout_line", "die_line", "label"]
for number, name in enumerate(names):
    layers[name] = layout.layer(pya.LayerInfo(1000 + number, 0, name))
top.shapes(layers["channel"]).insert(channels)
top.shapes(layers["band"]).insert(band)
top.shapes(layers["band_line"]).insert(band)
top.shapes(layers["slice"]).insert(slice_region)
top.shapes(layers["slice_line"]).insert(slice_region)
top.shapes(layers["decap"]).insert(decap)
top.shapes(layers["decap_line"]).insert(region_of([northeast]))
top.shapes(layers["keepout"]).insert(keepout)
top.shapes(layers["keepout_line"]).insert(keepout)
top.shapes(layers["strap"]).insert(straps)
top.shapes(layers["die_line"]).insert(die)

# Write the labels in the scalable stroke font, several times a little apart, on a white ground
# The stroke font is one pixel thin, and the README shows the picture at 40% of its size, so
# each label is drawn on a 5 x 5 grid of offsets 0.4 pixel apart to read as bold. The font's
# letters are up to about 0.85 of the text size wide.
image_width = 900
stroke_step = 0.4 * (die.width() + 12) / image_width


def label(text, anchor, size, align="centre", ground=True, letter=0.85):
    width = letter * size * len(text)
    left = {"centre": anchor.x - width / 2, "left": anchor.x, "right": anchor.x - width}[align]
    if ground:
        top.shapes(layers["back"]).insert(
            pya.DBox(left - 0.3 * size, anchor.y - 0.8 * size, left + width + 0.3 * size, anchor.y + 0.8 * size))
    for row in range(-2, 3):
        for column in range(-2, 3):
            place = pya.DTrans(pya.DVector(left + column * stroke_step, anchor.y + row * stroke_step))
            glyph_text = pya.DText(text, place, size, -1)
            glyph_text.halign = pya.HAlign.HAlignLeft
            glyph_text.valign = pya.VAlign.VAlignCenter
            top.shapes(layers["label"]).insert(glyph_text)
    return left + width


text_size = 22.0
for name, box in slices:
    label(name, box.center(), text_size)
label("south band", band.center(), text_size)
label("decap", pya.DPoint((northeast.left + keepout.left) / 2, (northeast.bottom + keepout.bottom) / 2), text_size)
label("keep-out", pya.DPoint(keepout.left - 0.6 * text_size, keepout.center().y), text_size, "right")

# Draw a legend under the die for what has no room for a label
legend_y = die.bottom - 1.5 * text_size
x = die.left
for kind, text in [("channel", "channel"), ("strap", "M7 supply straps"), ("wire", "signal wires")]:
    swatch = pya.DBox(x, legend_y - 0.5 * text_size, x + 1.4 * text_size, legend_y + 0.5 * text_size)
    if kind == "wire":
        for offset in range(0, 5):
            wire_y = swatch.bottom + (offset + 0.5) * swatch.height() / 5
            top.shapes(layout.find_layer(30, 0)).insert(pya.DBox(swatch.left, wire_y, swatch.right, wire_y + 0.5))
    elif kind == "strap":
        for offset in range(0, 4):
            strap_x = swatch.left + (offset + 0.25) * swatch.width() / 4
            top.shapes(layers["strap"]).insert(pya.DBox(strap_x, swatch.bottom, strap_x + 1.2, swatch.top))
    else:
        top.shapes(layers[kind]).insert(swatch)
    top.shapes(layers["die_line"]).insert(swatch)
    x = label(text, pya.DPoint(swatch.right + 0.4 * text_size, legend_y), text_size, "left", False, 0.8) + 1.2 * text_size

# Style the layers: areas first, then wires, straps, label grounds, outlines and labels
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.clear_layers()


def style(name, fill, frame=None, width=1, pattern=0):
    properties = pya.LayerPropertiesNode()
    properties.source = name if "/" in name else f"{1000 + names.index(name)}/0"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.width = width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


style("channel", 0xfbe39a)
style("band", 0xdcecd2)
style("slice", 0xc9dcf0)
style("decap", 0xe6e6e6)
style("keepout", 0xf6caca, 0xc00000, 1, 5)
for wire_layer in (20, 30, 40, 50, 60):
    style(f"{wire_layer}/0", 0x8a8a8a)
style("70/0", 0xcfcfcf)
style("strap", 0xf3b073)
style("back", 0xffffff)
style("slice_line", 0x1f4e79, 0x1f4e79, 3, 1)
style("band_line", 0x38761d, 0x38761d, 3, 1)
style("decap_line", 0x707070, 0x707070, 2, 1)
style("keepout_line", 0xc00000, 0xc00000, 3, 1)
style("die_line", 0x000000, 0x000000, 2, 1)
style("label", 0x1a1a1a, None, 0)

frame = pya.DBox(die.left - 6, legend_y - 1.0 * text_size, die.right + 6, die.top + 6)
view.zoom_box(frame)
image_height = int(round(image_width * frame.height() / frame.width()))
view.save_image_with_options(out_file, image_width, image_height, 0, 2, 0, frame, False)
print(f"picture: wrote {out_file}")
