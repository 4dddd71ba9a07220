# Placement picture by unit, drawn from the routed DEFs with the power grid left out.
# Usage: $PYTHON_EXE flow/common/unit_picture.py LEVEL PNG WIDTH PART_DEF [TOP_DEF] -- LEF..
import re
import sys

import klayout.db as db
import klayout.lay as lay

level, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
split = sys.argv.index("--")
defs, lefs = sys.argv[4:split], sys.argv[split + 1:]

# unit colours, first match wins; unnamed logic and repair buffers stay grey
units = [
    ("spare cells", r"^spare_", 0x00b7eb),
    ("SRAM", r"^RM_IHPSG13", 0x2b3a55),
    ("link front ends", r"^g_link", 0xd95f02),
    ("head buffers", r"^g_head", 0x1b9e77),
    ("merge tree", r"^(g_node|u_merge_root)", 0x7570b3),
    ("partition registers", r"^u_regs", 0xe7298a),
    ("queue and refill", r"^(u_queue|u_refill)", 0x66a61e),
    ("stream receivers", r"^g_receiver", 0xd95f02),
    ("epoch and framer", r"^(u_epoch|u_framer)", 0x1b9e77),
    ("output FIFO and stage", r"^(u_out_fifo|u_out_stage)", 0xe6ab02),
    ("configuration and status", r"^(u_cfg|u_status)", 0xe7298a),
    ("clock tree", r"^clkbuf|^clkload|_gate\b|u_.*_gate", 0x000000),
    ("other logic and buffers", r"", 0xb8b8b8),
]
skip = re.compile(r"^sg13g2_(fill|decap|antenna)|FILLER|TAP_")

# cell sizes from the LEFs
sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))


def read_def(path):
    scale, die, parts = 1000.0, None, []
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = (float(words[6]) / scale, float(words[7]) / scale)
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-" and ("PLACED" in words or "FIXED" in words):
            at = words.index("(")
            name = words[1].replace("\\", "")
            parts.append((name, words[2], float(words[at + 1]) / scale, float(words[at + 2]) / scale, words[at + 4]))
    return die, parts


orients = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def placement(orient, x, y, w, h):
    rotate = db.DTrans(orients[orient], 0, 0)
    box = rotate * db.DBox(0, 0, w, h)
    return db.DTrans(x - box.left, y - box.bottom) * rotate


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
layers = [layout.layer(index, 0) for index in range(len(units))]
outline = layout.layer(100, 0)


def unit_of(name, master):
    for index, (_, pattern, _) in enumerate(units):
        if re.search(pattern, master if pattern.startswith("^RM") else name):
            return index
    return len(units) - 1


def draw(parts, trans):
    for name, master, x, y, orient in parts:
        spare = name.startswith("spare_")
        if (not spare and (skip.search(master) or skip.search(name))) or master not in sizes:
            continue
        w, h = sizes[master]
        box = trans * placement(orient, x, y, w, h) * db.DBox(0, 0, w, h)
        top.shapes(layers[unit_of(name, master)]).insert(box)


part_die, part_cells = read_def(defs[0])
if level == "evb_part":
    die = part_die
    draw(part_cells, db.DTrans())
else:
    die, top_cells = read_def(defs[1])
    draw([cell for cell in top_cells if cell[1] != "evb_part"], db.DTrans())
    for name, master, x, y, orient in top_cells:
        if master == "evb_part":
            trans = placement(orient, x, y, *part_die)
            draw(part_cells, trans)
            top.shapes(outline).insert(trans * db.DBox(0, 0, *part_die))
top.shapes(outline).insert(db.DBox(0, 0, *die))

# view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (label, _, colour) in enumerate(units):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0" % index
    props.name = label
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "100/0"
props.frame_color = 0x000000
props.dither_pattern = 1
props.width = 2
view.insert_layer(view.end_layers(), props)
view.max_hier()
height = int(width * die[1] / die[0])
view.zoom_box(db.DBox(0, 0, *die))
view.save_image(png, width, height)
for label, _, colour in units:
    print("#%06x %s" % (colour, label))
