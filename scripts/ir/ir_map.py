# ============================================================================
# ir_map.py : IR drop map of one instance with its bumps
# ============================================================================

# klayout -zz -r ir_map.py -rd voltages=CSV -rd result=TXT -rd net=VDD
#   -rd supply=0.7 -rd png=PNG

import csv

import pya

TILE = 1.08
COLOURS = [0x2040C0, 0x2870E0, 0x20A0E0, 0x20C0A0, 0x40C040,
           0xA0D020, 0xE0D020, 0xF0A020, 0xF06020, 0xE02020]

net = globals()["net"]
supply = float(globals()["supply"])
reference = supply if net == "VDD" else 0.0

# ----------------------------------------------------------------------------
# Voltages and the instance's outline, window and bumps
# ----------------------------------------------------------------------------

tiles = {}
own_worst = 0.0
with open(globals()["voltages"]) as stream:
    for row in csv.DictReader(stream):
        drop = abs(float(row["Voltage"]) - reference) * 1e3
        key = (int(float(row["X location"]) // TILE), int(float(row["Y location"]) // TILE))
        tiles[key] = max(tiles.get(key, 0.0), drop)
        if not row["Instance"].startswith(("neighbour", "top_")):
            own_worst = max(own_worst, drop)

outline = window = None
bumps = []
index = "?"
with open(globals()["result"]) as stream:
    for line in stream:
        fields = line.split()
        if fields[0] == "outline":
            index = fields[1]
            outline = [float(value) for value in fields[2:6]]
        elif fields[0] == "window":
            window = [float(value) for value in fields[2:6]]
        elif fields[0] == "bump":
            bumps.append((fields[2], *[float(value) for value in fields[3:7]]))

scale = max(tiles.values()) if tiles else 1.0
scale = max(scale, 0.1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("IR")

levels = []
for level, colour in enumerate(COLOURS):
    levels.append(layout.layer(pya.LayerInfo(100 + level, 0, f"level{level}")))
frame_layer = layout.layer(pya.LayerInfo(200, 0, "outline"))
window_layer = layout.layer(pya.LayerInfo(201, 0, "window"))
vdd_layer = layout.layer(pya.LayerInfo(202, 0, "VDD bumps"))
vss_layer = layout.layer(pya.LayerInfo(203, 0, "VSS bumps"))
strap_layer = layout.layer(pya.LayerInfo(204, 0, "straps"))
text_layer = layout.layer(pya.LayerInfo(205, 0, "text"))
room_layer = layout.layer(pya.LayerInfo(206, 0, "room"))

for (column, row), drop in tiles.items():
    level = min(len(COLOURS) - 1, int(len(COLOURS) * drop / scale))
    box = pya.DBox(column * TILE, row * TILE, (column + 1) * TILE, (row + 1) * TILE)
    top.shapes(levels[level]).insert(box)

if outline:
    top.shapes(frame_layer).insert(pya.DBox(*outline))
if window:
    top.shapes(window_layer).insert(pya.DBox(*window))

for name, x, y, strap_left, strap_right in bumps:
    layer = vdd_layer if name == "VDD" else vss_layer
    top.shapes(layer).insert(pya.DBox(x - 8.0, y - 8.0, x + 8.0, y + 8.0))
    top.shapes(strap_layer).insert(pya.DBox(strap_left, y - 8.0, strap_right, y + 8.0))
    top.shapes(text_layer).insert(pya.DText(name, x - 4.0, y + 9.0))

# Legend to the right of the window, each colour from its lower bound, and
# room for its labels
if window:
    left = window[2] + 4.0
    step = (window[3] - window[1]) / (len(COLOURS) + 2)
    for level in range(len(COLOURS)):
        low = window[1] + level * step
        top.shapes(levels[level]).insert(pya.DBox(left, low, left + 5.0, low + step * 0.8))
        top.shapes(text_layer).insert(pya.DText(f"{scale * level / len(COLOURS):.2f}", left + 6.0, low))
    top.shapes(text_layer).insert(pya.DText("mV", left, window[1] + len(COLOURS) * step + 1.0))
    top.shapes(room_layer).insert(pya.DBox(left, window[1], left + 22.0, window[1] + 1.0))
    top.shapes(text_layer).insert(pya.DText(
        f"bank{index} {net}: worst {own_worst:.2f} mV ({100 * own_worst / 1e3 / supply:.2f}% of {supply} V)",
        window[0], window[3] + 3.0))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")

styles = {"outline": (0xFFFFFF, 1), "window": (0x808080, 1), "VDD bumps": (0xFF4040, 1),
          "VSS bumps": (0x40A0FF, 1), "straps": (0xFFFFFF, 1), "text": (0xFFFFFF, 1)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = layout.get_info(properties.layer_index()).name
    if name == "room":
        properties.visible = False
    elif name.startswith("level"):
        colour = COLOURS[int(name[5:])]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
    else:
        colour, hollow = styles[name]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if name.endswith("bumps") else 1
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 1200, 800)
print("ir_map: wrote", globals()["png"])
