import os

import pya

# Variables come from klayout -rd: layout_file (a GDS), image, routed
# (1 to draw the signal wires).
layout = pya.Layout()
layout.read(layout_file)
top = max(layout.top_cells(), key=lambda cell: cell.child_instances())

# The picture is drawn from a copy that holds plain boxes for the instances
# and only the top cell's own wires and pins, so it stays readable at this
# size.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
cells = picture.layer(1000, 0)
macros = picture.layer(1001, 0)
canvas.shapes(picture.layer(1002, 0)).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("RM_"):
        canvas.shapes(macros).insert(inst.bbox())
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        canvas.shapes(cells).insert(inst.bbox())

drawn = [((1002, 0), 0x000000), ((1000, 0), 0xb8b8b8), ((1001, 0), 0xe0c060)]
if routed == "1":
    drawn += [((10, 0), 0x4060c0), ((30, 0), 0x40a040), ((50, 0), 0xc04040)]
drawn += [((10, 2), 0xff0000), ((30, 2), 0xff0000)]
for (number, datatype), color in drawn:
    if number < 1000:
        source = layout.find_layer(number, datatype)
        if source is not None:
            canvas.shapes(picture.layer(number, datatype)).insert(top.shapes(source))

# the view draws a layout read from a file reliably, and one built in memory
# not at all, so the copy goes through a scratch file
scratch = image + ".gds"
picture.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for (number, datatype), color in drawn:
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d" % (number, datatype)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if number == 1002 else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 620)
os.remove(scratch)
print("picture: wrote %s" % image)
