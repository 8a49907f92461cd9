"""Draws the routed design from its GDS: the wiring on M2 to M7 and the SRAM outlines."""

import os

import klayout.db as db
import klayout.lay as lay

# the SRAMs have no layout of their own, so their outlines come from the LEF
sram_sizes = {}
with open(os.environ["SRAM_LEF"]) as lef:
    macro = None
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sram_sizes[macro] = (float(words[1]), float(words[3]))

routed = db.Layout()
routed.read(os.environ["GDS"])
top = routed.top_cell()

# metal layers by GDS number, lowest first, and one layer for the SRAMs
metals = [("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
colours = {"M2": 0x4f81bd, "M3": 0x9bbb59, "M4": 0xc0504d, "M5": 0x8064a2, "M6": 0xf79646, "M7": 0x4bacc6,
           "sram": 0xd0d0d0, "die": 0x808080}
picture = db.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell("routed")
layers = {}
for number, (name, gds) in enumerate(metals):
    layers[name] = picture.layer(number, 0)
    source = routed.find_layer(db.LayerInfo(gds, 0))
    if source is not None:
        canvas.shapes(layers[name]).insert(db.Region(top.begin_shapes_rec(source)).merged())
layers["sram"] = picture.layer(len(metals), 0)
layers["die"] = picture.layer(len(metals) + 1, 0)
for instance in top.each_inst():
    name = routed.cell(instance.cell_index).name
    if name in sram_sizes:
        width, height = sram_sizes[name]
        outline = db.Box(0, 0, round(width / routed.dbu), round(height / routed.dbu))
        canvas.shapes(layers["sram"]).insert(outline.transformed(instance.trans))
canvas.shapes(layers["die"]).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
names = {index: name for name, index in layers.items()}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    name = names[picture.layer(props.source_layer, 0)]
    props.fill_color = 0xff000000 | colours[name]
    props.frame_color = 0xff000000 | colours[name]
    props.dither_pattern = 1 if name in ("sram", "die") else 0
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("WIDTH", "640")), int(os.environ.get("HEIGHT", "440")))
