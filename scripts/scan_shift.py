# -----------------------------------------------------------------------------
# scan_shift.py
# Scan chains traced in a netlist, then shifted in simulation
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

import gate_sim

ROOT          = gate_sim.ROOT
BENCH         = os.path.join(ROOT, "tests", "gate", "scan_shift_tb.sv")
SETTINGS      = os.path.join(ROOT, "flow", "settings.tcl")
CHAINS        = 16
CORE_CHAINS   = 15
BALANCE_LIMIT = 0.10
CLOCKS        = ("core_clk", "cfg_clk")
OUTPUT_PINS   = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP     = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
PLAIN_FLOP    = re.compile(r"^DFF")
BUFFER        = re.compile(r"^(BUF|HB)")
INVERTER      = re.compile(r"^INV")
KEYWORDS      = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(message)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(([^(){}]*)\)")

    cells = {}
    pins = {}
    spans = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = net_name(name)
        cells[name] = cell
        pins[name] = {pin_name: net_name(net) for pin_name, net in pin.findall(body)}
        spans[name] = match.span(3)

    # A continuous assignment joins two nets like a buffer
    assign = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
    for index, (target, source) in enumerate(assign.findall(text)):
        cells[f"assign {index}"] = "BUF_ASSIGN"
        pins[f"assign {index}"] = {"A": net_name(source), "Y": net_name(target)}

    loads = {}
    drivers = {}
    for name, connections in pins.items():
        for pin_name, net in connections.items():
            if pin_name in OUTPUT_PINS:
                drivers[net] = (name, pin_name)
            else:
                loads.setdefault(net, []).append((name, pin_name))
    return text, cells, pins, spans, loads, drivers


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------
# From a net, the next scan input or scan_out port, through buffers and
# inverters; each reached load carries the parity of the inverters passed.
def scan_loads(net, parity, cells, pins, loads, depth=0):
    found = []
    if net.startswith("scan_out["):
        found.append(("port", net, parity))
    if depth > 32:
        return found
    for name, pin_name in loads.get(net, ()):
        cell = cells[name]
        if pin_name == "SI" and SCAN_FLOP.match(cell):
            found.append(("flop", name, parity))
        elif pin_name == "A" and BUFFER.match(cell):
            found += scan_loads(pins[name].get("Y", ""), parity, cells, pins, loads, depth + 1)
        elif pin_name == "A" and INVERTER.match(cell):
            found += scan_loads(pins[name].get("Y", ""), parity ^ 1, cells, pins, loads, depth + 1)
    return found


def clock_of(name, cells, pins, drivers):
    net = pins[name].get("CLK", "")
    for _ in range(64):
        if net in CLOCKS:
            return net
        if net not in drivers:
            return "none"
        source = drivers[net][0]
        net = pins[source].get("CLK", pins[source].get("A", ""))
    return "none"


def trace_chains(cells, pins, loads, drivers, clones=None):
    chains = []
    faults = []
    forks = {}
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        inverters = 0
        while True:
            found = scan_loads(net, 0, cells, pins, loads)
            fork = named_fork(found, clones or {}, cells, pins)
            if fork:
                clone, replaced = fork
                forks[clone] = replaced
                found = [load for load in found if load[1] == clone]
            if len(found) != 1:
                faults.append(f"chain {index} breaks after {len(flops)} flops with {len(found)} scan loads")
                if len(found) > 1:
                    names = " ".join(item for _, item, _ in found[:4])
                    faults.append(f"chain {index} forks after {len(flops)} flops to {names}, "
                                  f"a fork that no patch names")
                break
            kind, item, parity = found[0]
            inverters += parity
            if kind == "port":
                if item != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {item}")
                break
            flops.append(item)
            if len(flops) > len(cells):
                faults.append(f"chain {index} loops")
                break
            net = pins[item].get("QN", "")
        domains = sorted({clock_of(flop, cells, pins, drivers) for flop in flops})
        chains.append({
            "flops": flops,
            "length": len(flops),
            "invert": (len(flops) + inverters) % 2,
            "inverters": inverters,
            "domain": "+".join(domains) if domains else "none",
        })
    return chains, faults, forks


# A fork is accepted only where the patch's clone and one other scan flop
# share the scan input net that the patch connects the clone to.
def named_fork(found, clones, cells, pins):
    if len(found) != 2 or any(kind != "flop" for kind, _, _ in found):
        return None
    names = [item for _, item, _ in found]
    named = [name for name in names if name in clones]
    if len(named) != 1:
        return None
    clone = named[0]
    replaced = names[1] if names[0] == clone else names[0]
    if replaced in clones or not SCAN_FLOP.match(cells[replaced]):
        return None
    if not pins[clone].get("SI") == pins[replaced].get("SI") == clones[clone]:
        return None
    return clone, replaced


# -----------------------------------------------------------------------------
# Planted fault
# -----------------------------------------------------------------------------
# The second flop of a chain takes its scan input from the first flop's scan
# input, so the simulated chain is one flop shorter than the trace.
def bypass_flop(text, chain, pins, spans, folder):
    first, second = chain["flops"][0], chain["flops"][1]
    start, end = spans[second]
    body = text[start:end]
    body, count = re.subn(r"\.SI\s*\([^()]*\)", lambda _: f".SI({escaped(pins[first]['SI'])})", body)
    if count != 1:
        fail(f"scan_shift: cannot plant the fault at {second}")
    copy = os.path.join(folder, "planted.v")
    with open(copy, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"scan_shift: planted fault, {first} bypassed in {copy}")
    return copy


# The second flop of a chain is cut out: the third takes its scan input and
# its own scan input is tied low, so the trace must find it off the chains.
def cut_flop(text, chain, pins, spans, folder):
    if len(chain["flops"]) < 3:
        fail("scan_shift: the chain to cut holds fewer than three flops")
    cut, after = chain["flops"][1], chain["flops"][2]
    edits = {after: escaped(pins[cut]["SI"]), cut: "1'b0"}
    for name in sorted(edits, key=lambda flop: spans[flop][0], reverse=True):
        start, end = spans[name]
        body, count = re.subn(r"\.SI\s*\([^()]*\)", lambda _: f".SI({edits[name]})", text[start:end])
        if count != 1:
            fail(f"scan_shift: cannot cut the chain at {name}")
        text = text[:start] + body + text[end:]
    copy = os.path.join(folder, "unstitched.v")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"scan_shift: planted fault, {cut} cut out of its chain in {copy}")
    return copy


def spare_prefix():
    try:
        with open(SETTINGS) as handle:
            match = re.search(r"^set\s+spare_prefix\s+(\S+)\s*$", handle.read(), re.M)
    except OSError as error:
        fail(f"scan_shift: cannot read {SETTINGS}: {error.strerror}")
    if not match:
        fail(f"scan_shift: {SETTINGS} sets no spare_prefix")
    return match.group(1)


def escaped(net):
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", net):
        return net
    return "\\" + net + " "


# -----------------------------------------------------------------------------
# ECO patch
# -----------------------------------------------------------------------------
# A patch writes names as the database spells them, with escaped brackets.
PATCH_WORDS = {"use": 2, "net": 2, "connect": 3, "disconnect": 2}


def patch_name(token):
    return re.sub(r"\\(.)", r"\1", token)


# Returns the used spares and the net of every pin that the patch touches
# after its last line, None for a pin left open.
def read_patch(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"scan_shift: cannot read the patch {path}: {error.strerror}")

    used = []
    touched = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if PATCH_WORDS.get(words[0]) != len(words):
            fail(f"scan_shift: {path} line {number} is no patch command: {line.strip()}")
        if words[0] == "use":
            used.append(patch_name(words[1]))
        if words[0] not in ("connect", "disconnect"):
            continue
        instance, _, pin_name = patch_name(words[1]).rpartition("/")
        if not instance:
            fail(f"scan_shift: {path} line {number} names no INSTANCE/PIN: {words[1]}")
        touched[(instance, pin_name)] = patch_name(words[2]) if words[0] == "connect" else None
    return used, touched


# Every used spare and touched pin must stand in the netlist as the patch
# leaves it, or the netlist is not the patch's ECO.
def patch_faults(used, touched, cells, pins):
    faults = []
    for name in used + sorted({instance for instance, _ in touched}):
        if name not in cells:
            fail(f"scan_shift: the patch names {name}, which the netlist lacks")
    for (instance, pin_name), net in sorted(touched.items()):
        held = pins[instance].get(pin_name)
        if held != net:
            faults.append(f"{instance}/{pin_name} is on {held or 'no net'}, the patch leaves it on {net or 'no net'}")
    return faults


# A used spare flop is a clone, forked at the scan input net that the patch
# connects it to.
def patch_clones(used, touched, cells):
    clones = {}
    faults = []
    for name in used:
        if not SCAN_FLOP.match(cells[name]):
            continue
        net = touched.get((name, "SI"))
        if net is None:
            faults.append(f"spare flop {name} of the patch gets no scan input, so it is on no chain")
            continue
        clones[name] = net
    return clones, faults


# -----------------------------------------------------------------------------
# Testbench plan
# -----------------------------------------------------------------------------
def write_plan(chains, path):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    longest = max(chain["length"] for chain in chains)
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the traced netlist\n")
        handle.write("package scan_chain_plan;\n")
        handle.write(f"  localparam int CHAINS  = {len(chains)};\n")
        handle.write(f"  localparam int LONGEST = {longest};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--bypass", type=int, metavar="CHAIN",
                        help="plant a fault: the second flop of CHAIN skips the first")
    parser.add_argument("--unstitch", type=int, metavar="CHAIN",
                        help="plant a fault: the second flop of CHAIN is cut out of the chain")
    parser.add_argument("--patch", metavar="ECO",
                        help="ECO patch whose spare flops clone chain flops")
    parser.add_argument("--trace-only", action="store_true",
                        help="judge the trace and simulate no shift, which fails the run")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)
    prefix = spare_prefix()

    netlist = options.netlist
    text, cells, pins, spans, loads, drivers = read_netlist(netlist)
    if options.unstitch is not None:
        chains, _, _ = trace_chains(cells, pins, loads, drivers)
        netlist = cut_flop(text, chains[options.unstitch], pins, spans, options.folder)
        text, cells, pins, spans, loads, drivers = read_netlist(netlist)

    # ECO patch
    clones = {}
    touched = {}
    patch_lines = []
    if options.patch:
        used, touched = read_patch(options.patch)
        clones, clone_faults = patch_clones(used, touched, cells)
        patch_lines = patch_faults(used, touched, cells, pins) + clone_faults

    # Unused spare flops stay off the chains with their inputs tied low
    spares = {name for name, cell in cells.items() if SCAN_FLOP.match(cell) and name.startswith(prefix)}
    scan_flops = sum(1 for cell in cells.values() if SCAN_FLOP.match(cell)) - len(spares)
    plain_flops = sum(1 for cell in cells.values() if PLAIN_FLOP.match(cell))
    chains, faults, forks = trace_chains(cells, pins, loads, drivers, clones)

    # Lengths, domains and balance
    for index, chain in enumerate(chains):
        print(f"scan_shift: chain {index:2d}  {chain['length']:5d} flops  {chain['domain']:8s}  "
              f"inverts {chain['invert']} ({chain['inverters']} inverters)")
    traced = not faults and min(chain["length"] for chain in chains) >= 2

    stitched = {flop for chain in chains for flop in chain["flops"]}
    replaced = set(forks.values())
    accounted = spares | stitched | replaced
    unstitched = sorted(name for name, cell in cells.items()
                        if SCAN_FLOP.match(cell) and name not in accounted)
    print(f"scan_shift: {len(spares - stitched)} spare flops off the chains, {len(spares & stitched)} on them")
    unnamed = sorted((spares & stitched) - set(forks))
    if unnamed:
        named = " that the patch does not name" if options.patch else ""
        faults.append(f"spare flops on the chains{named}: {' '.join(unnamed[:4])}")
    if unstitched:
        faults.append(f"{len(unstitched)} scan flops neither stitched nor spare: {' '.join(unstitched[:4])}")

    # Clones and the flops they replace
    faults += patch_lines
    for clone, net in sorted(clones.items()):
        if clone not in forks:
            faults.append(f"clone {clone} shares {net} with no chain flop, a fork the patch names but the chains lack")
            continue
        print(f"scan_shift: clone {clone} forks at {net}, and replaces {forks[clone]} on the chain")
        if forks[clone] in spares:
            faults.append(f"clone {clone} forks with the spare flop {forks[clone]}")
        after = scan_loads(pins[clone].get("QN", ""), 0, cells, pins, loads)
        for kind, item, _ in after:
            moved = touched.get((item, "SI")) if kind == "flop" else touched.get((clone, "QN"))
            if moved is None:
                faults.append(f"clone {clone} reaches the scan {kind} {item}, which the patch does not connect")
        driven = scan_loads(pins[forks[clone]].get("QN", ""), 0, cells, pins, loads)
        if driven:
            names = " ".join(item for _, item, _ in driven[:4])
            faults.append(f"replaced flop {forks[clone]} still drives the scan input of {names}")

    on_chains = sum(chain["length"] for chain in chains)
    expected = scan_flops - len(replaced) + len(forks)
    if on_chains != expected or plain_flops:
        faults.append(f"{on_chains} of {expected} scan flops on the chains, {plain_flops} plain flops")
    for index, chain in enumerate(chains):
        if chain["domain"] not in CLOCKS:
            faults.append(f"chain {index} is clocked by {chain['domain']}")

    core = [chain["length"] for chain in chains if chain["domain"] == "core_clk"]
    cfg = [chain["length"] for chain in chains if chain["domain"] == "cfg_clk"]
    if len(core) != CORE_CHAINS or len(cfg) != CHAINS - CORE_CHAINS:
        faults.append(f"{len(core)} core_clk chains and {len(cfg)} cfg_clk chains")
    if core and min(core) > 0:
        spread = max(core) / min(core) - 1
        print(f"scan_shift: core_clk chains {min(core)} to {max(core)} flops, spread {100 * spread:.1f}%")
        if spread > BALANCE_LIMIT:
            faults.append(f"core_clk chains spread {100 * spread:.1f}%, over {100 * BALANCE_LIMIT:.0f}%")
    for fault in faults:
        print(f"scan_shift: FAIL {fault}")
    if not traced:
        fail("scan_shift: the chains do not trace from scan_in to scan_out, so no shift was simulated")

    # The cut leaves every chain whole, so only the trace can see it
    if options.unstitch is not None:
        fail("scan_shift: the cut is judged on the trace alone, so no shift was simulated")

    if options.trace_only:
        fail("scan_shift: the run is judged on the trace alone, so no shift was simulated")

    # Shift simulation
    if options.bypass is not None:
        netlist = bypass_flop(text, chains[options.bypass], pins, spans, options.folder)
    plan = os.path.join(options.folder, "scan_chain_plan.sv")
    write_plan(chains, plan)
    passed = gate_sim.simulate("scan_shift_tb", [plan, BENCH], netlist, options.folder)
    sys.exit(0 if passed and not faults else 1)

if __name__ == "__main__":
    main()
