# ============================================================================
# layout_picture.py : draw a placed or routed layout to PNG
# ============================================================================
# Usage: layout_picture.py OUT.png WIDTH DEF LEF [LEF ...]
#
# Blocks and SRAMs are drawn as filled boxes and standard cells as small
# boxes, so the picture shows the floorplan and the cell density. Filler,
# decap and tap cells, supply straps and wires are left out: at this size
# they would hide everything.

import re
import sys

import klayout.db as db
import klayout.lay as lay

output, width, def_file, lef_files = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4:]

# Cell sizes
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Placement
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)

# Boxes
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
block_layer = picture.layer(2, 0)
standard_layer = picture.layer(3, 0)
cell.shapes(die_layer).insert(db.DBox(*die))
for master, x, y, orientation in placed:
    # Filler, decap and tap cells of a routed layout would cover the rows
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left = float(x) / units
    bottom = float(y) / units
    layer = block_layer if cell_width > 10.0 or cell_height > 10.0 else standard_layer
    cell.shapes(layer).insert(db.DBox(left, bottom, left + cell_width, bottom + cell_height))

# Draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for layer, fill, frame in ((die_layer, 0xf4f4f4, 0x000000),
                           (standard_layer, 0x4a90d9, 0x4a90d9),
                           (block_layer, 0xe0a040, 0x805010)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(output, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
