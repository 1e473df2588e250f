#!/usr/bin/env python3
# Builds the updated kit from the installed ASAP7 platform into a build folder.
# Nothing of the kit is kept in the repository.

import argparse
import gzip
import itertools
import os
import re
import sys

CAP_SCALE = 1.15
SCALED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ROUTING_LAYERS = ["M1"] + SCALED_LAYERS + ["M8", "M9"]
CORNERS = ["SS", "TT", "FF"]
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
GROUPS = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
          "OA_{vt}_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
          "SEQ_{vt}_{corner}_nldm_220123.lib"]
TECH_LEF = "asap7_tech_1x_201209.lef"
MAX_GATE_INPUTS = 4


def fail(message):
    print(f"kit: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt") as handle:
        handle.write(text)


# liberty cells

class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.area = None
        self.sequential = None
        self.inputs = []
        self.outputs = {}


def parse_liberty(path, flavour):
    cells = []
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
        if match and cell is None:
            cell = Cell(match.group(1), flavour)
            cell_depth = depth
        elif cell is not None:
            if pin is None:
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', line)
                if match and depth == cell_depth + 1:
                    pin = {"name": match.group(1)}
                    pin_depth = depth
                elif depth == cell_depth + 1:
                    if re.match(r'\s*area\s*:', line):
                        cell.area = float(line.split(":")[1].strip(" ;"))
                    elif re.match(r'\s*ff\s*\(', line):
                        cell.sequential = "flip-flop"
                    elif re.match(r'\s*latch\s*\(', line):
                        cell.sequential = cell.sequential or "latch"
                    elif re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                        cell.sequential = "clock gate"
                    elif re.match(r'\s*statetable\s*\(', line):
                        cell.sequential = cell.sequential or "state table"
            elif depth == pin_depth + 1:
                match = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
                if match:
                    pin[match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            if pin.get("direction") == "input":
                cell.inputs.append(pin["name"])
            elif pin.get("direction") == "output":
                cell.outputs[pin["name"]] = pin.get("function")
            pin = None
        if cell is not None and depth <= cell_depth:
            if cell.area is None:
                fail(f"{path}:{number}: cell {cell.name} has no area")
            cells.append(cell)
            cell = None
    if depth != 0 or cell is not None:
        fail(f"{path}: unbalanced braces")
    return cells


# truth tables, one bit a row, over the named inputs

compiled = {}


def table(function, inputs, values):
    key = (function, tuple(inputs))
    if key not in compiled:
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        if re.search(r"[^\w\s~&|^()]", expression):
            fail(f"function '{function}' holds an operator that the kit script doesn't read")
        unknown = set(re.findall(r"[A-Za-z_]\w*", expression)) - set(inputs)
        if unknown:
            fail(f"function '{function}' names pins {sorted(unknown)} that are no inputs")
        compiled[key] = eval(f"lambda {', '.join(inputs)}: {expression}", {"__builtins__": {}})
    return compiled[key](*values)


def input_masks(count):
    rows = 1 << count
    return [sum(1 << row for row in range(rows) if row >> bit & 1) for bit in range(count)], (1 << rows) - 1


def minimal_true_sets(bits, count):
    # the prime implicants of a positive unate function are its minimal true points
    points = [row for row in range(1 << count) if bits >> row & 1]
    return [p for p in points if not any(q != p and q & p == q for q in points)]


def gate_class(cell):
    """inverting AND-OR or OR-AND gate with its input count, else None"""
    if len(cell.outputs) != 1 or cell.sequential:
        return None
    function = next(iter(cell.outputs.values()))
    if not function:
        return None
    count = len(cell.inputs)
    masks, full = input_masks(count)
    bits = table(function, cell.inputs, masks) & full
    complement = ~bits & full
    for bit in range(count):
        # positive unate in every input: raising an input never lowers the complement
        for row in range(1 << count):
            if not row >> bit & 1 and complement >> row & 1 and not complement >> (row | 1 << bit) & 1:
                return None
    terms = minimal_true_sets(complement, count)
    if len(terms) < 2 or all(bin(term).count("1") == 1 for term in terms):
        return None
    used = set()
    for term in terms:
        used |= {bit for bit in range(count) if term >> bit & 1}
    if len(used) != count:
        return None
    return count


def banned_class(cell):
    if cell.library == "SLVT" and cell.sequential in ("flip-flop", "clock gate"):
        return f"SLVT {cell.sequential}s"
    if cell.library == "SLVT" and cell.sequential in ("latch", "state table"):
        return "SLVT latches"
    inputs = gate_class(cell)
    if inputs is not None and inputs > MAX_GATE_INPUTS:
        return f"AOI/OAI gates of over {MAX_GATE_INPUTS} inputs"
    return None


# replacements for banned gates: an inner allowed cell over some of the
# input groups feeding an outer allowed cell over the rest, proved by truth
# table; the ECO picks, for each instance, the one that keeps its critical
# input on the outer cell

def base_name(name):
    return name.rsplit("_ASAP7_75t_", 1)[0]


def pin_groups(inputs):
    groups = {}
    for name in inputs:
        groups.setdefault(re.sub(r"\d+$", "", name), []).append(name)
    return list(groups.values())


def replacements(banned, allowed):
    function = next(iter(banned.outputs.values()))
    count = len(banned.inputs)
    masks, full = input_masks(count)
    signal = dict(zip(banned.inputs, masks))
    target = table(function, banned.inputs, masks) & full
    candidates = {}
    for cell in allowed:
        if len(cell.outputs) != 1 or cell.sequential or not 1 <= len(cell.inputs) <= MAX_GATE_INPUTS:
            continue
        output_function = next(iter(cell.outputs.values()))
        if not output_function:
            continue
        key = (tuple(cell.inputs), output_function)
        if key not in candidates or cell.area < candidates[key].area:
            candidates[key] = cell
    gates = sorted(candidates.values(), key=lambda cell: (cell.area, cell.name))
    groups = pin_groups(banned.inputs)
    found = {}

    # the non-inverting twin with the same pins, and an inverter
    inverters = [cell for cell in gates if len(cell.inputs) == 1
                 and table(next(iter(cell.outputs.values())), cell.inputs, [masks[0]]) & full == ~masks[0] & full]
    for cell in sorted(allowed, key=lambda cell: (cell.area, cell.name)):
        if len(cell.outputs) != 1 or cell.sequential or sorted(cell.inputs) != sorted(banned.inputs) or not inverters:
            continue
        output_function = next(iter(cell.outputs.values()))
        if output_function and table(output_function, cell.inputs, [signal[name] for name in cell.inputs]) & full == ~target & full:
            found[tuple(sorted(banned.inputs))] = (cell.area + inverters[0].area, cell,
                                                  {name: name for name in cell.inputs}, inverters[0],
                                                  {inverters[0].inputs[0]: None})
            break
    for size in range(1, len(groups) + 1):
        for chosen in itertools.combinations(groups, size):
            inner_signals = [name for group in chosen for name in group]
            outer_signals = [name for name in banned.inputs if name not in inner_signals]
            if len(inner_signals) > MAX_GATE_INPUTS or len(outer_signals) + 1 > MAX_GATE_INPUTS:
                continue
            if not outer_signals and tuple(sorted(inner_signals)) in found:
                continue
            best = None
            for inner in gates:
                if len(inner.inputs) != len(inner_signals):
                    continue
                inner_function = next(iter(inner.outputs.values()))
                for order in itertools.permutations(inner_signals):
                    inner_bits = table(inner_function, inner.inputs, [signal[name] for name in order]) & full
                    for outer in gates:
                        if len(outer.inputs) != len(outer_signals) + 1 or (best and inner.area + outer.area >= best[0]):
                            continue
                        outer_function = next(iter(outer.outputs.values()))
                        for outer_order in itertools.permutations(outer_signals + [None]):
                            values = [inner_bits if name is None else signal[name] for name in outer_order]
                            if table(outer_function, outer.inputs, values) & full == target:
                                best = (inner.area + outer.area, inner, dict(zip(inner.inputs, order)),
                                        outer, dict(zip(outer.inputs, outer_order)))
                                break
            if best:
                found[tuple(sorted(inner_signals))] = best
    if not found:
        fail(f"no pair of allowed cells gives the function of {banned.name}")
    return found


def tcl_pins(mapping):
    return " ".join(f"{pin} {name if name else '-'}" for pin, name in mapping.items())


# technology LEF, layer RC values and extraction rules

def layer_rc(platform):
    values = {}
    for line in read_text(os.path.join(platform, "setRC.tcl")).splitlines():
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def update_layer_rc(platform, out):
    lines = []
    report = []
    for line in read_text(os.path.join(platform, "setRC.tcl")).splitlines():
        match = re.match(r"(set_layer_rc -layer (M\d) -resistance \S+ -capacitance )(\S+)$", line)
        wire = re.match(r"(set_wire_rc -(signal|clock) -resistance \S+ -capacitance )(\S+)$", line)
        if match and match.group(2) in SCALED_LAYERS:
            value = float(match.group(3))
            line = f"{match.group(1)}{value * CAP_SCALE:.5E}"
            report.append((f"layer RC {match.group(2)} (fF/um)", f"{value:.5E}", f"{value * CAP_SCALE:.5E}"))
        elif match:
            report.append((f"layer RC {match.group(2)} (fF/um)", match.group(3), match.group(3)))
        elif wire:
            # the flow's averaged wire, which stands for routes on M2 to M7
            value = float(wire.group(3))
            line = f"{wire.group(1)}{value * CAP_SCALE:.5E}"
            report.append((f"wire RC {wire.group(2)} (fF/um)", f"{value:.5E}", f"{value * CAP_SCALE:.5E}"))
        lines.append(line)
    write_text(os.path.join(out, "setRC.tcl"), "# generated by eco/kit.py from the installed platform's setRC.tcl\n"
               + "\n".join(lines) + "\n")
    return report


def update_tech_lef(platform, out, rc):
    # The installed LEF carries no wire capacitance. Each scaled layer gets
    # the capacitance that the layer RC values give a wire of the layer's
    # default width, raised by the update, as CPERSQDIST with no edge term.
    text = read_text(os.path.join(platform, "lef", TECH_LEF))
    report = []
    if re.search(r"^\s*(CAPACITANCE|EDGECAPACITANCE)\b", text, re.M):
        fail(f"{TECH_LEF} already holds wire capacitance; the update rule assumes none")
    for layer in ROUTING_LAYERS:
        block = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}\n", text, re.M | re.S)
        if not block:
            fail(f"{TECH_LEF} has no layer {layer}")
        if layer not in SCALED_LAYERS:
            report.append((f"LEF {layer} CPERSQDIST (pF/um2)", "none", "none"))
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
        if not width:
            fail(f"{TECH_LEF} gives layer {layer} no default width")
        width = float(width.group(1))
        per_um = rc[layer][1] * CAP_SCALE
        value = per_um * 1e-3 / width
        added = f" CAPACITANCE CPERSQDIST {value:.6E} ;\n"
        body = re.sub(r"(^\s*DIRECTION[^\n]*\n)", lambda m: m.group(1) + added, block.group(1), count=1, flags=re.M)
        if body == block.group(1):
            fail(f"{TECH_LEF} gives layer {layer} no direction")
        text = text[:block.start(1)] + body + text[block.end(1):]
        report.append((f"LEF {layer} CPERSQDIST (pF/um2)", "none", f"{value:.6E}"))
    write_text(os.path.join(out, TECH_LEF), "# generated by eco/kit.py from the installed technology LEF\n" + text)
    return report


def update_rules(platform, out):
    # A wire's capacitance is tabulated under its own layer: coupling (second
    # column) and fringe (third) of every table of M2 to M7 are raised; the
    # resistance (fourth) and the resistance tables stay.
    lines = read_text(os.path.join(platform, "rcx_patterns.rules")).splitlines()
    metal = None
    scaled = False
    totals = {}
    output = []
    for line in lines:
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            metal = f"M{header.group(1)}"
            scaled = metal in SCALED_LAYERS and header.group(2) != "RESOVER"
            kind = header.group(2)
        elif line.startswith("END ") or not line.strip():
            pass
        elif metal and re.match(r"^[\d.eE+-]+(\s+[\d.eE+-]+){3}\s*$", line) and kind in ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER", "DIAGOVERUNDER"):
            fields = line.split()
            before = float(fields[1]) + float(fields[2])
            if scaled:
                fields[1] = f"{float(fields[1]) * CAP_SCALE:g}"
                fields[2] = f"{float(fields[2]) * CAP_SCALE:g}"
                line = " ".join(fields)
            entry = totals.setdefault(metal, [0.0, 0.0, 0])
            entry[0] += before
            entry[1] += float(fields[1]) + float(fields[2])
            entry[2] += 1
        elif metal and not re.match(r"^(WIDTH|DIST)", line):
            if kind not in ("RESOVER",) and re.match(r"^[\d.eE+-]", line):
                fail(f"rcx_patterns.rules: unread line under Metal {metal} {kind}: {line}")
        output.append(line)
    write_text(os.path.join(out, "rcx_patterns.rules"), "\n".join(output) + "\n")
    report = []
    for layer in ROUTING_LAYERS:
        if layer not in totals:
            fail(f"rcx_patterns.rules has no capacitance table for {layer}")
        before, after, rows = totals[layer]
        report.append((f"rules {layer} coupling + fringe, summed over {rows} rows", f"{before:.6E}", f"{after:.6E}"))
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    platform = arguments.platform
    out = arguments.out
    os.makedirs(os.path.join(out, "lib"), exist_ok=True)

    rc = layer_rc(platform)
    for layer in SCALED_LAYERS:
        if layer not in rc:
            fail(f"setRC.tcl gives no capacitance for {layer}")
    report = update_layer_rc(platform, out) + update_tech_lef(platform, out, rc) + update_rules(platform, out)

    # liberty, banned cells marked dont_use
    banned = {}
    cells_by_flavour = {}
    for corner in CORNERS:
        for flavour in FLAVOURS:
            for group in GROUPS:
                name = "asap7sc7p5t_" + group.format(vt=flavour, corner=corner)
                path = os.path.join(platform, "lib", "NLDM", name)
                if not os.path.exists(path):
                    fail(f"{path} is missing")
                cells = parse_liberty(path, flavour)
                if corner == "SS":
                    cells_by_flavour.setdefault(flavour, []).extend(cells)
                marked = set()
                for cell in cells:
                    kind = banned_class(cell)
                    if kind:
                        banned.setdefault(cell.name, kind)
                        if banned[cell.name] != kind:
                            fail(f"{cell.name} is classed {banned[cell.name]} and {kind} in different corners")
                        marked.add(cell.name)
                text = read_text(path)
                def mark(match):
                    return match.group(0) + "\n    dont_use : true ;" if match.group(1) in marked else match.group(0)
                text, found = re.subn(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', mark, text, flags=re.M)
                write_text(os.path.join(out, "lib", name), text)

    # every corner must ban the same cells
    for flavour, cells in cells_by_flavour.items():
        for cell in cells:
            if banned_class(cell) and cell.name not in banned:
                fail(f"{cell.name} is banned at SS only")

    with open(os.path.join(out, "banned.txt"), "w") as handle:
        handle.write("# generated by eco/kit.py: banned masters and their class\n")
        for name in sorted(banned):
            handle.write(f"{name}\t{banned[name]}\n")

    # replacements for each banned gate, in its own flavour
    with open(os.path.join(out, "replacements.tcl"), "w") as handle:
        handle.write("# generated by eco/kit.py: banned gate, inner input groups, inner cell and pins,"
                     " outer cell and pins ('-' is the inner cell's output)\n")
        handle.write("set kit_replacements {\n")
        # found once on the LVT cells, then proved again in each flavour
        lvt_allowed = [cell for cell in cells_by_flavour["LVT"] if cell.name not in banned]
        recipes = {}
        for cell in cells_by_flavour["LVT"]:
            if banned.get(cell.name, "").startswith("AOI/OAI"):
                recipes[base_name(cell.name)] = replacements(cell, lvt_allowed)
        for flavour, cells in sorted(cells_by_flavour.items()):
            by_name = {cell.name: cell for cell in cells}
            suffix = "_ASAP7_75t_" + FLAVOURS[flavour]
            for cell in sorted(cells, key=lambda cell: cell.name):
                if not banned.get(cell.name, "").startswith("AOI/OAI"):
                    continue
                if base_name(cell.name) not in recipes:
                    fail(f"{cell.name} has no LVT twin to take its replacements from")
                for signals, (area, inner, inner_pins, outer, outer_pins) in sorted(recipes[base_name(cell.name)].items()):
                    inner_cell = by_name.get(base_name(inner.name) + suffix)
                    outer_cell = by_name.get(base_name(outer.name) + suffix)
                    if not inner_cell or not outer_cell or inner_cell.name in banned or outer_cell.name in banned:
                        fail(f"{cell.name}: no allowed {flavour} twin of {inner.name} or {outer.name}")
                    masks, full = input_masks(len(cell.inputs))
                    signal = dict(zip(cell.inputs, masks))
                    inner_bits = table(next(iter(inner_cell.outputs.values())), inner_cell.inputs,
                                       [signal[inner_pins[pin]] for pin in inner_cell.inputs]) & full
                    outer_bits = table(next(iter(outer_cell.outputs.values())), outer_cell.inputs,
                                       [inner_bits if outer_pins[pin] is None else signal[outer_pins[pin]]
                                        for pin in outer_cell.inputs]) & full
                    if outer_bits != table(next(iter(cell.outputs.values())), cell.inputs, masks) & full:
                        fail(f"{cell.name}: {inner_cell.name} into {outer_cell.name} differs in function")
                    handle.write(f"  {{{cell.name} {{{' '.join(signals)}}} {inner_cell.name} {{{tcl_pins(inner_pins)}}}"
                                 f" {outer_cell.name} {{{tcl_pins(outer_pins)}}}}}\n")
        handle.write("}\n")
        swaps = []
        for cell in cells_by_flavour["SLVT"]:
            if cell.name in banned and cell.sequential:
                twin = cell.name.replace("_ASAP7_75t_SL", "_ASAP7_75t_L")
                lvt = {other.name: other for other in cells_by_flavour["LVT"]}
                if twin not in lvt or lvt[twin].inputs != cell.inputs or lvt[twin].outputs.keys() != cell.outputs.keys():
                    fail(f"{cell.name} has no LVT twin with the same pins")
                swaps.append(f"{cell.name} {twin}")
        handle.write("set kit_swaps {\n" + "".join(f"  {{{swap}}}\n" for swap in sorted(swaps)) + "}\n")

    # summary
    counts = {}
    for name, kind in banned.items():
        flavour = [key for key, suffix in FLAVOURS.items() if name.endswith("_ASAP7_75t_" + suffix)]
        counts.setdefault(kind, {}).setdefault(flavour[0] if flavour else "?", 0)
        counts[kind][flavour[0] if flavour else "?"] += 1
    for kind in sorted(counts):
        by_flavour = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts[kind].items()))
        print(f"kit: banned {kind}: {sum(counts[kind].values())} masters ({by_flavour})")
    print(f"kit: banned masters in all: {len(banned)}")
    for entry, before, after in report:
        print(f"kit: {entry}: {before} -> {after}")


if __name__ == "__main__":
    main()
