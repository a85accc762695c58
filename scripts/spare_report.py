# -----------------------------------------------------------------------------
# spare_report.py
# Spare cells and register coverage of a placed DEF
# -----------------------------------------------------------------------------
import argparse
import math
import os
import re
import sys
from collections import Counter

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")

# -----------------------------------------------------------------------------
# Release 1.2 spare targets
# -----------------------------------------------------------------------------
COVERAGE_UM    = 20.0
AREA_SHARE_MIN = 0.5
AREA_SHARE_MAX = 2.0
CELLS_MAX      = 81900

LEF_NAMES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
]

# Sign-off leaves fill, decap and tap cells out of its cell count and area
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}
FLOP             = re.compile(r"^(ASYNC_)?DFF|^SDF[HL]x")
RVT              = re.compile(r"_ASAP7_75t_R$")
KIND_SUFFIX      = re.compile(r"x[0-9p]+f?_ASAP7_75t_[RLS]+$")
PLACED           = {"PLACED", "FIXED", "COVER"}
SWAPPED          = {"E", "W", "FE", "FW"}

# Planted faults of the failing run
PLANT_REMOVED = "b3_2"
PLANT_CLUSTER = "c1_1"
PLANT_NET     = "scan_en"
PLANT_EXTRA   = 1200


class ReportError(Exception):
    pass


def listed(names, count=4):
    return f" ({' '.join(names[:count])})" if names else ""


def kind_of(master):
    return KIND_SUFFIX.sub("", master).lower()


# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
def read_settings(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    # A derivative's outline settings come after the release's and win.
    outline = os.environ.get("OUTLINE_SETTINGS", "")
    override = ""
    if outline:
        try:
            with open(outline) as handle:
                override = handle.read()
        except OSError as error:
            raise ReportError(f"cannot read {outline}: {error.strerror}")

    settings = {}
    for key in ("spare_prefix", "spare_tie", "spare_band_columns", "spare_band_rows", "spare_channel_rows"):
        match = re.search(rf"^set\s+{key}\s+(\S+)\s*$", override, re.M) \
            or re.search(rf"^set\s+{key}\s+(\S+)\s*$", text, re.M)
        if not match:
            raise ReportError(f"{path} sets no {key}")
        settings[key] = match.group(1)
    for key in ("spare_band_columns", "spare_band_rows", "spare_channel_rows"):
        settings[key] = int(settings[key])

    match = re.search(r"^set\s+spare_cluster\s+\{([^}]*)\}", override, re.M) \
        or re.search(r"^set\s+spare_cluster\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise ReportError(f"{path} sets no spare_cluster")
    settings["spare_cluster"] = parse_cluster(match.group(1))
    return settings


def parse_cluster(text):
    words = text.split()
    if not words or len(words) % 2:
        raise ReportError(f"spare cluster '{text.strip()}' is not pairs of cell and count")
    cluster = {}
    for master, count in zip(words[0::2], words[1::2]):
        if not count.isdigit():
            raise ReportError(f"spare cluster count '{count}' of {master} is not a number")
        cluster[master] = int(count)
    return cluster


# -----------------------------------------------------------------------------
# LEF views
# -----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}")
        with handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise ReportError(f"LEF macro {name} has no SIZE")
    return masters


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*?)\s*;$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW       = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
PAIR      = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(handle, end):
    """Yields each '- ...;' statement of a DEF section, joined onto one line."""
    parts = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(end):
            if parts:
                raise ReportError(f"statement '{parts[0][:60]}' has no closing ';' before {end}")
            return
        if not stripped:
            continue
        if not parts and not stripped.startswith("-"):
            raise ReportError(f"unexpected line '{stripped[:60]}' before {end}")
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise ReportError(f"the DEF ends before {end}")


def read_def(path, prefix, keep_nets=True):
    design = {"units": None, "rows": [], "components": [], "pins": {}, "nets": {}}
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise ReportError(f"cannot read the row '{line.strip()[:80]}'")
                design["rows"].append(tuple(int(value) for value in match.groups()))
            elif line.startswith("COMPONENTS "):
                counts["components"] = int(line.split()[1])
                for text in statements(handle, "END COMPONENTS"):
                    match = COMPONENT.match(text)
                    if not match:
                        raise ReportError(f"cannot read the component '{text[:80]}'")
                    name, master, rest = match.groups()
                    placement = PLACEMENT.search(rest)
                    if placement:
                        status, x, y, orient = placement.groups()
                        design["components"].append((name, master, status, int(x), int(y), orient))
                    elif "UNPLACED" in rest or not rest.strip():
                        design["components"].append((name, master, "UNPLACED", 0, 0, "N"))
                    else:
                        raise ReportError(f"cannot read the placement of '{text[:80]}'")
            elif line.startswith("NETS ") and keep_nets:
                counts["nets"] = int(line.split()[1])
                read = 0
                for text in statements(handle, "END NETS"):
                    read += 1
                    head = text.split(" + ", 1)[0]
                    words = head.split(None, 2)
                    if len(words) < 2:
                        raise ReportError(f"cannot read the net '{text[:80]}'")
                    net = words[1]
                    members = PAIR.findall(words[2]) if len(words) > 2 else []
                    if net.startswith(prefix) or any(inst.startswith(prefix) for inst, _ in members):
                        design["nets"][net] = members
                        for inst, pin in members:
                            design["pins"][(inst, pin)] = net
                design["net_count"] = read
            elif line.startswith("END DESIGN"):
                design["ended"] = True

    if design["units"] is None:
        raise ReportError(f"{path} gives no DEF units")
    if "components" not in counts:
        raise ReportError(f"{path} has no COMPONENTS section")
    if counts["components"] != len(design["components"]):
        raise ReportError(f"{path} declares {counts['components']} components and lists {len(design['components'])}")
    if keep_nets:
        if "nets" not in counts:
            raise ReportError(f"{path} has no NETS section")
        if counts["nets"] != design["net_count"]:
            raise ReportError(f"{path} declares {counts['nets']} nets and lists {design['net_count']}")
    if not design.get("ended"):
        raise ReportError(f"{path} has no END DESIGN")
    if not design["rows"]:
        raise ReportError(f"{path} has no rows")
    return design


def spare_parts(name, prefix):
    """Cluster, kind and index of a spare's name, or None."""
    match = re.match(rf"^{re.escape(prefix)}([bc]\d+_\d+)_(?:(tielo)|([a-z0-9]+)_(\d+))$", name)
    if not match:
        return None
    cluster, tie, kind, index = match.groups()
    return (cluster, "tielo", 0) if tie else (cluster, kind, int(index))


def box_of(component, masters, units):
    name, master, status, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in SWAPPED:
        width, height = height, width
    x0 = x / units
    y0 = y / units
    return x0, y0, x0 + width, y0 + height


# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# A copy of the DEF with cluster PLANT_REMOVED taken out, PLANT_EXTRA buffers
# added, and in cluster PLANT_CLUSTER one NAND2 input and one INV output moved
# onto the net PLANT_NET and one NOR2 turned LVT.
def plant(source, target, prefix):
    removed     = f"{prefix}{PLANT_REMOVED}_"
    removed_tie = f"{prefix}{PLANT_REMOVED}_tie"
    cluster     = f"{prefix}{PLANT_CLUSTER}"
    input_pin   = f"( {cluster}_nand2_0 A )"
    output_pin  = f"( {cluster}_inv_0 Y )"
    swapped     = f"- {cluster}_nor2_0 NOR2x1_ASAP7_75t_R "
    done        = Counter()

    with open(source) as reader, open(target, "w") as writer:
        section = None
        skipping = False
        for line in reader:
            stripped = line.strip()
            if line.startswith("COMPONENTS "):
                section = "components"
                components = reader_section_count(source, "COMPONENTS", removed)
                writer.write(f"COMPONENTS {components + PLANT_EXTRA} ;\n")
                for index in range(PLANT_EXTRA):
                    writer.write(f"    - planted_{index} BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n")
                done["cells added"] = PLANT_EXTRA
                continue
            if line.startswith("NETS "):
                section = "nets"
                writer.write(f"NETS {int(line.split()[1]) - 1} ;\n")
                continue
            if line.startswith("END "):
                section = None
            if section == "components":
                if stripped.startswith(f"- {removed}"):
                    done["components removed"] += 1
                    continue
                if stripped.startswith(swapped):
                    line = line.replace("NOR2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_L", 1)
                    done["cell swapped"] += 1
            elif section == "nets":
                if stripped.startswith("- "):
                    skipping = stripped.split()[1] == removed_tie
                    if skipping:
                        done["tie net removed"] += 1
                    if stripped.split()[1] == PLANT_NET:
                        writer.write(line.replace(f"- {PLANT_NET} ", f"- {PLANT_NET} {input_pin} {output_pin} ", 1))
                        done["pins moved"] += 1
                        continue
                if skipping:
                    if stripped.endswith(";"):
                        skipping = False
                    continue
                if input_pin in line:
                    line = line.replace(input_pin + " ", "", 1).replace(input_pin, "", 1)
                    done["input cut"] += 1
            writer.write(line)

    if done["components removed"] == 0 or done["cell swapped"] != 1 or done["tie net removed"] != 1 \
       or done["pins moved"] != 1 or done["input cut"] != 1:
        raise ReportError(f"cannot plant the faults in {source}: {dict(done)}")
    print(f"spare_report: planted in {target}: cluster {PLANT_REMOVED} removed "
          f"({done['components removed']} cells), {cluster}_nand2_0 A and {cluster}_inv_0 Y on {PLANT_NET}, "
          f"{cluster}_nor2_0 LVT, {PLANT_EXTRA} buffers added")


def reader_section_count(path, section, removed):
    count = 0
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"{section} "):
                declared = int(line.split()[1])
            elif declared is not None and line.strip().startswith(f"- {removed}"):
                count += 1
            elif declared is not None and line.startswith(f"END {section}"):
                break
    if declared is None:
        raise ReportError(f"{path} has no {section} section")
    return declared - count


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
class Verdict:
    def __init__(self):
        self.items = []

    def item(self, ok, rule, detail):
        ok = bool(ok)
        self.items.append(ok)
        print(f"spare_report: {'PASS' if ok else 'FAIL'} {rule:9s} {detail}")

    def finish(self):
        failed = self.items.count(False)
        if failed or not self.items:
            print(f"spare_report: FAIL, {failed} of {len(self.items)} items failed")
            return 1
        print(f"spare_report: PASS, {len(self.items)} items passed")
        return 0


def planned_clusters(design, masters, settings):
    """Cluster names that the flow's grid gives for this floorplan."""
    units = design["units"]
    core_x0 = min(row[0] for row in design["rows"]) / units
    core_x1 = max(row[0] + row[2] * row[4] for row in design["rows"]) / units
    spans = []
    for component in design["components"]:
        if masters[component[1]]["class"].startswith("BLOCK"):
            x0, _, x1, _ = box_of(component, masters, units)
            spans.append((x0, x1))
    spans.sort()

    # Abutting pairs leave no channel, as in the flow's placement of spares
    channels = 0
    west = core_x0
    for x0, x1 in spans:
        if x0 - west > 1.0:
            channels += 1
        west = max(west, x1)
    if core_x1 - west > 1.0:
        channels += 1

    names = [f"b{column}_{row}" for column in range(settings["spare_band_columns"])
             for row in range(settings["spare_band_rows"])]
    names += [f"c{channel}_{row}" for channel in range(channels) for row in range(settings["spare_channel_rows"])]
    return names, channels


def judge(design, masters, settings, cluster_plan):
    prefix = settings["spare_prefix"]
    tie = settings["spare_tie"]
    units = design["units"]
    verdict = Verdict()

    # Cells by class
    unknown = sorted({component[1] for component in design["components"] if component[1] not in masters})
    if unknown:
        verdict.item(False, "parse", f"no LEF view of {len(unknown)} cells: {' '.join(unknown[:5])}")
        return verdict.finish()

    standard = []
    spares = []
    unplaced = []
    for component in design["components"]:
        klass = masters[component[1]]["class"]
        if klass.startswith("BLOCK") or klass in PHYSICAL_CLASSES:
            continue
        if component[2] not in PLACED:
            unplaced.append(component[0])
            continue
        standard.append(component)
        if component[0].startswith(prefix):
            spares.append(component)

    placed_cells = len(standard)
    without_spares = placed_cells - len(spares)
    print(f"spare_report: placed cells {placed_cells} (no fill, decap, tap or macro), "
          f"{without_spares} without spares, {len(spares)} spares")

    # Spares by kind
    kinds = Counter((kind_of(component[1]), component[1]) for component in spares)
    print("spare_report: spares by kind")
    for (kind, master), count in sorted(kinds.items()):
        print(f"spare_report:   {kind:8s} {master:22s} {count:5d}")

    verdict.item(without_spares <= CELLS_MAX and not unplaced, "cells",
                 f"{without_spares} placed cells without spares, at most {CELLS_MAX}, "
                 f"{len(unplaced)} unplaced{listed(unplaced)}")

    # Clusters and their contents
    clusters = {}
    bad_names = []
    for component in spares:
        parts = spare_parts(component[0], prefix)
        if parts is None or (parts[1] != "tielo" and parts[1] != kind_of(component[1])):
            bad_names.append(component[0])
            continue
        clusters.setdefault(parts[0], []).append(component)

    expected, channels = planned_clusters(design, masters, settings)
    planned = Counter(cluster_plan)
    planned[tie] += 1
    missing = [name for name in expected if name not in clusters]
    extra = sorted(name for name in clusters if name not in expected)
    wrong = []
    for name in expected:
        if name in clusters and Counter(component[1] for component in clusters[name]) != planned:
            wrong.append(name)
    verdict.item(not missing and not extra and not wrong and not bad_names, "clusters",
                 f"{len(expected) - len(missing)} of {len(expected)} clusters ({channels} channels), "
                 f"{sum(planned.values())} cells each; missing {' '.join(missing[:5]) or 'none'}, "
                 f"unplanned {' '.join(extra[:5]) or 'none'}, wrong contents {' '.join(wrong[:5]) or 'none'}, "
                 f"unreadable names {' '.join(bad_names[:3]) or 'none'}")

    # Inputs tied to the cluster's own tie net, outputs open
    off_tie = []
    tied = 0
    driven = []
    foreign = []
    for name, cells in sorted(clusters.items()):
        net = f"{prefix}{name}_tie"
        for component in cells:
            for pin, view in masters[component[1]]["pins"].items():
                if view["use"] in ("POWER", "GROUND"):
                    continue
                if view["direction"] == "INPUT" or component[1] == tie:
                    if design["pins"].get((component[0], pin)) == net:
                        tied += 1
                    else:
                        off_tie.append(f"{component[0]}/{pin}")
        members = design["nets"].get(net, [])
        foreign += [f"{inst}/{pin}" for inst, pin in members
                    if inst == "PIN" or spare_parts(inst, prefix) is None or spare_parts(inst, prefix)[0] != name]
    verdict.item(not off_tie and not foreign and tied > 0, "tie",
                 f"{tied} spare inputs and tie outputs on their cluster's tie net; "
                 f"{len(off_tie)} off it{listed(off_tie)}, {len(foreign)} other pins on tie nets{listed(foreign)}")

    outputs = 0
    for component in spares:
        if component[1] == tie:
            continue
        for pin, view in masters[component[1]]["pins"].items():
            if view["direction"] not in ("OUTPUT", "INOUT") or view["use"] in ("POWER", "GROUND"):
                continue
            outputs += 1
            net = design["pins"].get((component[0], pin))
            if net is not None and len(design["nets"].get(net, [])) > 1:
                driven.append(f"{component[0]}/{pin}:{net}")
    verdict.item(not driven and outputs > 0, "open",
                 f"{outputs - len(driven)} of {outputs} spare outputs open{listed(driven)}")

    # Threshold voltage
    not_rvt = [component[0] for component in spares if not RVT.search(component[1])]
    verdict.item(not not_rvt and spares, "vt",
                 f"{len(spares) - len(not_rvt)} of {len(spares)} spares RVT{listed(not_rvt)}")

    # Area share
    def area(component):
        width, height = masters[component[1]]["size"]
        return width * height
    standard_area = sum(area(component) for component in standard)
    spare_area = sum(area(component) for component in spares)
    share = 100.0 * spare_area / standard_area if standard_area else 0.0
    verdict.item(AREA_SHARE_MIN <= share <= AREA_SHARE_MAX, "area",
                 f"spares {spare_area:.1f} um2, {share:.2f}% of {standard_area:.1f} um2 of standard cells "
                 f"(spares in, no fill, decap or tap), {AREA_SHARE_MIN}% to {AREA_SHARE_MAX}%")

    # Register coverage
    centroids = {}
    for name, cells in clusters.items():
        centres = [box_of(component, masters, units) for component in cells]
        centroids[name] = (sum((box[0] + box[2]) / 2 for box in centres) / len(centres),
                           sum((box[1] + box[3]) / 2 for box in centres) / len(centres))
    registers = [component for component in standard
                 if FLOP.match(component[1]) and not component[0].startswith(prefix)]
    worst = (0.0, "", "")
    far = []
    for component in registers:
        x0, y0, x1, y1 = box_of(component, masters, units)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        distance, cluster = min(((math.hypot(x - cx, y - cy), name) for name, (cx, cy) in centroids.items()),
                                default=(math.inf, "none"))
        if distance > worst[0]:
            worst = (distance, component[0], cluster)
        if distance > COVERAGE_UM:
            far.append(component[0])
    verdict.item(registers and centroids and not far, "coverage",
                 f"{len(registers)} registers, worst {worst[0]:.1f} um ({worst[1]} to cluster {worst[2]}), "
                 f"{len(far)} over {COVERAGE_UM:.0f} um{listed(far, 3)}")

    return verdict.finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition", help="placed or final DEF")
    parser.add_argument("--cluster", help="planned cluster as 'CELL COUNT ...', instead of flow/settings.tcl")
    parser.add_argument("--plant", metavar="FOLDER", help="judge a copy with planted faults, written in FOLDER")
    options = parser.parse_args()

    try:
        platform = os.environ.get("PLATFORM_DIR", "")
        if not platform:
            raise ReportError("PLATFORM_DIR is not set")
        settings = read_settings(SETTINGS)
        cluster_plan = parse_cluster(options.cluster) if options.cluster else settings["spare_cluster"]
        masters = read_lef([os.path.join(platform, name) for name in LEF_NAMES])

        definition = options.definition
        if options.plant:
            os.makedirs(options.plant, exist_ok=True)
            definition = os.path.join(options.plant, "spares_planted.def")
            plant(options.definition, definition, settings["spare_prefix"])
        design = read_def(definition, settings["spare_prefix"])
    except (ReportError, ValueError, IndexError) as error:
        print(f"spare_report: FAIL parse {error}")
        print("spare_report: FAIL, the report could not run")
        sys.exit(1)

    print(f"spare_report: {definition}")
    sys.exit(judge(design, masters, settings, cluster_plan))


if __name__ == "__main__":
    main()
