# ============================================================================
# picture.py : placed top as a small PNG, cells coloured by unit
# ============================================================================

# klayout -zz -r picture.py -rd def=D -rd bank_lef=L -rd png=P [-rd congestion=R]

import os
import re

import pya

LEF_DIR = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]

UNITS = [
    ("u_cmd_input", 0x4C9BE8),
    ("u_addr_gen", 0x55D6D0),
    ("u_arbiter", 0xE8A33C),
    ("u_broadcast", 0x4FBF6A),
    ("u_return", 0xD65DB1),
    ("u_completion", 0xE8E04C),
    ("u_apb", 0xB07CE8),
    ("u_bist_ctrl", 0xB07CE8),
    ("u_reset", 0xB07CE8),
    ("", 0xA0A0A0),
]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [LEF_DIR + name for name in LEFS] + [globals()["bank_lef"]]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())

# ----------------------------------------------------------------------------
# Cells by unit, partitions, overflow
# ----------------------------------------------------------------------------

unit_layers = {}
for index, (prefix, colour) in enumerate(UNITS):
    unit_layers[prefix] = layout.layer(pya.LayerInfo(200 + index, 0, prefix or "other"))
bank_layer = layout.layer(pya.LayerInfo(230, 0, "banks"))
overflow_layer = layout.layer(pya.LayerInfo(231, 0, "overflow"))

boxes = {prefix: pya.Region() for prefix in unit_layers}
banks = pya.Region()
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    name = name.replace("\\", "")
    master = instance.cell.name
    if master == "vlsu_bank":
        banks.insert(instance.bbox())
        continue
    if master.startswith("TAPCELL"):
        continue
    for prefix, colour in UNITS:
        if prefix == "" or name.startswith(prefix + "/") or name.startswith(prefix + "."):
            boxes[prefix].insert(instance.bbox())
            break

for prefix, region in boxes.items():
    top.shapes(unit_layers[prefix]).insert(region)
top.shapes(bank_layer).insert(banks)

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
    "M8": (0x505050, 0x505050, 1),
    "M9": (0x606060, 0x606060, 1),
    "M9.PIN": (0xF0F0F0, 0xF0F0F0, 1),
    "M4.PIN": (0xFFFFFF, 0xFFFFFF, 0),
    "M5.PIN": (0xFFFFFF, 0xFFFFFF, 0),
    "M6.PIN": (0xFFFFFF, 0xFFFFFF, 0),
    "OUTLINE": (0xC0C0C0, 0x000000, 1),
    "banks": (0x9A9A9A, 0x4A4A4A, 0),
    "overflow": (0xFF2020, 0xFF2020, 1),
}
for prefix, colour in UNITS:
    shown[prefix or "other"] = (colour, colour, 0)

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
view.save_image(globals()["png"], 1200, 560)
print("picture: wrote", globals()["png"])
