# -----------------------------------------------------------------------------
# layout_picture.py
# PNG picture of a placed or routed DEF
# -----------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# Read the DEF with the kit's and the SRAM's LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
]
config.read_lef_with_def = False
source = db.Layout()
source.read(definition, options)
top = source.top_cell()

# Cell kinds, drawn on one layer each
kinds = [
    ("sram", re.compile(r"^fakeram"), "#9a9a9a"),
    ("flop", re.compile(r"^SDF|^DFF"), "#2f6fd0"),
    ("clock", re.compile(r"^ICG"), "#d02f2f"),
    ("buffer", re.compile(r"^(BUF|HB|INV)"), "#e69a28"),
    ("tap", re.compile(r"^TAPCELL|^FILLER|^DECAP"), None),
    ("logic", re.compile(r"."), "#3fa04a"),
]

picture_layout = db.Layout()
picture_layout.dbu = source.dbu
canvas = picture_layout.create_cell("picture")
layers = {name: picture_layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(kinds)}
die_layer = picture_layout.layer(100, 0)
strap_layer = picture_layout.layer(101, 0)

# Cell sizes from the LEF views, and places from the DEF's components
sizes = {}
for lef in config.lef_files:
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = 1000.0
in_components = False
with open(definition) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if not match or match.group(2) not in sizes:
                continue
            master = match.group(2)
            width_um, height_um = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width_um, height_um = height_um, width_um
            x = int(match.group(3)) / units / source.dbu
            y = int(match.group(4)) / units / source.dbu
            box = db.Box(int(x), int(y), int(x + width_um / source.dbu), int(y + height_um / source.dbu))
            for name, pattern, _ in kinds:
                if pattern.search(master):
                    canvas.shapes(layers[name]).insert(box)
                    break

# Die outline and the M9 supply straps
die = top.bbox()
canvas.shapes(die_layer).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                          db.Point(die.right, die.top), db.Point(die.left, die.top),
                                          db.Point(die.left, die.bottom)], int(0.4 / source.dbu)))
m9 = source.find_layer(db.LayerInfo("M9"))
if m9 is not None:
    canvas.shapes(strap_layer).insert(db.Region(top.begin_shapes_rec(m9)).merged())

# Picture
colors = {f"{index + 1}/0": color for index, (_, _, color) in enumerate(kinds)}
colors["100/0"] = "#000000"
colors["101/0"] = "#c060c0"
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, True)
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    key = f"{properties.source_layer}/{properties.source_datatype}"
    color = colors.get(key)
    if color is None:
        properties.visible = False
    else:
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 5 if key == "101/0" else 0
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
height = int(width * die.height() / die.width())
view.save_image(picture, width, height)
print(f"layout_picture: {picture} {width} x {height}")
