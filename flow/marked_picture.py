# Layout picture with listed cells marked (spares, or the cells of an ECO)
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
cells = view.cellview(0).layout()
top = view.cellview(0).cell

# Markers of 12 um at the listed cells, large enough to show at the picture's
# scale. Each line of the list ends with the cell's x and y in um.
marker = cells.layer(pya.LayerInfo(1000, 0, "MARKED"))
half = int(6.0 / cells.dbu)
with open(marked) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) < 3 or line.startswith("#"):
            continue
        x = int(float(fields[-2]) / cells.dbu)
        y = int(float(fields[-1]) / cells.dbu)
        top.shapes(marker).insert(pya.Box(x - half, y - half, x + half, y + half))

# Colour, then dither pattern (0 solid, 1 hollow)
styles = {
    "OUTLINE": ("#7f9cc4", 0),
    "TopMetal1": ("#d9822b", 1),
    "TopMetal2": ("#a14a1f", 1),
    "MARKED": ("#e0007a", 0),
}
for index in cells.layer_indexes():
    info = cells.get_info(index)
    if info.name not in styles:
        continue
    colour, pattern = styles[info.name]
    levels = [(" #1..*", pattern), (" #0..0", 1)] if info.name == "OUTLINE" else [("", pattern)]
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
box = top.dbbox()
view.save_image(picture, int(width), int(int(width) * box.height() / box.width()))
