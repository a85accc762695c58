#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py
# Power and cell count tables by unit and class
# -----------------------------------------------------------------------------
import argparse
import json
import re
import sys
import tomllib

# -----------------------------------------------------------------------------
# Cell library terms
# -----------------------------------------------------------------------------
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS  = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E",
               "CI", "CLK", "ENA", "SE", "SI", "S", "clk", "ce_in", "we_in", "addr_in", "wd_in"}

FLOP_PREFIXES     = ("DFF", "SDF")
PHYSICAL_PREFIXES = {"FILLER": "fill", "TAPCELL": "tap", "DECAP": "decap"}
POWER_COLUMNS     = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Instances that layout adds carry these names (timing repair, clock tree,
# scan stitching and the clock latency buffers of the cts stage).
LAYOUT_NAMES = {
    "clock":      re.compile(r"^(clkbuf_.*|cfg_clk_delay_\d+|u_\w+_u_sram_clock)$"),
    "hold":       re.compile(r"^hold\d+$"),
    "port":       re.compile(r"^(input|output)\d+$"),
    "scan":       re.compile(r"^scan_en_(root|branch_\d+|leaf_\d+)$"),
    "repair":     re.compile(r"^(rebuffer|load_slew|split|wire|max_length|place|buffer)\d+$"),
    "spare":      re.compile(r"^spare_\w+$"),
}

UNIT_ORDER = ["u_front_end", "u_solve_engine", "u_weight_buffer",
              "u_track_sram[0]", "u_track_sram[1]", "u_track_sram[2]",
              "u_weight_sram[0]", "u_weight_sram[1]", "u_weight_sram[2]",
              "u_weight_sram[3]", "u_weight_sram[4]",
              "u_cfg_regs", "u_pass_through", "u_core_reset", "u_cfg_reset"]
LAYOUT_UNIT  = "layout-added cells"
SHARED_UNIT  = "logic feeding several units"
PORT_UNIT    = "logic feeding output ports only"
DANGLE_UNIT  = "logic reaching no register or port"


class BreakdownError(Exception):
    pass


def read_text(path):
    try:
        with open(path, "r") as handle:
            return handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+)|(\d+)|([(){}\[\],.;:]))")


class Netlist:
    def __init__(self):
        self.cells   = {}
        self.pins    = {}
        self.driver  = {}
        self.loads   = {}
        self.widths  = {}
        self.outputs = set()


def tokenize(path, text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip() == "":
                break
            near = text[position:position + 40].split("\n")[0]
            line = text.count("\n", 0, position) + 1
            raise BreakdownError(f"{path}:{line}: unparsed text '{near.strip()}'")
        kind = match.lastindex
        tokens.append((kind, match.group(kind), position))
        position = match.end()
    return tokens


def read_netlist(path):
    text = read_text(path)
    tokens = tokenize(path, text)
    netlist = Netlist()
    index = 0

    def where(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            position = tokens[index][2] if index < len(tokens) else len(text)
            raise BreakdownError(f"{where(position)}: expected '{value}'")
        index += 1

    def bits(expression_end):
        nonlocal index
        result = []
        while index < expression_end:
            kind, value, position = tokens[index]
            if value in ("{", "}", ","):
                index += 1
                continue
            if kind in (1, 2):
                name = plain(value)
                index += 1
                if index < expression_end and tokens[index][1] == "[":
                    bit = tokens[index + 1][1]
                    if tokens[index + 2][1] != "]":
                        raise BreakdownError(f"{where(position)}: part selects are not read")
                    result.append(f"{name}[{bit}]")
                    index += 3
                elif name in netlist.widths and netlist.widths[name] is not None:
                    high, low = netlist.widths[name]
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    result.append(name)
                continue
            if kind == 3:
                result.append("constant")
                index += 1
                continue
            raise BreakdownError(f"{where(position)}: unparsed connection '{value}'")
        return result

    # Module header
    expect("module")
    index += 1
    while tokens[index][1] != ";":
        index += 1
    index += 1

    # Declarations and instances
    while index < len(tokens):
        kind, value, position = tokens[index]
        if value == "endmodule":
            index += 1
            if index != len(tokens):
                raise BreakdownError(f"{where(tokens[index][2])}: text after endmodule")
            return netlist

        if value in ("input", "output", "inout", "wire"):
            index += 1
            width = None
            if tokens[index][1] == "[":
                width = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                if tokens[index + 2][1] != ":" or tokens[index + 4][1] != "]":
                    raise BreakdownError(f"{where(position)}: unparsed range")
                index += 5
            while tokens[index][1] != ";":
                if tokens[index][0] in (1, 2):
                    name = plain(tokens[index][1])
                    netlist.widths[name] = width
                    if value == "output":
                        netlist.outputs.update(bits_of(name, width))
                elif tokens[index][1] != ",":
                    raise BreakdownError(f"{where(tokens[index][2])}: unparsed declaration")
                index += 1
            index += 1
            continue

        if kind in (1, 2) and index + 2 < len(tokens) and tokens[index + 1][0] in (1, 2) and tokens[index + 2][1] == "(":
            cell = value
            instance = plain(tokens[index + 1][1])
            if instance in netlist.cells:
                raise BreakdownError(f"{where(position)}: instance {instance} appears twice")
            netlist.cells[instance] = cell
            netlist.pins[instance] = {}
            index += 3
            while tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                if tokens[index][1] != ".":
                    raise BreakdownError(f"{where(tokens[index][2])}: only named connections are read")
                pin = tokens[index + 1][1]
                index += 2
                expect("(")
                depth = 1
                end = index
                while depth:
                    if tokens[end][1] == "(":
                        depth += 1
                    elif tokens[end][1] == ")":
                        depth -= 1
                    end += 1
                nets = bits(end - 1)
                index = end
                if pin in OUTPUT_PINS:
                    for net in nets:
                        if net in netlist.driver:
                            raise BreakdownError(f"{where(position)}: net {net} has two drivers")
                        netlist.driver[net] = (instance, pin)
                elif pin in INPUT_PINS:
                    for net in nets:
                        netlist.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise BreakdownError(f"{where(position)}: pin {cell}/{pin} has no known direction")
                netlist.pins[instance][pin] = nets
            index += 1
            expect(";")
            continue

        raise BreakdownError(f"{where(position)}: unparsed statement at '{value}'")

    raise BreakdownError(f"{path}: no endmodule")


def bits_of(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def read_def(path):
    sources = {}
    masters = {}
    clock_drivers = set()
    section = None
    statement = []
    try:
        handle = open(path, "r")
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[0] != "-":
                raise BreakdownError(f"{path}: unparsed statement '{' '.join(words[:4])}'")
            if section == "components":
                name = plain(words[1])
                masters[name] = words[2]
                sources[name] = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
            else:
                if "USE" not in words or words[words.index("USE") + 1] != "CLOCK":
                    continue
                position = 2
                while position < len(words) and words[position] == "(":
                    instance, pin = words[position + 1], words[position + 2]
                    if instance != "PIN" and pin in OUTPUT_PINS:
                        clock_drivers.add(plain(instance))
                    position += 4
    if not masters:
        raise BreakdownError(f"{path}: no COMPONENTS section")
    return masters, sources, clock_drivers


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------
def physical_kind(cell):
    for prefix, kind in PHYSICAL_PREFIXES.items():
        if cell.startswith(prefix):
            return kind
    return None


def layout_kind(instance):
    for kind, pattern in LAYOUT_NAMES.items():
        if pattern.match(instance):
            return kind
    return None


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def through_buffers(netlist, net):
    seen = 0
    while net in netlist.driver:
        instance, pin = netlist.driver[net]
        if not is_buffer(netlist.cells[instance]) or seen > 64:
            return net
        net = netlist.pins[instance]["A"][0]
        seen += 1
    return net


def flop_output_inverters(netlist):
    result = set()
    for instance, cell in netlist.cells.items():
        if not is_inverter(cell):
            continue
        source = netlist.driver.get(netlist.pins[instance]["A"][0])
        if source and source[1] == "QN" and netlist.cells[source[0]].startswith(FLOP_PREFIXES):
            result.add(instance)
    return result


def load_enable_flops(netlist, inverters):
    # A flop counts as having a load enable in logic when its D input, traced
    # back through buffers, comes from an AO, OA or MUX gate and that gate or
    # one of the gates feeding it reads the flop's own QN or an inverter of
    # that QN. Two levels find the AND-OR hold term that synthesis builds in
    # front of a flop without a clock gate, and stop before datapath cones.
    inverted = {}
    for inverter in inverters:
        flop = netlist.driver[netlist.pins[inverter]["A"][0]][0]
        inverted.setdefault(flop, set()).add(netlist.pins[inverter]["Y"][0])

    result = set()
    for flop, cell in netlist.cells.items():
        if not cell.startswith(FLOP_PREFIXES):
            continue
        own = set(netlist.pins[flop].get("QN", []))
        if not own:
            continue
        own |= inverted.get(flop, set())
        data = through_buffers(netlist, netlist.pins[flop]["D"][0])
        gate = netlist.driver.get(data)
        if gate is None or not netlist.cells[gate[0]].startswith(("AO", "OA", "MUX")):
            continue
        level_one = [through_buffers(netlist, net) for pin, nets in netlist.pins[gate[0]].items()
                     if pin in INPUT_PINS for net in nets]
        level_two = []
        for net in level_one:
            feeder = netlist.driver.get(net)
            if feeder and not netlist.cells[feeder[0]].startswith(FLOP_PREFIXES):
                level_two += [through_buffers(netlist, inner) for pin, nets in netlist.pins[feeder[0]].items()
                              if pin in INPUT_PINS for inner in nets]
        if own & (set(level_one) | set(level_two)):
            result.add(flop)
    return result


def classify(netlist, clock_drivers):
    inverters = flop_output_inverters(netlist)
    classes = {}
    for instance, cell in netlist.cells.items():
        kind = layout_kind(instance)
        if cell.startswith("fakeram"):
            label = "macros"
        elif kind == "spare":
            label = "spare cells"
        elif physical_kind(cell):
            label = physical_kind(cell)
        elif cell.startswith(FLOP_PREFIXES):
            label = "flip-flops"
        elif cell.startswith("ICG"):
            label = "clock gates"
        elif (instance in clock_drivers) if clock_drivers is not None else kind == "clock":
            label = "clock tree buffers and inverters"
        elif instance in inverters:
            label = "flop-output inverters"
        elif kind == "hold":
            label = "hold buffers"
        elif kind == "port":
            label = "port buffers"
        elif kind == "scan":
            label = "scan enable buffers"
        elif kind == "repair":
            label = "repair buffers and inverters"
        elif cell.startswith("TIE"):
            label = "tie cells"
        elif is_inverter(cell):
            label = "other inverters"
        elif is_buffer(cell):
            label = "other buffers"
        else:
            label = "other logic"
        classes[instance] = label
    return classes, inverters


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
def home_unit(instance, cell, sources):
    if sources.get(instance, "NETLIST") in ("TIMING", "DIST") or layout_kind(instance):
        return LAYOUT_UNIT
    if physical_kind(cell) or cell.startswith("TIE") and "." not in instance:
        return LAYOUT_UNIT
    if "." in instance:
        return instance.split(".")[0]
    return None


def assign_units(netlist, sources):
    # Synthesis names its gates _NNNNNN_ without hierarchy, so each such gate
    # goes to the unit of the registers, macros and clock gates that its
    # output reaches through other unnamed gates and layout buffers.
    units = {}
    for instance, cell in netlist.cells.items():
        units[instance] = home_unit(instance, cell, sources)

    def transparent(instance):
        unit = units[instance]
        cell = netlist.cells[instance]
        return unit is None or (unit == LAYOUT_UNIT and (is_buffer(cell) or is_inverter(cell)))

    def successors(instance):
        for pin, nets in netlist.pins[instance].items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    yield net, netlist.loads.get(net, [])

    # Post-order walk, so each gate's set is built once from its loads' sets
    reach = {}
    for start in netlist.cells:
        if units[start] is not None or start in reach:
            continue
        stack = [(start, False)]
        while stack:
            current, done = stack.pop()
            if done:
                found = set()
                for net, loads in successors(current):
                    if net in netlist.outputs:
                        found.add(PORT_UNIT)
                    for load, load_pin in loads:
                        if not transparent(load):
                            if units[load] != LAYOUT_UNIT:
                                found.add(units[load])
                        else:
                            found |= reach.get(load, set())
                reach[current] = found
                continue
            if current in reach:
                continue
            reach[current] = set()
            stack.append((current, True))
            for net, loads in successors(current):
                for load, load_pin in loads:
                    if transparent(load) and load not in reach:
                        stack.append((load, False))

    attributed = {}
    for instance in netlist.cells:
        if units[instance] is not None:
            attributed[instance] = units[instance]
            continue
        found = reach[instance]
        named = found - {PORT_UNIT}
        if len(named) == 1:
            attributed[instance] = next(iter(named))
        elif len(named) > 1:
            attributed[instance] = SHARED_UNIT
        elif found:
            attributed[instance] = PORT_UNIT
        else:
            attributed[instance] = DANGLE_UNIT
    return attributed


# -----------------------------------------------------------------------------
# Power table
# -----------------------------------------------------------------------------
def read_power(path):
    text = read_text(path)
    lines = text.split("\n")
    header = lines[0].split("\t")
    missing = [column for column in POWER_COLUMNS if column not in header]
    if missing:
        raise BreakdownError(f"{path}: missing column(s) {', '.join(missing)}")
    position = {column: header.index(column) for column in POWER_COLUMNS}
    if lines[-1] == "":
        lines.pop()
    else:
        raise BreakdownError(f"{path}:{len(lines)}: last line has no newline, the table may be cut short")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        try:
            values = [float(fields[position[column]]) * 1e3 for column in POWER_COLUMNS[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed power value in '{line[:80]}'")
        name = fields[position["instance"]]
        if name in rows:
            raise BreakdownError(f"{path}:{number}: instance {name} appears twice")
        rows[name] = (fields[position["cell"]], values)
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def read_macro_power(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    try:
        return dict(limits["power"]["macro_mw"])
    except (KeyError, TypeError):
        raise BreakdownError(f"{path}: no [power] macro_mw table")


def read_report(path):
    try:
        report = json.loads(read_text(path))
        return report["checks"]["power"]["figures"]["power_mw"]["value"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise BreakdownError(f"{path}: no checks.power.figures.power_mw")


# -----------------------------------------------------------------------------
# Access counts
# -----------------------------------------------------------------------------
def read_accesses(path):
    figures = {}
    srams = []
    for number, line in enumerate(read_text(path).split("\n"), start=1):
        if not line.startswith("ACCESS "):
            continue
        words = line.split()
        try:
            if len(words) == 3:
                figures[words[1]] = int(words[2])
            elif len(words) == 4:
                srams.append((words[1], int(words[2]), int(words[3])))
            else:
                raise ValueError
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed access line '{line}'")
    for key in ("cycles", "records"):
        if key not in figures or figures[key] <= 0:
            raise BreakdownError(f"{path}: no ACCESS {key} line")
    if not srams:
        raise BreakdownError(f"{path}: no SRAM access lines")
    return figures, srams


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def table(sentence, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [row[0].ljust(widths[0])] + [row[column].rjust(widths[column]) for column in range(1, len(row))]
        return "  ".join(parts).rstrip()

    print(sentence)
    print()
    print(rule)
    print(line(cells[0]))
    print(rule)
    for row in cells[1:-1]:
        print(line(row))
    print(rule)
    print(line(cells[-1]))
    print(rule)
    print()


def milliwatts(value):
    return f"{value:.3f}"


def power_rows(groups, total):
    rows = []
    for label, (count, internal, switching, leakage, fixed) in groups:
        whole = internal + switching + leakage + fixed
        rows.append([label, f"{count:,}", milliwatts(internal), milliwatts(switching),
                     milliwatts(leakage), milliwatts(fixed), milliwatts(whole), f"{100 * whole / total:.1f}"])
    return rows


POWER_HEADER = ["Cells", "Internal", "Switching", "Leakage", "Fixed", "Total", "Share %"]

CLASS_ORDER = ["flip-flops", "flop-output inverters", "clock gates", "clock tree buffers and inverters",
               "hold buffers", "port buffers", "scan enable buffers", "repair buffers and inverters",
               "other buffers", "other inverters", "other logic", "tie cells", "spare cells", "macros",
               "tap", "fill", "decap"]


def add(groups, key, values, fixed=0.0):
    entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += values[0]
    entry[2] += values[1]
    entry[3] += values[2]
    entry[4] += fixed


def power_tables(args, netlist, classes, units, power):
    macro_mw = read_macro_power(args.limits)

    # Every row matched to the netlist
    for instance, (cell, values) in power.items():
        if instance not in netlist.cells and not physical_kind(cell):
            raise BreakdownError(f"{args.power}: {instance} ({cell}) is not in {args.netlist}")
    absent = [instance for instance in netlist.cells if instance not in power]
    if absent:
        raise BreakdownError(f"{args.power}: {len(absent)} netlist instances have no row, such as {absent[0]}")

    by_unit = {}
    by_class = {}
    for instance, (cell, values) in power.items():
        fixed = macro_mw.get(cell, 0.0)
        if cell.startswith("fakeram") and cell not in macro_mw:
            raise BreakdownError(f"{args.limits}: no macro_mw for {cell}")
        label = classes.get(instance) or physical_kind(cell)
        unit = units.get(instance, LAYOUT_UNIT)
        add(by_unit, unit, values, fixed)
        if label == "macros":
            add(by_class, "SRAM Liberty power", values)
            add(by_class, "SRAM fixed access power", [0.0, 0.0, 0.0], fixed)
        else:
            add(by_class, label, values)

    total = sum(sum(entry[1:]) for entry in by_unit.values())
    liberty = total - by_class["SRAM fixed access power"][4]
    print(f"Sum of the power table {milliwatts(liberty)} mW, with {milliwatts(total - liberty)} mW "
          f"of fixed SRAM access power added {milliwatts(total)} mW.")
    print()
    if args.report:
        reported = read_report(args.report)
        print(f"The sign-off report gives {milliwatts(reported)} mW, a difference of "
              f"{milliwatts(total - reported)} mW.")
        print()
        if abs(total - reported) > 0.001:
            raise BreakdownError(f"total {total:.4f} mW differs from the report's {reported:.4f} mW")

    order = [unit for unit in UNIT_ORDER if unit in by_unit]
    order += sorted(unit for unit in by_unit if unit not in UNIT_ORDER)
    groups = [(unit, by_unit[unit]) for unit in order]
    rows = power_rows(groups, total)
    rows.append(["Total", f"{sum(entry[0] for entry in by_unit.values()):,}", "", "", "", "",
                 milliwatts(total), "100.0"])
    table(f"The power of {args.title} is given below by unit, in mW.", ["Unit"] + POWER_HEADER, rows)

    order = ["SRAM fixed access power", "SRAM Liberty power"] + [label for label in CLASS_ORDER if label in by_class]
    groups = [(label, by_class[label]) for label in order if label in by_class]
    rows = power_rows(groups, total)
    rows.append(["Total", f"{sum(entry[0] for key, entry in by_class.items() if key != 'SRAM fixed access power'):,}",
                 "", "", "", "", milliwatts(total), "100.0"])
    table(f"The power of {args.title} is given below by class, in mW.", ["Class"] + POWER_HEADER, rows)


def count_table(args, netlist, classes, masters):
    counts = {}
    for label in classes.values():
        counts[label] = counts.get(label, 0) + 1
    load_enables = load_enable_flops(netlist, {instance for instance, label in classes.items()
                                               if label == "flop-output inverters"})

    # Physical-only cells are in the DEF alone
    if masters is not None:
        missing = [instance for instance in netlist.cells if instance not in masters]
        if missing:
            raise BreakdownError(f"{args.def_file}: {len(missing)} netlist instances are not placed, such as {missing[0]}")
        for instance, master in masters.items():
            if instance in netlist.cells:
                continue
            kind = physical_kind(master)
            if kind is None:
                raise BreakdownError(f"{args.def_file}: {instance} ({master}) is not in the netlist")
            counts[kind] = counts.get(kind, 0) + 1

    # Clock tree cells by DEF net use and by name
    if masters is not None:
        named = sum(1 for instance in netlist.cells if layout_kind(instance) == "clock")
        print(f"Clock tree cells on USE CLOCK nets of the DEF {counts.get('clock tree buffers and inverters', 0):,}, "
              f"by name {named:,}.")
        print()

    rows = []
    for label in CLASS_ORDER:
        if label in counts:
            rows.append([label, f"{counts[label]:,}"])
            if label == "flip-flops":
                rows.append(["of them with a load enable in logic", f"({len(load_enables):,})"])
    physical = sum(counts.get(kind, 0) for kind in PHYSICAL_PREFIXES.values())
    placed = sum(counts.values()) - physical - counts.get("macros", 0)
    rows.append(["standard cells, no macros or physical-only cells", f"{placed:,}"])
    if "spare cells" in counts:
        rows.append(["of them without spare cells", f"({placed - counts['spare cells']:,})"])
    rows.append(["All instances", f"{sum(counts.values()):,}"])
    table(f"The cells of {args.title} are counted by class below.", ["Class", "Cells"], rows)


def access_table(args):
    figures, srams = read_accesses(args.accesses)
    cycles = figures["cycles"]
    records = figures["records"]
    rows = []
    for name, reads, writes in srams:
        rows.append([name, f"{reads:,}", f"{writes:,}", f"{reads + writes:,}",
                     f"{(reads + writes) / records:.2f}", f"{100 * (reads + writes) / cycles:.2f}"])
    reads = sum(sram[1] for sram in srams)
    writes = sum(sram[2] for sram in srams)
    rows.append(["Total", f"{reads:,}", f"{writes:,}", f"{reads + writes:,}",
                 f"{(reads + writes) / records:.2f}", ""])
    table(f"The SRAM accesses of {args.title} over {cycles:,} core_clk cycles and {records:,} records are given below.",
          ["SRAM", "Reads", "Writes", "Accesses", "Per RB", "Cycles %"], rows)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power and cell count tables of Lielupe-CE")
    parser.add_argument("--netlist", help="flat gate-level netlist")
    parser.add_argument("--def", dest="def_file", help="placed DEF of the same netlist")
    parser.add_argument("--power", help="per-instance power table of the sign-off power check")
    parser.add_argument("--limits", default="signoff/lielupe_ce.limits.toml", help="limits with [power] macro_mw")
    parser.add_argument("--report", help="sign-off report.json to hold the total to")
    parser.add_argument("--accesses", help="log of tests/power with ACCESS lines")
    parser.add_argument("--title", default="this run", help="run named in the sentence before each table")
    args = parser.parse_args()

    try:
        if args.power and not args.netlist:
            raise BreakdownError("--power needs --netlist")
        if not (args.netlist or args.accesses):
            raise BreakdownError("give --netlist, --accesses or both")
        if args.netlist:
            netlist = read_netlist(args.netlist)
            masters, sources, clock_drivers = (None, {}, None)
            if args.def_file:
                masters, sources, clock_drivers = read_def(args.def_file)
            classes, inverters = classify(netlist, clock_drivers)
            if args.power:
                power = read_power(args.power)
                units = assign_units(netlist, sources)
                power_tables(args, netlist, classes, units, power)
            count_table(args, netlist, classes, masters)
        if args.accesses:
            access_table(args)
    except BreakdownError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
