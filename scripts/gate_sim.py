# -----------------------------------------------------------------------------
# gate_sim.py
# Gate-level testbench run on the kit's cell models
# -----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODEL  = os.path.join(ROOT, "tb", "models", "fakeram_256x128.sv")
TIME_LIMIT  = 1800
OUTPUT_DELAY = "0.01"


def fail(message):
    print(message)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit ships RVT models only. LVT and SLVT cells have the same function,
# so each file is copied under the other two suffixes.
def cell_models(folder):
    platform = os.environ.get("PLATFORM_DIR", "")
    kit = os.path.join(platform, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not platform or len(sources) != 5:
        fail(f"gate_sim: expected five RVT cell model files in '{kit}', found {len(sources)}")

    os.makedirs(folder, exist_ok=True)
    files = []
    delayed = 0
    for source in sources:
        with open(source) as handle:
            text = handle.read()

        # Register and latch outputs get 10 ps, so that in a zero-delay run no
        # flop behind a deeper clock tree can take a value launched at its edge.
        text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                              rf"buf #({OUTPUT_DELAY}) (\1, \2);", text)
        delayed += count

        stem = os.path.basename(source)[:-2]
        for flavor in ("R", "L", "SL"):
            copy = text if flavor == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            path = os.path.join(folder, f"{stem}_{flavor}.v")
            with open(path, "w") as handle:
                handle.write(copy)
            files.append(path)

    if delayed == 0:
        fail("gate_sim: no register output found in the cell models")
    # Fill, decap and tap cells come in every flavour in a final netlist
    with open(os.path.join(kit, "empty.v")) as handle:
        empty = handle.read()
    for flavor in ("R", "L", "SL"):
        copy = empty if flavor == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", empty)
        path = os.path.join(folder, f"empty_{flavor}.v")
        with open(path, "w") as handle:
            handle.write(copy)
        files.append(path)
    return files


# -----------------------------------------------------------------------------
# Planted fault
# -----------------------------------------------------------------------------
# Two nets of the netlist trade places in a copy, for the check's failing case.
def swap_nets(netlist, folder, first, second):
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(?<![\w\\$])(" + re.escape(first) + "|" + re.escape(second) + r")(?![\w\[$])")
    text, count = pattern.subn(lambda match: second if match.group(1) == first else first, text)
    if count < 2:
        fail(f"gate_sim: cannot swap {first} and {second}, {count} connections found")
    copy = os.path.join(folder, "planted.v")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"gate_sim: planted fault, {first} and {second} swapped in {copy}")
    return copy


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# The testbench must end with the line 'RESULT pass'; anything else fails.
def simulate(top, sources, netlist, folder, plusargs=()):
    simulator = os.environ.get("GATE_SIM", "")
    if not simulator:
        fail("gate_sim: GATE_SIM, the gate-level simulation command, is not set")
    if not os.path.isfile(netlist):
        fail(f"gate_sim: no netlist {netlist}")

    os.makedirs(folder, exist_ok=True)
    files = cell_models(os.path.join(folder, "models")) + [SRAM_MODEL] + [netlist] + list(sources)
    listing = os.path.join(folder, f"{top}.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    log = os.path.join(folder, f"{top}.log")
    command = [simulator, top, listing] + list(plusargs)
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        fail(f"gate_sim: {top} ran past {TIME_LIMIT} s, see {log}")

    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r"^\w+: ", line) and not line.startswith("gate_sim"):
            print(line)
    passed = code == 0 and "RESULT pass" in lines
    if not passed:
        if "RESULT fail" not in lines:
            print("\n".join(lines[-15:]))
        print(f"gate_sim: {top} failed (exit {code}), see {log}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("bench")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--swap", nargs=2, metavar="NET", help="plant a fault: trade two nets")
    options, plusargs = parser.parse_known_args()

    netlist = options.netlist
    if options.swap:
        os.makedirs(options.folder, exist_ok=True)
        netlist = swap_nets(netlist, options.folder, *options.swap)

    passed = simulate(options.top, [options.bench], netlist, options.folder, plusargs)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
