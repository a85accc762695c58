# -----------------------------------------------------------------------------
# signoff_figures.py
# IR drop, power and bench figures of a sign-off run
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

SPECIFIED_DROP = 3.0
RAILS = ("VDD", "VSS")
POWER_FIGURES = (
    ("Whole block", "power_mw"),
    ("Eight SRAMs", "macro_power_mw"),
    ("Leakage, whole block", "leakage_power_mw"),
)
BENCH_FIGURES = ("bench_rb_cycles", "bench_latency_cycles")


class FigureError(Exception):
    pass


def check_items(report, check):
    section = report.get("checks", {}).get(check)
    if not section or not section.get("items"):
        raise FigureError(f"the report has no {check} check with items")
    if section.get("status") != "pass":
        raise FigureError(f"the {check} check did not pass ({section.get('status')})")
    return {item["name"]: item for item in section["items"]}


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise FigureError(f"the report has no figure {name}")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="output folder of the sign-off run")
    options = parser.parse_args()

    path = os.path.join(options.output, "report.json")
    try:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            raise FigureError(f"cannot read {path}: {error}")
        print(f"signoff_figures: {report.get('name')} verdict {report.get('verdict')}")

        # Static IR drop by rail
        items = check_items(report, "ir")
        for rail in RAILS:
            item = items.get(f"drop/{rail}")
            match = re.match(r"([\d.]+) %", item["text"]) if item else None
            if not match:
                raise FigureError(f"the ir check gives no drop for {rail}")
            drop = float(match.group(1))
            print(f"signoff_figures: ir {rail} {drop:.2f}%  left to {SPECIFIED_DROP:.0f}%  {SPECIFIED_DROP - drop:.2f}%")

        # Workload power at TT
        items = check_items(report, "power")
        total = items.get("total")
        if not total or "test=workload" not in total["text"] or "corner TT" not in total["text"]:
            raise FigureError("the power check gives no workload total at TT")
        for label, name in POWER_FIGURES:
            print(f"signoff_figures: power {label:22s} {figure(report, name):.2f} mW")

        # Bench throughput and latency
        for name in BENCH_FIGURES:
            print(f"signoff_figures: bench {name} {figure(report, name):.0f}")
    except FigureError as error:
        print(f"signoff_figures: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
