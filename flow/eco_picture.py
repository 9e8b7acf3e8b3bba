import os

import pya

# Variables come from klayout -rd: before and after (the GDS of the base
# database and of the ECO), def_file (the ECO's DEF, for the places of the
# spares), box (x1,y1,x2,y2 in um, the area drawn), taken (the ECO's list of
# spares taken) and image. The metal layers of the two
# files are compared inside the box: wires that the ECO added are drawn in
# red, wires it removed in blue, and the taken spares are outlined.
def read(path):
    layout = pya.Layout()
    layout.read(path)
    top = max(layout.top_cells(), key=lambda cell: cell.child_instances())
    return layout, top


base, base_top = read(before)
eco, eco_top = read(after)
x1, y1, x2, y2 = (float(value) for value in box.split(","))
window = pya.DBox(x1, y1, x2, y2).to_itype(eco.dbu)
clip = pya.Region(window)

names = set()
for line in open(taken):
    if line.strip() and not line.startswith("#"):
        names.add(line.split()[0])

picture = pya.Layout()
picture.dbu = eco.dbu
canvas = picture.create_cell(eco_top.name)
outline = picture.layer(1002, 0)
cells = picture.layer(1000, 0)
spares = picture.layer(1003, 0)
added = picture.layer(1004, 0)
removed = picture.layer(1005, 0)
wires = picture.layer(1006, 0)
canvas.shapes(outline).insert(window)

# cells in the window, from the ECO's GDS, and the taken spares from the DEF
for inst in eco_top.each_inst():
    bbox = inst.bbox()
    if bbox.overlaps(window) and not inst.cell.name.startswith("sg13g2_fill"):
        canvas.shapes(cells).insert(bbox & window)
units = 1000.0
for line in open(def_file):
    words = line.split()
    if words[:2] == ["UNITS", "DISTANCE"]:
        units = float(words[3])
    if len(words) > 7 and words[0] == "-" and words[1] in names and ("PLACED" in words or "FIXED" in words):
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        master = eco.cell(words[2])
        x = float(words[at + 2]) / units
        y = float(words[at + 3]) / units
        size = master.dbbox()
        canvas.shapes(spares).insert(pya.DBox(x, y, x + size.width(), y + size.height()).to_itype(eco.dbu))

# Metal1 to Metal5 (8, 10, 30, 50, 67 in the kit's layer map), drawing and
# pin purposes
changed = 0
for number in (8, 10, 30, 50, 67):
    for datatype in (0, 2):
        shapes = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layout.find_layer(number, datatype)
            region = pya.Region()
            if index is not None:
                region = pya.Region(top.begin_shapes_rec(index)) & clip
            shapes.append(region)
        before_region, after_region = shapes
        new = after_region - before_region
        gone = before_region - after_region
        changed += new.count() + gone.count()
        canvas.shapes(added).insert(new)
        canvas.shapes(removed).insert(gone)
        if number in (10, 30, 50):
            canvas.shapes(wires).insert(after_region)
print("eco_picture: %d changed shapes in the window" % changed)

drawn = [((1002, 0), 0x000000), ((1006, 0), 0xe8e8f0), ((1000, 0), 0xb8b8b8), ((1003, 0), 0x20a020),
         ((1005, 0), 0x3050ff), ((1004, 0), 0xff2020)]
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
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(image, 1200, 400)
os.remove(scratch)
print("eco_picture: wrote %s" % image)
