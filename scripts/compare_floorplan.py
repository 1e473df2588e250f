#!/usr/bin/env python3
# Holds a layout to the frozen one: die, rows, pins and pin order, macros
# and their places, and the keep-out's blockages. With the list of what an
# ECO changed, every other instance, connection and supply wire too.

import argparse
import re
import sys


def statements(path, section):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"compare_floorplan: {path} has no {section} section")
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip()]


def read_layout(path, macro_masters):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not die or not units:
        raise SystemExit(f"compare_floorplan: {path} has no DIEAREA or UNITS")
    layout["die"] = die.group(1)
    layout["units"] = int(units.group(1))
    layout["rows"] = sorted(" ".join(line.split()[2:]) for line in re.findall(r"^ROW .*? ;", text, re.M))
    pins = {}
    for item in statements(path, "PINS"):
        name = item.split()[1]
        if "USE POWER" in item or "USE GROUND" in item:
            continue
        shape = re.search(r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not shape or not place:
            raise SystemExit(f"compare_floorplan: pin {name} of {path} has no layer or place")
        pins[name] = (shape.group(1), shape.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    layout["pins"] = pins
    macros = {}
    for item in statements(path, "COMPONENTS"):
        fields = item.split()
        if fields[2] in macro_masters:
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if not place:
                raise SystemExit(f"compare_floorplan: macro {fields[1]} of {path} is not placed")
            macros[fields[1]] = (fields[2], int(place.group(2)), int(place.group(3)), place.group(4))
    layout["macros"] = macros
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    layout["blockages"] = sorted(" ".join(item.split()) for item in blockages.group(1).split(";")
                                 if item.strip()) if blockages else []
    return layout


def components(path):
    # every instance: master, placement status, place and orientation
    found = {}
    for item in statements(path, "COMPONENTS"):
        fields = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", item)
        found[fields[1]] = (fields[2],) + (place.groups() if place else (None,) * 4)
    return found


def nets(path, section):
    # each net's statement, connections and wires together
    return {item.split()[1]: item for item in statements(path, section)}


def read_changes(path):
    named = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                kind, name = line.split()
                named.setdefault(kind, set()).add(name)
    return named


def edge_order(pins, die):
    # pins by the die edge that their shape touches, each edge in order along it
    numbers = [int(value) for value in re.findall(r"-?\d+", die)]
    x0, y0, x1, y1 = numbers[0], numbers[1], numbers[2], numbers[3]
    edges = {}
    for name, (layer, shape, x, y, orient) in pins.items():
        if orient != "N":
            raise SystemExit(f"compare_floorplan: pin {name} is placed {orient}, only N is read")
        corners = [int(value) for value in re.findall(r"-?\d+", shape)]
        left, bottom, right, top = x + corners[0], y + corners[1], x + corners[2], y + corners[3]
        if left <= x0:
            edge, key = "west", bottom
        elif right >= x1:
            edge, key = "east", bottom
        elif bottom <= y0:
            edge, key = "south", left
        elif top >= y1:
            edge, key = "north", left
        else:
            raise SystemExit(f"compare_floorplan: pin {name} touches no edge of the die")
        edges.setdefault(edge, []).append((key, name))
    return {edge: [name for key, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--changes", help="instances and nets that an ECO names; all others must stay as they were")
    parser.add_argument("--supplies", action="store_true", help="the power grid's wires too, for a new layout")
    parser.add_argument("--new-outline", action="store_true",
                        help="a layout in an outline of its own: only the signal pins, their edges and their order")
    arguments = parser.parse_args()
    frozen = read_layout(arguments.frozen, arguments.macros)
    layout = read_layout(arguments.layout, arguments.macros)
    failures = 0

    def verdict(passed, name, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    if arguments.new_outline:
        missing = sorted(set(frozen["pins"]) - set(layout["pins"]))
        added = sorted(set(layout["pins"]) - set(frozen["pins"]))
        verdict(not missing and not added, "frozen.pin_names",
                f"{len(layout['pins'])} signal pins, {len(missing)} missing {missing[:5]}, {len(added)} added {added[:5]}")
        frozen_order = edge_order(frozen["pins"], frozen["die"])
        order = edge_order(layout["pins"], layout["die"])
        differ = {edge: sum(a != b for a, b in zip(frozen_order.get(edge, []), order.get(edge, [])))
                  for edge in sorted(set(frozen_order) | set(order))}
        verdict(frozen_order == order, "frozen.pin_order",
                ", ".join(f"{edge} {len(order.get(edge, []))} ({len(frozen_order.get(edge, []))} frozen, "
                          f"{differ[edge]} out of order)" for edge in sorted(differ)))
        print(f"compare_floorplan: {failures} failed")
        sys.exit(1 if failures else 0)

    verdict(frozen["units"] == layout["units"] and frozen["die"] == layout["die"], "frozen.die",
            f"{layout['die']} at {layout['units']} units a micron")
    verdict(frozen["rows"] == layout["rows"], "frozen.rows",
            f"{len(layout['rows'])} rows, {sum(a != b for a, b in zip(frozen['rows'], layout['rows']))} differ")
    moved = sorted(name for name in frozen["pins"] if frozen["pins"][name] != layout["pins"].get(name))
    added = sorted(set(layout["pins"]) - set(frozen["pins"]))
    verdict(not moved and not added, "frozen.pins",
            f"{len(layout['pins'])} signal pins, {len(moved)} moved or missing {moved[:5]}, {len(added)} added {added[:5]}")
    frozen_order = edge_order(frozen["pins"], frozen["die"])
    order = edge_order(layout["pins"], layout["die"])
    verdict(frozen_order == order, "frozen.pin_order",
            ", ".join(f"{edge} {len(names)}" for edge, names in sorted(order.items())))
    moved = sorted(name for name in frozen["macros"] if frozen["macros"][name] != layout["macros"].get(name))
    verdict(len(frozen["macros"]) > 0 and not moved and len(frozen["macros"]) == len(layout["macros"]),
            "frozen.macros", f"{len(layout['macros'])} macros, {len(moved)} moved or missing {moved[:5]}")
    verdict(frozen["blockages"] == layout["blockages"], "frozen.blockages",
            f"{len(layout['blockages'])} blockages as frozen" if frozen["blockages"] == layout["blockages"]
            else "blockages differ")
    if arguments.changes:
        named = read_changes(arguments.changes)
        named_instances = set().union(*(names for kind, names in named.items() if kind != "net_routed"))
        named_nets = named.get("net_routed", set())
        before = components(arguments.frozen)
        after = components(arguments.layout)
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
        moved = sorted(name for name in set(before) & set(after)
                       if before[name][0] == after[name][0] and before[name] != after[name])
        changed = set(added) | set(removed) | set(resized) | set(moved)
        unnamed = sorted(changed - named_instances)
        unchanged = sorted(named_instances - changed)
        verdict(not unnamed and not unchanged, "frozen.instances",
                f"{len(after)} instances, {len(added)} added, {len(removed)} removed, {len(resized)} changed master, "
                f"{len(moved)} moved; {len(unnamed)} changed but not named {unnamed[:5]}, "
                f"{len(unchanged)} named but unchanged {unchanged[:5]}")
        before_nets = nets(arguments.frozen, "NETS")
        after_nets = nets(arguments.layout, "NETS")
        routed = sorted(name for name in set(before_nets) | set(after_nets)
                        if before_nets.get(name) != after_nets.get(name))
        others = [name for name in routed if name not in named_nets]
        print(f"INFO frozen.nets: {len(after_nets)} nets, {len(routed)} with new wires or connections, "
              f"{len(routed) - len(others)} of the {len(named_nets)} that the ECO routes again, "
              f"{len(others)} others moved by the router {others[:5]}")

        def connections(item):
            return sorted(re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0]))
        rewired = [name for name in others
                   if connections(before_nets.get(name, "- x")) != connections(after_nets.get(name, "- x"))]
        verdict(not rewired, "frozen.connections",
                f"{len(rewired)} nets outside the ECO's with other connections {rewired[:5]}")
        verdict(nets(arguments.frozen, "SPECIALNETS") == nets(arguments.layout, "SPECIALNETS"), "frozen.supplies",
                "power and ground wires as released")
    elif arguments.supplies:
        verdict(nets(arguments.frozen, "SPECIALNETS") == nets(arguments.layout, "SPECIALNETS"), "frozen.supplies",
                "power and ground wires as frozen")
    print(f"compare_floorplan: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
