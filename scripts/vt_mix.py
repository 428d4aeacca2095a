#!/usr/bin/env python3
"""Threshold-voltage mix of a placed layout: cells by flavour, SLVT cells by class and, from sign-off's
power report, leakage and total power by flavour."""
import argparse
import collections
import csv
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SINGLE_STAGE = re.compile(r"^(INV|BUF|HB\d|CKINV)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return FLAVOURS[match.group(1)] if match else None


def drive(master):
    # drive strength from the kit's naming: INVx1 1, INVxp67 0.67, HB1xp67 0.67, BUFx12f 12
    match = re.search(r"x(\d*)(?:p(\d+))?f?$", master.split("_")[0])
    if not match:
        return None
    whole = int(match.group(1) or 0)
    return whole + (int(match.group(2)) / 10 ** len(match.group(2)) if match.group(2) else 0.0)


def slvt_class(master):
    if SEQUENTIAL.match(master):
        return "sequential"
    strength = drive(master)
    if SINGLE_STAGE.match(master) and strength is not None and strength <= 1.0:
        return "inverters and buffers of x1 or weaker"
    return "other"


def placed_cells(def_path):
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {def_path}")
    cells = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        if re.match(r"(TAPCELL|FILLER|DECAP)", master) or master.startswith("fakeram"):
            continue
        cells[name.replace("\\", "")] = master
    if not cells:
        fail(f"no logic cells in {def_path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    arguments = parser.parse_args()

    cells = placed_cells(arguments.def_path)
    unknown = sorted({master for master in cells.values() if flavour(master) is None})
    if unknown:
        fail(f"cells of no known flavour: {unknown[:5]}")
    by_flavour = collections.Counter(flavour(master) for master in cells.values())
    total = len(cells)
    print(f"layout {arguments.def_path}: {total} logic cells")
    for name in FLAVOURS.values():
        print(f"  {name:5s} {by_flavour[name]:6d}  {100.0 * by_flavour[name] / total:5.2f} %")
    slvt = collections.Counter(slvt_class(master) for master in cells.values() if flavour(master) == "SLVT")
    print(f"SLVT cells by class ({by_flavour['SLVT']}):")
    for name in ("sequential", "inverters and buffers of x1 or weaker", "other"):
        print(f"  {name:40s} {slvt[name]:6d}")

    if arguments.power:
        leakage = collections.defaultdict(float)
        power = collections.defaultdict(float)
        seen = 0
        try:
            with open(arguments.power) as table:
                for row in csv.DictReader(table, delimiter="\t"):
                    if row["instance"] not in cells:
                        continue
                    name = flavour(row["cell"])
                    leakage[name] += float(row["leakage_w"])
                    power[name] += float(row["total_w"])
                    seen += 1
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read {arguments.power}: {error}")
        if seen != total:
            fail(f"{arguments.power} gives {seen} of the {total} logic cells")
        print("power by flavour at the workload (mW): leakage, total")
        for name in FLAVOURS.values():
            print(f"  {name:5s} {1e3 * leakage[name]:8.3f} {1e3 * power[name]:8.3f}")


if __name__ == "__main__":
    main()
