"""Draws the placed design from its DEF: SRAMs, scan flops, detector lanes, spares, other cells, keep-outs and pins."""

import os

import klayout.db as db
import klayout.lay as lay

# LEF sizes, since the abstracts read without their GDS carry no shapes to measure
sizes = {}
for path in os.environ["LEFS"].split():
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "KEEPOUT"
options.lefdef_config.instance_property_name = 1
placed = db.Layout()
placed.read(os.environ["DEF"], options)
top = placed.top_cell()

# one layer for each kind of object
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placed")
kinds = {
    "die": (0x404040, 0), "keepout": (0xe0a000, 1), "sram": (0x6a9fd8, 2), "logic": (0x5cb85c, 3),
    "flop": (0xd9534f, 4), "gate": (0xffffff, 5), "pin": (0xffd700, 6), "lane0": (0xc060ff, 7), "lane1": (0xff80c0, 9),
    "spare": (0x00e5ff, 8),
}
layers = {name: picture.layer(index, 0) for name, (_, index) in kinds.items()}


def kind_of(master, name):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("fakeram"):
        return "sram"
    if "_ASAP7_75t_" not in master or master.startswith("TAPCELL"):
        return None
    if master.startswith("SDFH"):
        return "lane" + name[10] if name.startswith("u_detector") else "flop"
    if master.startswith("ICG"):
        return "gate"
    return "logic"


for instance in top.each_inst():
    master = placed.cell(instance.cell_index).name
    name = str(instance.property(1) or "")
    kind = kind_of(master, name)
    if kind:
        width, height = sizes[master]
        outline = db.Box(0, 0, round(width / placed.dbu), round(height / placed.dbu))
        if kind == "spare":
            outline = outline.enlarged(300, 300)
        canvas.shapes(layers[kind]).insert(outline.transformed(instance.trans))
canvas.shapes(layers["die"]).insert(top.bbox())
for info_index in placed.layer_indexes():
    name = placed.get_info(info_index).name
    if name == "KEEPOUT":
        canvas.shapes(layers["keepout"]).insert(top.shapes(info_index))
    elif name.endswith(".PIN") and name.split(".")[0] in ("M4", "M5", "M6", "M7"):
        for shape in top.shapes(info_index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(600, 600))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.add_missing_layers()
colours = {number: (name, color) for name, (color, number) in kinds.items()}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    name, color = colours[props.source_layer]
    props.fill_color = 0xff000000 | color
    props.frame_color = 0xff000000 | color
    props.dither_pattern = 1 if name in ("die", "keepout") else 0
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "620")))
