"""Draws the routed design from its GDS and DEF: SRAM row, channels, logic band wiring and pins."""

import os
import re

import klayout.db as db
import klayout.lay as lay

# SRAM sizes from their LEF, since their GDS cells are empty
sram_sizes = {}
with open(os.environ["SRAM_LEF"]) as lef:
    macro = None
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sram_sizes[macro] = (float(words[1]), float(words[3]))

# SRAM placements, the channels' soft blockages and the signal pins from the DEF
with open(os.environ["DEF"]) as handle:
    text = handle.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
srams = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
    if master in sram_sizes:
        width, height = sram_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        srams[name] = db.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
channels = [db.DBox(*(int(value) / dbu for value in box)) for box in re.findall(
    r"PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
    blockages.group(1) if blockages else "")]
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
pins = [db.DPoint(int(x) / dbu, int(y) / dbu) for body in (section.group(1) if section else "").split(";")
        if "USE SIGNAL" in body for x, y in re.findall(r"\+ (?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
# cells to mark, such as those that an ECO added, one name at the start of each line
marked = []
if os.environ.get("HIGHLIGHT"):
    with open(os.environ["HIGHLIGHT"]) as handle:
        names = {line.split()[0] for line in handle if line.strip()}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:SOURCE \w+ \+ )?(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text, re.M):
        if name.replace("\\", "") in names:
            marked.append(db.DPoint(int(x) / dbu, int(y) / dbu))
    if len(marked) != len(names):
        raise SystemExit("routed_image: %d of the %d cells to mark found in the DEF" % (len(marked), len(names)))
del text
if not srams or not channels or not pins:
    raise SystemExit("routed_image: %d SRAMs, %d channels and %d pins found in the DEF" % (
        len(srams), len(channels), len(pins)))

routed = db.Layout()
routed.read(os.environ["GDS"])
top = routed.top_cell()

# wiring density on a grid of half-micron tiles, in a few shades: M2 to M4 carry the logic band's wiring,
# and M5 to M7, which also cross the SRAM row, are dimmed so that the row and the band stay apart
tile = 0.5
die = top.dbbox()
columns = int(die.width() / tile) + 1
rows = int(die.height() / tile) + 1


def density(gds_layers):
    total = None
    for gds in gds_layers:
        source = routed.find_layer(db.LayerInfo(gds, 0))
        if source is None:
            raise SystemExit("routed_image: no shapes on GDS layer %d" % gds)
        region = db.Region(top.begin_shapes_rec(source)).merged()
        area = region.rasterize(db.Point(round(die.left / routed.dbu), round(die.bottom / routed.dbu)),
                                db.Vector(round(tile / routed.dbu), round(tile / routed.dbu)), columns, rows)
        fraction = [[value / (tile / routed.dbu) ** 2 for value in row] for row in area]
        total = fraction if total is None else [[a + b for a, b in zip(x, y)] for x, y in zip(total, fraction)]
    return [[value / len(gds_layers) for value in row] for row in total]


shades = {
    "upper": [0x2a2a34, 0x3a3a48, 0x4c4c5e],
    "lower": [0x1f4e6e, 0x2f77a6, 0x49a0d8, 0x8fcbf0],
}
styles = []
for group, colours in shades.items():
    for level, colour in enumerate(colours):
        styles.append(("%s%d" % (group, level), colour, 0))
styles += [("sram", 0xf0f0f0, 1), ("channel", 0xf0a030, 1), ("pin", 0xffd700, 0), ("die", 0x909090, 1),
           ("marked", 0xff30ff, 0)]

picture = db.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell("routed")
layers = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(styles)}
for group, gds_layers, limits in (("upper", [50, 60, 70], [0.02, 0.15, 0.35]),
                                  ("lower", [20, 30, 40], [0.02, 0.12, 0.25, 0.40])):
    grid = density(gds_layers)
    for y, row in enumerate(grid):
        for x, value in enumerate(row):
            level = sum(value >= limit for limit in limits) - 1
            if level >= 0:
                box = db.DBox(die.left + x * tile, die.bottom + y * tile, die.left + (x + 1) * tile,
                              die.bottom + (y + 1) * tile)
                canvas.shapes(layers["%s%d" % (group, level)]).insert(box)

for box in srams.values():
    canvas.shapes(layers["sram"]).insert(box)
for box in channels:
    canvas.shapes(layers["channel"]).insert(box)
# pin shapes are under a micron, so they are drawn larger to be seen
for point in pins:
    canvas.shapes(layers["pin"]).insert(db.DBox(point.x - 0.35, point.y - 1.2, point.x + 0.35, point.y + 1.2))
canvas.shapes(layers["die"]).insert(top.bbox())
for point in marked:
    canvas.shapes(layers["marked"]).insert(db.DBox(point.x - 0.8, point.y - 0.8, point.x + 0.8, point.y + 0.8))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    name, colour, pattern = styles[props.source_layer]
    props.fill_color = 0xff000000 | colour
    props.frame_color = 0xff000000 | colour
    props.dither_pattern = pattern
    props.width = 2 if name in ("sram", "channel") else 0
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "620")))
