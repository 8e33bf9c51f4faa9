# ============================================================================
# layout_picture.py : placed layout as a small PNG, cells coloured by unit
# ============================================================================

# klayout -zz -r layout_picture.py -rd def=D -rd png=P [-rd congestion=R]
#
# Standard cells are drawn as boxes coloured by the unit they belong to,
# macros in grey, the M5 and M6 straps faintly and the signal pins in white.
# Gcells that overflow in global routing, if any, are outlined in red.

import os
import re

import pya

LEF_DIR = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]

UNITS = [
    ("u_request", "request", 0x4C9BE8),
    ("u_store_queue", "store queue", 0xE8A33C),
    ("u_drain", "drain", 0x4FBF6A),
    ("u_return", "return", 0xD65DB1),
    ("u_bist", "BIST", 0xE8E04C),
    ("g_macro", "macro logic", 0x55D6D0),
    ("", "other", 0x8C8C8C),
]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [LEF_DIR + name for name in LEFS]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())

# The reader leaves the LEF macros as empty cells, so each instance is drawn
# from its macro's LEF size.
sizes = {}
for name in LEFS[1:]:
    with open(LEF_DIR + name) as lef:
        text = lef.read()
    for macro, width, height in re.findall(
            r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[macro] = (float(width), float(height))

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

unit_layers = {}
for index, (prefix, unit, colour) in enumerate(UNITS):
    unit_layers[unit] = layout.layer(pya.LayerInfo(200 + index, 0, unit))
macro_layer = layout.layer(pya.LayerInfo(230, 0, "macros"))
overflow_layer = layout.layer(pya.LayerInfo(231, 0, "overflow"))

boxes = {unit: pya.Region() for unit in unit_layers}
macros = pya.Region()
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    name = name.replace("\\", "")
    master = instance.cell.name
    if master not in sizes:
        continue
    width, height = sizes[master]
    box = pya.DBox(0, 0, width, height).to_itype(layout.dbu).transformed(instance.trans)
    if master.startswith("fakeram"):
        macros.insert(box)
        continue
    if master.startswith("TAPCELL"):
        continue
    for prefix, unit, colour in UNITS:
        if name.startswith(prefix + "/") or prefix == "":
            boxes[unit].insert(box)
            break

for unit, region in boxes.items():
    top.shapes(unit_layers[unit]).insert(region)
top.shapes(macro_layer).insert(macros)

congestion = globals().get("congestion")
if congestion and os.path.exists(congestion):
    with open(congestion) as report:
        for line in report:
            numbers = re.findall(r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)", line)
            if len(numbers) >= 2:
                (x1, y1), (x2, y2) = numbers[:2]
                top.shapes(overflow_layer).insert(
                    pya.DBox(float(x1), float(y1), float(x2), float(y2)))

for instance in list(top.each_inst()):
    instance.delete()

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#101010")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

shown = {
    "M5": (0x606060, 0x606060, 1),
    "M6": (0x707070, 0x707070, 1),
    "M5.PIN": (0xFFFFFF, 0xFFFFFF, 0),
    "OUTLINE": (0xC0C0C0, 0x000000, 1),
}
for prefix, unit, colour in UNITS:
    shown[unit] = (colour, colour, 0)
shown["macros"] = (0x9A9A9A, 0x3A3A3A, 0)
shown["overflow"] = (0xFF2020, 0xFF2020, 1)

node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    info = layout.get_info(properties.layer_index())
    name = info.name or ""
    if name in shown:
        frame, fill, hollow = shown[name]
        properties.visible = True
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 1
    else:
        properties.visible = False
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 760, 640)
print("layout_picture: wrote", globals()["png"])
