"""Draw the clock trunk nets from eco/trunk_boxes.py: M6 and M7 in two colours, M1 to M5 in red.

Run as: $PYTHON_EXE eco/draw_trunks.py BOXES.tsv PICTURE.png

The runs below M6 are drawn 0.6 um wide at the least, so that a stub of a
few tens of nanometres still shows at the picture's scale.
"""

import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as lay

HEIGHT_PX = 700
LOW_WIDTH = 0.6
GROUPS = {
    "M7": (0x1f77b4, "M7"),
    "M6": (0x2ca02c, "M6"),
    "low": (0xd62728, "M1 to M5"),
}
DIE_COLOUR = 0x000000
MACRO_COLOUR = 0xc0c0c0

boxes_path, picture_path = Path(sys.argv[1]), Path(sys.argv[2])
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("gather_trunks")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
group_layers = {group: layout.layer(10 + index, 0) for index, group in enumerate(GROUPS)}
text_layer = layout.layer(100, 0)

die = None
for line in boxes_path.read_text().splitlines():
    kind, name, *corners = line.split("\t")
    box = kdb.DBox(*(float(value) for value in corners))
    if kind == "die":
        die = box
        top.shapes(die_layer).insert(kdb.DPath([box.p1, kdb.DPoint(box.left, box.top), box.p2,
                                                 kdb.DPoint(box.right, box.bottom), box.p1], 0.6))
    elif kind == "macro":
        top.shapes(macro_layer).insert(box)
    elif name in ("M6", "M7"):
        top.shapes(group_layers[name]).insert(box)
    else:
        grown = box.enlarged(max(0.0, (LOW_WIDTH - box.width()) / 2), max(0.0, (LOW_WIDTH - box.height()) / 2))
        top.shapes(group_layers["low"]).insert(grown)
if die is None:
    sys.exit("draw trunks: no die row")

row_height = die.height() / 28
for index, (group, (_, label)) in enumerate(GROUPS.items()):
    y = die.top - (index + 1) * row_height * 1.5
    swatch = kdb.DBox(die.right + 6, y, die.right + 6 + row_height, y + row_height)
    top.shapes(group_layers[group]).insert(swatch)
    top.shapes(text_layer).insert(kdb.DText(label, swatch.right + 3, swatch.center().y))
y = die.top - (len(GROUPS) + 1) * row_height * 1.5
swatch = kdb.DBox(die.right + 6, y, die.right + 6 + row_height, y + row_height)
top.shapes(macro_layer).insert(swatch)
top.shapes(text_layer).insert(kdb.DText("SRAM macros", swatch.right + 3, swatch.center().y))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "0")
view.show_layout(layout, True)


def add_layer(layer, colour, solid=True):
    props = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if solid else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)


# Macros first, then M6, M7 and the runs below M6 on top of them.
add_layer(macro_layer, MACRO_COLOUR)
for group in ("M6", "M7", "low"):
    add_layer(group_layers[group], GROUPS[group][0])
add_layer(die_layer, DIE_COLOUR)
add_layer(text_layer, DIE_COLOUR, solid=False)

view.max_hier()
frame = kdb.DBox(die.left - 4, die.bottom - 4, die.right + 50, die.top + 4)
view.zoom_box(frame)
width = round(HEIGHT_PX * frame.width() / frame.height())
view.save_image(str(picture_path), width, HEIGHT_PX)
