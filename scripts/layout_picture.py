# -----------------------------------------------------------------------------
# layout_picture.py
# PNG picture of a placed or routed DEF
# -----------------------------------------------------------------------------
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import spare_report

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
spare_prefix = spare_report.read_settings(spare_report.SETTINGS)["spare_prefix"]
spare_color = "#00b4d8"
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
spare_layer = picture_layout.layer(102, 0)
legend_layer = picture_layout.layer(103, 0)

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
spare_centres = {}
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
            parts = spare_report.spare_parts(match.group(1), spare_prefix)
            if parts:
                spare_centres.setdefault(parts[0], []).append(box.center())
                canvas.shapes(spare_layer).insert(box)
                continue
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

# Spare clusters, a ring at each cluster's centroid
ring = 3.0 / source.dbu
for centres in spare_centres.values():
    x = sum(point.x for point in centres) / len(centres)
    y = sum(point.y for point in centres) / len(centres)
    outline = [db.Point(int(x + ring * math.cos(step * math.pi / 8)), int(y + ring * math.sin(step * math.pi / 8)))
               for step in range(17)]
    canvas.shapes(spare_layer).insert(db.Path(outline, int(0.8 / source.dbu)))

# Legend beside the die
entries = [(name, f"{index + 1}/0") for index, (name, _, color) in enumerate(kinds) if color]
entries += [("M9 straps", "101/0"), (f"spare clusters ({len(spare_centres)})", "102/0")]
swatch = int(6.0 / source.dbu)
left = die.right + int(6.0 / source.dbu)
for row, (label, key) in enumerate(entries):
    bottom = die.top - (row + 1) * int(11.0 / source.dbu)
    layer = picture_layout.layer(*[int(part) for part in key.split("/")])
    canvas.shapes(layer).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
    canvas.shapes(legend_layer).insert(db.Text(label, db.Trans(left + swatch + int(3.0 / source.dbu), bottom)))

# Texts keep their size in pixels, so an unseen box holds room for them
room_layer = picture_layout.layer(104, 0)
canvas.shapes(room_layer).insert(db.Box(left, die.bottom, left + int(110.0 / source.dbu), die.top))

# Picture
colors = {f"{index + 1}/0": color for index, (_, _, color) in enumerate(kinds)}
colors["100/0"] = "#000000"
colors["101/0"] = "#c060c0"
colors["102/0"] = spare_color
colors["103/0"] = "#000000"
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "6")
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
extent = canvas.bbox()
height = int(width * extent.height() / extent.width())
view.save_image(picture, width, height)
print(f"layout_picture: {picture} {width} x {height}")
