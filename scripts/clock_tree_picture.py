# -----------------------------------------------------------------------------
# clock_tree_picture.py
# PNG picture of the core_clk tree in a routed DEF
# -----------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

INPUTS  = {"A", "CLK"}
OUTPUTS = {"Y", "GCLK"}
LEVEL_COLORS = ["#000000", "#5e3c99", "#3b6fb6", "#1b9e77", "#66a61e", "#e6ab02", "#d95f02", "#e7298a", "#a6761d"]
LEAF_COLOR   = "#b4b4b4"
SRAM_COLOR   = "#00a0c0"
GATE_COLOR   = "#d02f2f"
MACRO_COLOR  = "#c8c8c8"


def fail(message):
    print("clock_tree_picture: " + message)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Cell sizes and places
# -----------------------------------------------------------------------------
lef_files = [
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
]
sizes = {}
for lef in lef_files:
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
die = None
cells = {}
nets = {}
section = None
net_name = None
net_pins = []
with open(definition) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component.match(line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                net_name = stripped.split()[1]
                net_pins = []
                nets[net_name] = net_pins
            if net_name is not None:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+")[0]):
                    net_pins.append((instance, pin))
                if "+" in stripped or stripped.endswith(";"):
                    net_name = None
if die is None or not cells or not nets:
    fail(f"{definition} has no die, components or nets")

# -----------------------------------------------------------------------------
# Tree levels from the clock port
# -----------------------------------------------------------------------------
driver_of = {}
loads_of = {}
for name, pins in nets.items():
    for instance, pin in pins:
        if instance == "PIN" and pin == "core_clk":
            driver_of[name] = "PIN"
        elif pin in OUTPUTS:
            driver_of[name] = instance
        elif pin in INPUTS:
            loads_of.setdefault(name, []).append(instance)
output_net = {driver: name for name, driver in driver_of.items()}
roots = [name for name, driver in driver_of.items() if driver == "PIN"]
if not roots:
    fail("no net on the core_clk port")

level = {}
parent = {}
frontier = [(roots[0], "PIN")]
depth = 0
while frontier:
    following = []
    for name, driver in frontier:
        for load in loads_of.get(name, []):
            master = cells.get(load, ("", 0, 0))[0]
            if load in level or not re.match(r"^(BUF|ICG)", master):
                continue
            level[load] = depth + 1
            parent[load] = driver
            if load in output_net:
                following.append((output_net[load], load))
    frontier = following
    depth += 1
if "clkbuf_sram_driver" not in level:
    fail("the SRAM clock driver is not on the core_clk tree")

sram_branch = {"clkbuf_sram_driver"}
for instance in list(level):
    if parent.get(instance) == "clkbuf_sram_driver":
        sram_branch.add(instance)

# -----------------------------------------------------------------------------
# Picture layout
# -----------------------------------------------------------------------------
picture_layout = db.Layout()
picture_layout.dbu = 0.001
canvas = picture_layout.create_cell("picture")


def um(value):
    return int(round(value / picture_layout.dbu))


def cell_box(name, grow=0.0):
    master, x, y = cells[name]
    size_x, size_y = sizes.get(master, (0.5, 0.27))
    return db.Box(um(x - grow), um(y - grow), um(x + size_x + grow), um(y + size_y + grow))


def centre(name):
    if name == "PIN":
        return db.Point(um((die[0] + die[2]) / 2), um(die[3]))
    return cell_box(name).center()


legend = []
layer_index = 1


def new_layer(color, label):
    global layer_index
    layer = picture_layout.layer(layer_index, 0)
    legend.append((layer_index, color, label))
    layer_index += 1
    return layer


die_layer = new_layer("#000000", None)
canvas.shapes(die_layer).insert(db.Path([db.Point(um(die[0]), um(die[1])), db.Point(um(die[2]), um(die[1])),
                                          db.Point(um(die[2]), um(die[3])), db.Point(um(die[0]), um(die[3])),
                                          db.Point(um(die[0]), um(die[1]))], um(0.4)))
macro_layer = new_layer(MACRO_COLOR, "SRAM macros")
for name, (master, _, _) in cells.items():
    if master.startswith("fakeram"):
        canvas.shapes(macro_layer).insert(cell_box(name))

# Buffers by level, with a line to the cell that drives them
# Levels below the ninth share one colour
deepest = max(level.values())
shown = len(LEVEL_COLORS)
level_layers = {}
for depth in range(1, min(deepest, shown) + 1):
    level_layers[depth] = new_layer(LEVEL_COLORS[depth - 1], f"level {depth} buffers")
if deepest > shown:
    lower = new_layer(LEAF_COLOR, f"levels {shown + 1} to {deepest} buffers")
    for depth in range(shown + 1, deepest + 1):
        level_layers[depth] = lower
gate_layer = new_layer(GATE_COLOR, "clock gates")
sram_layer = new_layer(SRAM_COLOR, "SRAM branch")
counts = {}
for instance, depth in level.items():
    master = cells[instance][0]
    if instance in sram_branch:
        layer = sram_layer
    elif master.startswith("ICG"):
        layer = gate_layer
    else:
        layer = level_layers[depth]
        counts[min(depth, shown + 1)] = counts.get(min(depth, shown + 1), 0) + 1
    canvas.shapes(layer).insert(cell_box(instance, 0.6 if master.startswith("BUF") else 0.3))
    if master.startswith("BUF") or instance in sram_branch:
        canvas.shapes(layer).insert(db.Path([centre(parent[instance]), centre(instance)], um(0.25)))

# Legend beside the die
label_layer = picture_layout.layer(200, 0)
left = um(die[2] + 6.0)
row = 0
for index, color, label in legend:
    if label is None:
        continue
    if label.startswith("level "):
        depth = int(label.split()[1])
        label = f"{label} ({counts.get(depth, 0)})"
    elif label.startswith("levels "):
        label = f"{label} ({counts.get(shown + 1, 0)})"
    bottom = um(die[3]) - (row + 1) * um(10.0)
    layer = picture_layout.layer(index, 0)
    canvas.shapes(layer).insert(db.Box(left, bottom, left + um(6.0), bottom + um(6.0)))
    canvas.shapes(label_layer).insert(db.Text(label, db.Trans(left + um(9.0), bottom)))
    row += 1
room_layer = picture_layout.layer(201, 0)
canvas.shapes(room_layer).insert(db.Box(left, um(die[1]), left + um(100.0), um(die[3])))

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
colors = {f"{index}/0": color for index, color, _ in legend}
colors["200/0"] = "#000000"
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
        properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
extent = canvas.bbox()
height = int(width * extent.height() / extent.width())
view.save_image(picture, width, height)
print(f"clock_tree_picture: {picture} {width} x {height}, {len(level)} clock cells in {deepest} levels, "
      f"SRAM branch of {len(sram_branch)} cells on level {level['clkbuf_sram_driver']}")
