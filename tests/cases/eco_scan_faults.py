# -----------------------------------------------------------------------------
# eco_scan_faults.py
# Writes failing scan cases from an ECO netlist
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_shift

NEW_NET = "eco_fault_scan_qn"


def fail(message):
    print(message)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------
# Pins are set in place, or added where the instance has no such pin, and
# instances are edited from the end so that earlier spans stay valid.
def edited(text, spans, edits, new_net=None):
    for name in sorted(edits, key=lambda instance: spans[instance][0], reverse=True):
        start, end = spans[name]
        body = text[start:end]
        for pin_name, net in edits[name].items():
            connection = f".{pin_name}({scan_shift.escaped(net)})"
            body, count = re.subn(rf"\.{pin_name}\s*\([^()]*\)", lambda _: connection, body)
            if count == 0:
                body = body.rstrip() + f",\n    {connection}"
        text = text[:start] + body + text[end:]

    if new_net:
        first_wire = re.search(r"^\s*wire\s", text, re.M)
        if not first_wire:
            fail("eco_scan_faults: the netlist declares no wire")
        text = text[:first_wire.start()] + f"\n wire {new_net};" + text[first_wire.start():]
    return text


def write_case(folder, name, text, description):
    path = os.path.join(folder, f"{name}.v")
    with open(path, "w") as handle:
        handle.write(f"// Written by tests/cases/eco_scan_faults.py: {description}\n")
        handle.write(text)
    print(f"eco_scan_faults: {name}.v, {description}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("folder")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    # Netlist, patch and chains
    text, cells, pins, spans, loads, drivers = scan_shift.read_netlist(options.netlist)
    used, touched = scan_shift.read_patch(options.patch)
    clones, _ = scan_shift.patch_clones(used, touched, cells)
    chains, faults, forks = scan_shift.trace_chains(cells, pins, loads, drivers, clones)
    if faults:
        fail(f"eco_scan_faults: the ECO netlist does not trace: {faults[0]}")
    if not forks:
        fail("eco_scan_faults: the patch forks no chain, so the cases beside a clone cannot be built")
    if NEW_NET in pins:
        fail(f"eco_scan_faults: the netlist has a net {NEW_NET} already")

    # The two flops after the patch's first clone
    clone = sorted(forks)[0]
    replaced = forks[clone]
    chain = next(chain["flops"] for chain in chains if clone in chain["flops"])
    position = chain.index(clone)
    if position + 2 >= len(chain):
        fail(f"eco_scan_faults: {clone} has fewer than two flops after it on its chain")
    after, next_after = chain[position + 1], chain[position + 2]

    # An unused spare flop, from the clone's cluster where one is free
    prefix = scan_shift.spare_prefix()
    free = [name for name, cell in cells.items()
            if scan_shift.SCAN_FLOP.match(cell) and name.startswith(prefix) and name not in used
            and len(set(pins[name].values())) == 1 and "QN" not in pins[name]]
    if not free:
        fail("eco_scan_faults: no unused spare flop in the netlist")
    stem = clone.rstrip("0123456789")
    spare = sorted(free, key=lambda name: (not name.startswith(stem), name))[0]

    # Unused spare flop put on the chain
    edits = {
        spare: {"CLK": pins[after]["CLK"], "SE": pins[after]["SE"],
                "SI": pins[next_after]["SI"], "QN": NEW_NET},
        next_after: {"SI": NEW_NET},
    }
    write_case(options.folder, "spare_on_chain", edited(text, spans, edits, NEW_NET),
               f"{spare} stitched between {after} and {next_after}")

    # Fork that the patch does not name
    edits = {next_after: {"SI": pins[after]["SI"]}}
    write_case(options.folder, "unnamed_fork", edited(text, spans, edits),
               f"{next_after} takes the scan input of {after}")

    # Replaced flop back on the chain
    edits = {next_after: {"SI": pins[replaced]["QN"]}}
    write_case(options.folder, "replaced_drives", edited(text, spans, edits),
               f"{next_after} takes its scan input from {replaced}, which {clone} replaced")


if __name__ == "__main__":
    main()
