#!/usr/bin/env python3
# Prints the pin map of a layout for the integration notes: the signal pins
# by group, each group's edge, layers, count and span along its edge in um.
# Crossbar buses are split by stream (bit i of a bus of width w belongs to
# stream 4i/w), the scan ports by chain.

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*?) ;", text, re.M).group(1))]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit("pin_map: no PINS section")
    pins = []
    for item in section.group(1).split(";"):
        item = " ".join(item.split())
        if not item.startswith("- ") or "USE POWER" in item or "USE GROUND" in item:
            continue
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N", item)
        if not layer or not place:
            raise SystemExit(f"pin_map: pin {name} has no layer or no place facing N")
        x0, y0 = int(place.group(1)), int(place.group(2))
        box = (x0 + int(layer.group(2)), y0 + int(layer.group(3)), x0 + int(layer.group(4)), y0 + int(layer.group(5)))
        pins.append((name, layer.group(1), box))
    widths = {}
    for name, *_ in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        widths[base] = widths.get(base, 0) + 1
    groups = {}
    for name, layer, (left, bottom, right, top) in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        index = re.search(r"\[(\d+)\]$", name)
        index = int(index.group(1)) if index else 0
        if left <= die[0]:
            edge, along = "west", (bottom + top) / 2
        elif right >= die[2]:
            edge, along = "east", (bottom + top) / 2
        elif bottom <= die[1]:
            edge, along = "south", (left + right) / 2
        elif top >= die[3]:
            edge, along = "north", (left + right) / 2
        else:
            raise SystemExit(f"pin_map: pin {name} touches no edge of the die")
        if base.startswith("xb_"):
            group = f"stream {index * 4 // widths[base]} {base}"
        elif base.startswith("scan_") and base != name:
            group = f"{base}[{index}]"
        else:
            group = base
        entry = groups.setdefault((edge, group), [set(), 0, along, along])
        entry[0].add(layer)
        entry[1] += 1
        entry[2] = min(entry[2], along)
        entry[3] = max(entry[3], along)
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows = sorted(groups.items(), key=lambda item: (order[item[0][0]], -item[1][3] if item[0][0] != "south" else item[1][2]))
    print(f"pin_map: {len(pins)} signal pins of {arguments.def_file}")
    print(f"{'edge':6s} {'group':24s} {'layers':8s} {'pins':>5s} {'from (um)':>10s} {'to (um)':>10s}")
    for (edge, group), (layers, count, low, high) in rows:
        first, last = (high, low) if edge in ("west", "east") else (low, high)
        print(f"{edge:6s} {group:24s} {'/'.join(sorted(layers)):8s} {count:5d} {first / units:10.3f} {last / units:10.3f}")


if __name__ == "__main__":
    main()
