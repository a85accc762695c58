# -----------------------------------------------------------------------------
# abstract_pins.py
# Pin map, supply straps and obstructions of the LEF abstract
# -----------------------------------------------------------------------------
import argparse
import re
import sys

GROUPS = (
    ("pt_in", r"pt_in\["),
    ("DMRS input", r"dmrs_"),
    ("pt_out", r"pt_out\["),
    ("Equalizer port", r"eq_"),
    ("Scan", r"scan_"),
    ("Clocks and resets", r"(core|cfg)_(clk|rst_n)$"),
    ("AXI4-Lite", r"s_axi_"),
)
CLOCK_PINS = ("cfg_rst_n", "cfg_clk", "core_clk", "core_rst_n")
SUPPLIES = ("VSS", "VDD")


class AbstractError(Exception):
    pass


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size or "CLASS BLOCK ;" not in text:
        raise AbstractError(f"{path} is not a block abstract with a SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise AbstractError(f"pin {name} has a RECT without a layer: {line.strip()}")
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise AbstractError(f"pin {name} has no shape")
        pins[name.replace("\\", "")] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise AbstractError(f"{path} holds no PIN")

    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstructions:
        raise AbstractError(f"{path} has no OBS section")
    counts = {}
    layer = None
    for line in obstructions.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            counts[layer] = 0
        elif words[:1] == ["RECT"]:
            counts[layer] += 1
    return width, height, pins, counts


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "West", (y0 + y1) / 2
    if x1 == width:
        return "East", (y0 + y1) / 2
    if y1 == height:
        return "North", (x0 + x1) / 2
    if y0 == 0:
        return "South", (x0 + x1) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF abstract of the block")
    options = parser.parse_args()

    try:
        width, height, pins, obstructions = read_abstract(options.abstract)
    except AbstractError as error:
        print(f"abstract_pins: FAIL, {error}")
        sys.exit(1)
    print(f"abstract_pins: size {width:.2f} x {height:.2f} um, {len(pins)} pins")

    # Signal pins by group and edge
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    placed = set()
    for group, pattern in GROUPS:
        members = sorted(name for name in signals if re.match(pattern, name))
        if not members:
            print(f"abstract_pins: FAIL, group {group} has no pin")
            sys.exit(1)
        edges, layers, shapes, centres = set(), set(), set(), []
        for name in members:
            if len(signals[name]) != 1:
                print(f"abstract_pins: FAIL, pin {name} has {len(signals[name])} shapes")
                sys.exit(1)
            shape = signals[name][0]
            edge, centre = edge_of(shape, width, height)
            if edge is None:
                print(f"abstract_pins: FAIL, pin {name} does not touch the die edge")
                sys.exit(1)
            edges.add(edge)
            layers.add(shape[0])
            shapes.add(f"{shape[3] - shape[1]:.3f} x {shape[4] - shape[2]:.3f}")
            centres.append(centre)
        placed.update(members)
        centres.sort()
        pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0.0)
        axis = "x" if edges == {"North"} else "y"
        print(f"abstract_pins: pins {'/'.join(sorted(edges)):5s} {group:18s} {len(members):4d}  {'/'.join(sorted(layers))}  "
              f"{axis} {centres[0]:.3f} to {centres[-1]:.3f}  pitch {pitch:.3f}  shape {' '.join(sorted(shapes))}")
    left = sorted(set(signals) - placed)
    if left:
        print(f"abstract_pins: FAIL, {len(left)} signal pins in no group: {' '.join(left[:4])}")
        sys.exit(1)

    # Clock and reset pins
    for name in CLOCK_PINS:
        layer, x0, y0, x1, y1 = signals[name][0]
        print(f"abstract_pins: clock pin {name:10s} x {(x0 + x1) / 2:.3f}  {layer}")

    # Supply straps
    for net in SUPPLIES:
        if net not in pins:
            print(f"abstract_pins: FAIL, no supply pin {net}")
            sys.exit(1)
        straps = sorted(pins[net][1], key=lambda shape: shape[1])
        layers = {shape[0] for shape in straps}
        lefts = [shape[1] for shape in straps]
        steps = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
        widths = {round(shape[3] - shape[1], 3) for shape in straps}
        spans = {(shape[2], shape[4]) for shape in straps}
        step = f"{steps.pop():.2f}" if len(steps) == 1 else "uneven"
        print(f"abstract_pins: supply {net} {len(straps)} straps on {'/'.join(sorted(layers))}, width {' '.join(map(str, sorted(widths)))} um, "
              f"left edges {lefts[0]:.2f} + {step} k, y {' '.join(f'{a:.3f} to {b:.3f}' for a, b in sorted(spans))}")

    # Obstructions
    print("abstract_pins: obstructions " + ", ".join(f"{layer} {count}" for layer, count in obstructions.items()))


if __name__ == "__main__":
    main()
