#!/usr/bin/env python3
# Sums up a routing congestion heat map (the CSV that flow/congestion.tcl
# writes) by floorplan region: the strip west of the bank row, each channel
# between a facing pair of banks, the strip between the row and the keep-out,
# and the logic band below the row in a west and an east half. Grid cells
# under a macro or the keep-out are left out, since their lower layers are
# blocked and the map counts them as full.

import argparse
import csv
import re


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*?) ;", text, re.M).group(1))]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, master, int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    keepout = None
    for box in re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1) if blockages else "", re.S):
        keepout = [int(v) / units for v in box]
    return die, macros, keepout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    parser.add_argument("--bank", default="fakeram_256x128")
    parser.add_argument("--layer-csv", nargs=2, metavar=("LAYER", "CSV"),
                        help="a map of one layer above the macros' blockages, summed over the bank row")
    arguments = parser.parse_args()
    die, macros, keepout = read_def(arguments.def_file, macro_sizes(arguments.lef))
    if keepout is None or not macros:
        raise SystemExit("congestion_summary: no keep-out or no macros in the DEF")
    banks = sorted((m for m in macros if m[1] == arguments.bank), key=lambda m: m[2])
    if len(banks) != 8:
        raise SystemExit(f"congestion_summary: {len(banks)} banks, not 8")
    row_bottom = min(b[3] for b in banks)
    regions = {"west strip": [(die[0], row_bottom, banks[0][2], die[3])]}
    for pair in range(4):
        regions[f"channel {pair}"] = [(banks[2 * pair][4], row_bottom, banks[2 * pair + 1][2], die[3])]
    regions["east strip"] = [(banks[-1][4], row_bottom, keepout[0], die[3])]
    middle = (die[0] + die[2]) / 2
    regions["band west"] = [(die[0], die[1], middle, row_bottom)]
    regions["band east"] = [(middle, die[1], die[2], row_bottom)]
    values = {name: [] for name in regions}
    cells = 0
    with open(arguments.csv) as handle:
        for row in csv.DictReader(handle):
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            value = float(row["value (%)"])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            cells += 1
            if any(m[2] <= x <= m[4] and m[3] <= y <= m[5] for m in macros) or \
                    (keepout[0] <= x and keepout[1] <= y):
                continue
            for name, boxes in regions.items():
                if any(bx0 <= x < bx1 and by0 <= y < by1 for bx0, by0, bx1, by1 in boxes):
                    values[name].append(value)
                    break
    if cells == 0:
        raise SystemExit("congestion_summary: the heat map is empty")
    print(f"congestion: {cells} grid cells read, macros and keep-out left out")
    if arguments.layer_csv:
        layer, path = arguments.layer_csv
        row = (banks[0][2], row_bottom, banks[-1][4], die[3])
        found = []
        with open(path) as handle:
            for item in csv.DictReader(handle):
                x = (float(item["x0"]) + float(item["x1"])) / 2
                y = (float(item["y0"]) + float(item["y1"])) / 2
                if row[0] <= x < row[2] and row[1] <= y < row[3]:
                    found.append(float(item["value (%)"]))
        if not found:
            raise SystemExit(f"congestion_summary: no grid cell of {path} over the bank row")
        found.sort()
        print(f"congestion: {layer} over the bank row {len(found):6d} cells  mean {sum(found) / len(found):5.1f}%  "
              f"90th {found[int(0.9 * len(found))]:5.1f}%  over 80% {100.0 * sum(v > 80 for v in found) / len(found):5.1f}% of cells")
    for name, found in values.items():
        if not found:
            raise SystemExit(f"congestion_summary: no grid cell in {name}")
        found.sort()
        mean = sum(found) / len(found)
        print(f"congestion: {name:11s} {len(found):6d} cells  mean {mean:5.1f}%  90th {found[int(0.9 * len(found))]:5.1f}%  "
              f"over 80% {100.0 * sum(v > 80 for v in found) / len(found):5.1f}% of cells")


if __name__ == "__main__":
    main()
