#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

CLASSES = [
    ("macros", "macro_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("clock tree", "clock_power_mw"),
    ("total", "power_mw"),
]


def read_run(folder):
    folder = Path(folder)
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            sys.exit(f"power-table: no {path}")
    figures = json.loads(report.read_text())["figures"]
    missing = [key for _, key in CLASSES if key not in figures]
    if missing:
        sys.exit(f"power-table: {report} has no figure {', '.join(missing)}")
    macros = {}
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("fakeram"):
                macros[row["instance"]] = float(row["total_w"]) * 1000.0
    if len(macros) != 10:
        sys.exit(f"power-table: {table} holds {len(macros)} macros, not 10")
    return figures, macros


def main():
    parser = argparse.ArgumentParser(description="power by class and by macro of two sign-off runs")
    parser.add_argument("before", help="sign-off output folder of the earlier layout")
    parser.add_argument("after", help="sign-off output folder of the later layout")
    args = parser.parse_args()
    before, before_macros = read_run(args.before)
    after, after_macros = read_run(args.after)

    print(f"{'class':<24}{'before mW':>12}{'after mW':>12}{'change':>10}")
    for name, key in CLASSES:
        print(f"{name:<24}{before[key]:>12.2f}{after[key]:>12.2f}{after[key] - before[key]:>+10.2f}")
    print()
    print(f"{'macro':<24}{'before mW':>12}{'after mW':>12}{'change':>10}")
    if set(before_macros) != set(after_macros):
        sys.exit("power-table: the two runs name different macros")
    for instance in sorted(before_macros):
        name = instance.replace(".u_macro", "")
        print(f"{name:<24}{before_macros[instance]:>12.3f}{after_macros[instance]:>12.3f}"
              f"{after_macros[instance] - before_macros[instance]:>+10.3f}")


if __name__ == "__main__":
    main()
