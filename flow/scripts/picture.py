"""Layout picture of a DEF: cells by unit, spares, macros, outline."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = [
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_32x46.lef",
]

# Cell sizes
sizes = {}
for lef in lef_files:
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

# Units, west to east in the floorplan, and their colours
units = [
    ("u_seq_port", 0x2060c0), ("u_agu", 0x40a0e0), ("u_tlb_port", 0x008080),
    ("u_conflict", 0x30a030), ("u_merge", 0xa0c020), ("u_wbuf", 0xe0a000),
    ("u_drain", 0xe06000), ("u_probe", 0xc02040), ("u_ring", 0x8040c0),
    ("u_wrapper", 0x604080), ("u_mbist", 0xc060c0), ("u_clock_mux", 0x000000),
]
labels = {
    "u_seq_port": "sequencer port", "u_agu": "address stage", "u_tlb_port": "DTLB port",
    "u_conflict": "conflict matrix", "u_merge": "merge", "u_wbuf": "write buffer",
    "u_drain": "drain", "u_probe": "probes", "u_ring": "ring", "u_wrapper": "wrapper",
    "u_mbist": "BIST", "u_clock_mux": "clock mux",
}
skipped = re.compile(r"^(FILLER|TAPCELL|DECAP)")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ssu")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(units)}
other_layer = layout.layer(50, 0)
spare_layer = layout.layer(54, 0)
macro_layer = layout.layer(51, 0)
outline_layer = layout.layer(52, 0)

# Placed instances from the DEF
scale = 1000.0
placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
in_components = False
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            top.shapes(outline_layer).insert(db.DBox(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placed.match(line)
            if not match or skipped.match(match.group(2)):
                continue
            name, master = match.group(1), match.group(2)
            x, y = float(match.group(3)) / scale, float(match.group(4)) / scale
            width, height = sizes.get(master, (0.0, 0.0))
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(x, y, x + width, y + height)
            if master.startswith("fakeregfile"):
                top.shapes(macro_layer).insert(box)
                continue
            layer = spare_layer if name.startswith("spare_") else other_layer
            for unit, _ in units:
                if name.startswith(unit + "."):
                    layer = layers[unit]
                    break
            top.shapes(layer).insert(box)

# Legend under the die: a swatch and the unit's name for each colour
text_layer = layout.layer(53, 0)
die_box = top.bbox_per_layer(outline_layer).to_dtype(layout.dbu)
entries = [(layers[unit], labels[unit]) for unit, _ in units]
entries += [(macro_layer, "register files"), (spare_layer, "spare modules"), (other_layer, "other cells")]
columns = 5
step_x = die_box.width() / columns
for number, (layer, label) in enumerate(entries):
    x = die_box.left + (number % columns) * step_x
    y = die_box.bottom - 8.0 - (number // columns) * 7.0
    top.shapes(layer).insert(db.DBox(x, y, x + 4.0, y + 4.0))
    text = db.DText(label, db.DTrans(x + 6.0, y + 2.0))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("ssu").cell_index(), index)

# Other cells grey, behind the registers of each unit
styles = [(other_layer, 0xc8c8c8, 0)] + [(layers[unit], colour, 0) for unit, colour in units]
styles += [(macro_layer, 0x202020, 0), (spare_layer, 0xff0000, 0), (outline_layer, 0x000000, 1), (text_layer, 0x000000, 1)]
for layer, colour, pattern in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 480)
print(f"picture: {sum(top.shapes(layer).size() for layer in [other_layer, macro_layer, spare_layer] + list(layers.values()))} cells drawn")
