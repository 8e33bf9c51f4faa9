# ============================================================================
# die_map.py : IR drop map of the whole die with every bump
# ============================================================================

# klayout -zz -r die_map.py -rd voltages=CSV -rd result=TXT -rd net=VDD
#   -rd supply=0.7 -rd png=PNG

import csv

import pya

TILE = 1.08
PAD = 16.0
COLOURS = [0x2040C0, 0x2870E0, 0x20A0E0, 0x20C0A0, 0x40C040,
           0xA0D020, 0xE0D020, 0xF0A020, 0xF06020, 0xE02020]

net = globals()["net"]
supply = float(globals()["supply"])
reference = supply if net == "VDD" else 0.0

# ----------------------------------------------------------------------------
# Voltages, outlines and bumps
# ----------------------------------------------------------------------------

tiles = {}
worst = (0.0, 0.0, 0.0)
with open(globals()["voltages"]) as stream:
    for row in csv.DictReader(stream):
        drop = abs(float(row["Voltage"]) - reference) * 1e3
        x = float(row["X location"])
        y = float(row["Y location"])
        key = (int(x // TILE), int(y // TILE))
        tiles[key] = max(tiles.get(key, 0.0), drop)
        if drop > worst[0]:
            worst = (drop, x, y)

die = None
outlines = []
bumps = []
with open(globals()["result"]) as stream:
    for line in stream:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "outline":
            outlines.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[0] == "bump":
            bumps.append((fields[1], float(fields[2]), float(fields[3])))

# Colour steps of 10% of the worst drop, at least 1 mV in all
scale = max(max(tiles.values()) if tiles else 1.0, 1.0)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("IR")

levels = [layout.layer(pya.LayerInfo(100 + level, 0, f"level{level}")) for level in range(len(COLOURS))]
die_layer = layout.layer(pya.LayerInfo(200, 0, "die"))
bank_layer = layout.layer(pya.LayerInfo(201, 0, "banks"))
vdd_layer = layout.layer(pya.LayerInfo(202, 0, "VDD bumps"))
vss_layer = layout.layer(pya.LayerInfo(203, 0, "VSS bumps"))
worst_layer = layout.layer(pya.LayerInfo(204, 0, "worst"))
text_layer = layout.layer(pya.LayerInfo(205, 0, "text"))

for (column, row), drop in tiles.items():
    level = min(len(COLOURS) - 1, int(len(COLOURS) * drop / scale))
    top.shapes(levels[level]).insert(pya.DBox(column * TILE, row * TILE, (column + 1) * TILE, (row + 1) * TILE))

top.shapes(die_layer).insert(pya.DBox(*die))
for index, box in outlines:
    top.shapes(bank_layer).insert(pya.DBox(*box))
    top.shapes(text_layer).insert(pya.DText(f"bank{index}", box[0] + 2.0, box[1] + 2.0))

for name, x, y in bumps:
    layer = vdd_layer if name == "VDD" else vss_layer
    top.shapes(layer).insert(pya.DBox(x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2))
    top.shapes(text_layer).insert(pya.DText(name, x - 5.0, y - 2.0))

drop, x, y = worst
top.shapes(worst_layer).insert(pya.DBox(x - 3.0, y - 3.0, x + 3.0, y + 3.0))

# Legend right of the die, each colour from its lower bound
left = die[2] + 6.0
step = (die[3] - die[1]) / (len(COLOURS) + 2)
for level in range(len(COLOURS)):
    low = die[1] + level * step
    top.shapes(levels[level]).insert(pya.DBox(left, low, left + 8.0, low + step * 0.8))
    top.shapes(text_layer).insert(pya.DText(f"{scale * level / len(COLOURS):.1f}", left + 10.0, low))
top.shapes(text_layer).insert(pya.DText("mV", left, die[1] + len(COLOURS) * step + 2.0))
top.shapes(text_layer).insert(pya.DText(
    f"{net}: worst {drop:.2f} mV ({100 * drop / 1e3 / supply:.2f}% of {supply} V) at ({x:.1f}, {y:.1f}), "
    f"red VDD bumps, blue VSS bumps", die[0], die[3] + 5.0))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "5")

styles = {"die": 0xFFFFFF, "banks": 0xC0C0C0, "VDD bumps": 0xFF4040, "VSS bumps": 0x40A0FF,
          "worst": 0xFF00FF, "text": 0xFFFFFF}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = layout.get_info(properties.layer_index()).name
    if name.startswith("level"):
        colour = COLOURS[int(name[5:])]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
    else:
        properties.frame_color = styles[name]
        properties.fill_color = styles[name]
        properties.dither_pattern = 1
        properties.width = 2 if name in ("VDD bumps", "VSS bumps", "worst") else 1
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 1400, 720)
print("die_map: wrote", globals()["png"])
