# Botley final die picture
# Usage: python picture_final.py DEF PNG LEF...

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# Colours of the units, the clock tree and the rest, in legend order
UNITS = [
    ("u_input", "input stage", 0x1F77B4),
    ("u_channels", "channel array", 0x2CA02C),
    ("u_encoder", "encoder", 0xFF7F0E),
    ("u_packer", "packer", 0x9467BD),
    ("u_allocator", "allocator", 0xD62728),
    ("u_regs", "registers", 0x8C564B),
    ("u_spi", "SPI target", 0xE377C2),
    ("u_clock", "clock and reset", 0x17BECF),
]
OTHER = ("other", "top-level cells", 0xB0B0B0)
CLOCK = ("clock", "clock tree buffers", 0x000000)
SRAM = ("sram", "SRAM", 0xC6DBEF)
CHANNEL = ("channel", "pin channel", 0x08306B)
PAD = ("pad", "pad", 0x7F7F7F)
DIE = ("die", "die", 0x000000)
CLOCK_NAMES = re.compile(
    r"^(clkbuf_.*|clock_g\d+_[A-Z]_(root|trunk\d+)|clock_split\d+|eco_clock_(far|split)\d+"
    r"|sck_test_trunk\d+|group_root\d+|max_length\d+)$"
)
LEFT_OUT = re.compile(r"^(sg13g2_(fill|decap|Filler)|bondpad)")

# Read the placement alone: no wires, pins or cell geometry, only the outlines
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = True
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
outline = source.find_layer(db.LayerInfo("OUTLINE"))
if outline is None:
    sys.exit(f"picture: no outline layer in {def_file}")
die = top.dbbox_per_layer(outline)
print(f"picture: read {def_file}, die {die.width():.2f} x {die.height():.2f} um")

# Sort every instance into a class
boxes = {}
counts = {}
for instance in top.each_inst():
    master = instance.cell.name
    if LEFT_OUT.match(master):
        continue
    name = instance.property(1)
    if name is None:
        # the special nets' vias are cells of the top cell without a name
        if master.startswith("VIA_"):
            continue
        sys.exit(f"picture: instance of {master} without a name in {def_file}")
    name = str(name).replace("\\", "")
    path = name.split("/")
    if master.startswith("RM_IHPSG13"):
        key = SRAM[0]
    elif master.startswith(("sg13g2_IOPad", "sg13g2_Corner")):
        key = PAD[0]
    elif CLOCK_NAMES.match(path[-1]):
        key = CLOCK[0]
    elif len(path) > 2 and path[0] == "u_core" and path[1] in [unit[0] for unit in UNITS]:
        key = path[1]
    else:
        key = OTHER[0]
    boxes.setdefault(key, []).append(instance.dbbox())
    counts[key] = counts.get(key, 0) + 1
if SRAM[0] not in boxes:
    sys.exit(f"picture: no SRAM in {def_file}")

# Pin channels: gaps over 50 um between SRAM rows
rows = sorted({(box.bottom, box.top) for box in boxes[SRAM[0]]})
west = min(box.left for box in boxes[SRAM[0]])
east = max(box.right for box in boxes[SRAM[0]])
boxes[CHANNEL[0]] = [
    db.DBox(west, low[1], east, high[0]) for low, high in zip(rows, rows[1:]) if high[0] - low[1] > 50.0
]
boxes[DIE[0]] = [die]
print(f"picture: {len(boxes[CHANNEL[0]])} pin channels, " + ", ".join(f"{key} {count}" for key, count in counts.items()))

# Draw each class on a layer of its own, with the legend east of the die
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("botley")
legend = [SRAM, CHANNEL, PAD] + UNITS + [CLOCK, OTHER]
legend_x = die.right + 0.05 * die.width()
step = die.height() / 24.0
text_layer = picture.layer(100, 0)
layers = {}
for number, (key, label, colour) in enumerate([DIE] + legend):
    layer = picture.layer(number, 0)
    layers[key] = (layer, colour)
    for box in boxes.get(key, []):
        if key in (DIE[0], CHANNEL[0]):
            corners = [box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1]
            cell.shapes(layer).insert(db.DPath(corners, die.width() / 400.0))
        else:
            cell.shapes(layer).insert(box)
    if key == DIE[0]:
        continue
    y = die.top - number * step
    cell.shapes(layer).insert(db.DBox(legend_x, y - 0.6 * step, legend_x + 0.6 * step, y))
    text = db.DText(label, legend_x + 0.9 * step, y - 0.3 * step)
    text.valign = db.VAlign.VAlignCenter
    cell.shapes(text_layer).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.show_layout(picture, False)
view.clear_layers()

# The last layer of the list is drawn on top: the channels' frames and the clock tree go last.
order = [DIE, SRAM, PAD, OTHER] + UNITS + [CHANNEL, CLOCK]
for key, label, colour in order + [("legend", "", 0x000000)]:
    layer, colour = layers.get(key, (text_layer, colour))
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 1
    node.name = key
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = db.DBox(die.left, die.bottom, die.right + 0.33 * die.width(), die.top).enlarged(0.01 * die.width())
view.zoom_box(area)
view.save_image(png_file, round(1000 * area.width() / area.height()), 1000)
print(f"picture: wrote {png_file}")
