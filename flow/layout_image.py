# Layout picture from a DEF, for the documents
#
#   klayout -b -r flow/layout_image.py -rd def_file=IN.def -rd png=OUT.png [-rd pixels=900]
#
# The DEF comes from the flow's database (openroad: read_db, write_def).
# Cells are coloured by copy region from their instance names, the macros,
# pads, blocked square and top-metal grid are drawn over them.

import os
import re

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    platform + "sg13g2_tech.lef",
    platform + "sg13g2_stdcell.lef",
    platform + "sg13g2_io.lef",
    platform + "bondpad_70x70.lef",
    sram + "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    sram + "RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
]
config.produce_cell_outlines = True
config.produce_blockages = True
config.produce_regions = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Classes of instances, each on a layer of its own
classes = [
    ("copy0", re.compile(r"^u_core/(u_copy|u_decode_north)0/"), 0xE8453C),
    ("copy1", re.compile(r"^u_core/(u_copy|u_decode_north)1/"), 0x3C9BE8),
    ("copy2", re.compile(r"^u_core/(u_copy|u_decode_north)2/"), 0x5CC45C),
    ("macro", re.compile(r"^u_core/u_bank\d/u_(data|check)$"), 0x8A8AA0),
    ("pad", re.compile(r"^u_pad_|^IO_|^PAD_|^IOFILL|^IO_CORNER"), 0x6E6E50),
    ("single", re.compile(r"^u_core/"), 0xC8A050),
    ("other", re.compile(r""), 0x909090),
]
class_layers = {}
for name, pattern, colour in classes:
    class_layers[name] = layout.layer(pya.LayerInfo(name))

# Cell sizes from the LEFs, placements from the DEF's components
sizes = {}
for lef in config.lef_files:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

units = 1000.0
placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = placement.match(line)
        if not match or match.group(2) not in sizes:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("sg13g2_fill_"):
            continue
        if master.startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            kind = "pad"
        else:
            kind = next(n for n, pattern, colour in classes if pattern.search(name))
        box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        top.shapes(class_layers[kind]).insert(box)

# The view takes the layout from a file of its own
drawing = png + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(drawing, True)

# Fill, frame and dither of the layers shown; solid fill is dither 0, none 1
styles = {
    "other": (0x909090, None, 0, 1),
    "single": (0xC8A050, None, 0, 1),
    "copy0": (0xE8453C, None, 0, 1),
    "copy1": (0x3C9BE8, None, 0, 1),
    "copy2": (0x5CC45C, None, 0, 1),
    "pad": (0x6E6E50, None, 0, 1),
    "macro": (0x8A8AA0, 0x303040, 0, 1),
    "TopMetal1": (0xD08030, None, 1, 1),
    "TopMetal2": (0x8040B0, None, 1, 1),
    "PLACEMENT_BLK": (0x404040, None, 9, 2),
    "REGIONS": (0x000000, None, 1, 1),
}
iterator = view.begin_layers()
while not iterator.at_end():
    name = view.cellview(0).layout().get_info(iterator.current().layer_index()).name
    node = iterator.current().dup()
    if name in styles:
        fill, frame, dither, width = styles[name]
        node.fill_color = fill
        node.frame_color = fill if frame is None else frame
        node.dither_pattern = dither
        node.width = width
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(iterator, node)
    iterator.next()

view.max_hier()
view.zoom_fit()
pixels = int(globals().get("pixels", "900"))
view.save_image(png, pixels, pixels)
os.remove(drawing)
