# Layout picture of a level

import pya

# Read the DEF with the kit's and the level's LEF files, with its wiring when it is routed
routed = routing == "1"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_routing = routed
config.produce_special_routing = routed
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))

# Copy macro outlines to a layer of their own; a macro is taller than ten rows
macro_layer = layout.layer(pya.LayerInfo(1000, 0, "MACRO"))
macro_height = int(10 * 3.78 / layout.dbu)
for instance in top.each_inst():
    box = instance.bbox()
    if box.height() > macro_height:
        top.shapes(macro_layer).insert(box)

# Replace the die's own outline by a frame, and flatten the cells into their outlines
die_layer = layout.layer(pya.LayerInfo(1001, 0, "DIE"))
top.shapes(die_layer).insert(top.bbox())
top.shapes(outline).clear()
top.flatten(True)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("no-stipple", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name

# Draw cells as a light fill, macros in a darker one, and the die edge
def show(layer, colour, pattern, width):
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# Draw a routed level's metals in place of its cells, which fill every row; a layer inserted
# later is drawn over the earlier ones
if routed:
    names = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
    for name, colour in (("Metal2", 0x9ab8d8), ("Metal3", 0x3a9a3a), ("Metal4", 0xc08a20),
                         ("Metal5", 0x8a3ab0), ("TopMetal1", 0x707070), ("TopMetal2", 0x303030)):
        if name in names:
            show(names[name], colour, 0, 1)
else:
    show(outline, 0x4a7fb5, 0, 0)
show(macro_layer, 0xb04030, 5, 2)
show(die_layer, 0x202020, 1, 2)
view.max_hier()
view.zoom_fit()

# Write the picture at the outline's aspect ratio
box = top.bbox()
pixels = int(width)
height = max(200, int(pixels * box.height() / box.width()))
view.save_image(png_file, pixels, height)
print(f"Wrote {png_file}, {pixels} by {height} pixels")
