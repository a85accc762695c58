# -----------------------------------------------------------------------------
# model_gap.py
# Timing model figures against the full layout's
# -----------------------------------------------------------------------------
import argparse
import re
import sys

ROW = re.compile(r"^model_pins: (SS|TT|FF) (\S+) (.+?)\s{2,}(setup / hold|clock-to-output)\s+(-?[\d.]+) [/-] (-?[\d.]+)$")
CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", help="lines printed by scripts/model_pins.tcl")
    options = parser.parse_args()

    rows = {}
    try:
        lines = open(options.tables).read().splitlines()
    except OSError as error:
        print(f"model_gap: FAIL, cannot read {options.tables}: {error.strerror}")
        sys.exit(1)
    for line in lines:
        match = ROW.match(line)
        if match:
            corner, source, interface, kind, first, second = match.groups()
            side = "model" if source.endswith(".lib") and "_func_" in source else "layout" if not source.endswith(".lib") else None
            if side:
                rows[(corner, side, interface.strip())] = (kind, float(first), float(second))

    # Worst gap by corner, and on which side the model errs
    for corner in CORNERS:
        interfaces = sorted({key[2] for key in rows if key[0] == corner})
        gaps = []
        for interface in interfaces:
            model = rows.get((corner, "model", interface))
            layout = rows.get((corner, "layout", interface))
            if not model or not layout:
                print(f"model_gap: FAIL, {corner} {interface} lacks the model or the layout figure")
                sys.exit(1)
            kind, model_first, model_second = model
            _, layout_first, layout_second = layout

            # A larger setup or hold need, an earlier early or a later late
            # output is the pessimistic side.
            if kind == "setup / hold":
                pairs = (("setup", model_first - layout_first), ("hold", model_second - layout_second))
            else:
                pairs = (("early", layout_first - model_first), ("late", model_second - layout_second))
            for figure, pessimism in pairs:
                gaps.append((abs(pessimism), pessimism, f"{interface} {figure}"))
        if not gaps:
            print(f"model_gap: FAIL, no {corner} rows of both the model and the layout")
            sys.exit(1)
        gaps.sort(reverse=True)
        size, pessimism, name = gaps[0]
        optimistic = [gap for gap in gaps if gap[1] < 0]
        worst_optimistic = max((gap[0] for gap in optimistic), default=0.0)
        print(f"model_gap: {corner} largest gap {size:.1f} ps ({name}, model {'pessimistic' if pessimism >= 0 else 'optimistic'}), "
              f"largest optimistic {worst_optimistic:.1f} ps, {len(gaps)} figures")


if __name__ == "__main__":
    main()
