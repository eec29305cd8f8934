# Layout picture from a DEF and its LEFs: cell outlines, upper supply layers and pins
import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.clear_layers()

# Colour, then dither pattern (0 solid, 1 hollow)
styles = {
    "OUTLINE": ("#7f9cc4", 0),
    "Metal5": ("#c9a227", 1),
    "TopMetal1": ("#d9822b", 1),
    "TopMetal2": ("#a14a1f", 1),
    "Metal4.PIN": ("#d01010", 0),
    "Metal3.PIN": ("#d01010", 0),
}
cells = view.cellview(0).layout()
for index in cells.layer_indexes():
    info = cells.get_info(index)
    name = info.name
    if name not in styles:
        continue
    colour, pattern = styles[name]
    if name == "OUTLINE":
        # Cells filled, and the die, which is the top cell's own outline, hollow
        levels = [(" #1..*", pattern), (" #0..0", 1)]
    elif name.endswith(".PIN"):
        # Ports of the block only, not the pins of its cells and memories
        levels = [(" #0..0", pattern)]
    else:
        levels = [("", pattern)]
    for level, dither in levels:
        node = pya.LayerPropertiesNode()
        node.source = "%d/%d%s" % (info.layer, info.datatype, level)
        node.fill_color = 0xff000000 | int(colour[1:], 16)
        node.frame_color = 0xff000000 | int(colour[1:], 16)
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.cellview(0).cell.dbbox()
view.save_image(picture, int(width), int(int(width) * box.height() / box.width()))
