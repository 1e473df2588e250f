#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
GATE = re.compile(r"^AND2x")
BUFFER = re.compile(r"^BUF")
# what may stand between the last flip-flop of a chain and its gate
PATH = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(CK)?INV")
# output pins of the kit cells and of the memory macros; all others are inputs
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
DIRECTIONS = {"input", "output", "inout"}
NET_KINDS = {"wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1"}
SKIPPED = {"parameter", "localparam", "defparam", "genvar"}
SKIP = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ?_]+)")


class NetlistError(Exception):
    pass


def short(master):
    return master.split("_ASAP7")[0]


def is_name(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


def name_of(token):
    # escaped identifiers lose the backslash; the trailing space is already gone
    return token[1:] if token[0] == "\\" else token


def constant_bits(text):
    match = CONSTANT.fullmatch(text)
    if not match:
        return ["1'b" + bit for bit in format(int(text), "032b")[-32:]]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower().replace("?", "z")
    if base == "d":
        bits = digits[0] * width if digits[0] in "xz" else format(int(digits), "b")
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz" else format(int(digit, 16), "0%db" % size) for digit in digits)
    return ["1'b" + bit for bit in bits.rjust(width, "0")[-width:]]


class Reader:
    def __init__(self, text):
        # comments, attributes and directives go; escaped names stay as they are
        if re.search(r"//|/\*|\(\*|`", text):
            text = SKIP.sub(lambda match: match.group() if match.group()[0] == "\\" else " ", text)
        self.tokens = TOKEN.findall(text)
        self.at = 0
        self.modules = {}

    def peek(self, ahead=0):
        if self.at + ahead >= len(self.tokens):
            raise NetlistError("the netlist ends inside a statement")
        return self.tokens[self.at + ahead]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError("'%s' expected, '%s' found near token %d" % (expected, token, self.at))
        self.at += 1
        return token

    def name(self):
        token = self.take()
        if not is_name(token):
            raise NetlistError("a name expected, '%s' found near token %d" % (token, self.at))
        return name_of(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError("a plain number expected, '%s' found near token %d" % (token, self.at))
        return int(token)

    def skip_group(self):
        # from an opening parenthesis to its match
        depth = 0
        while True:
            token = self.take()
            depth += (token == "(") - (token == ")")
            if depth == 0:
                return

    def skip_statement(self):
        while self.take() != ";":
            pass

    def read(self):
        while self.at < len(self.tokens):
            self.take("module")
            self.module()
        if not self.modules:
            raise NetlistError("no module found")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declaration(self, module, keyword, ansi=False):
        direction = keyword if keyword in DIRECTIONS else None
        if direction and self.peek() in NET_KINDS:
            self.take()
        if self.peek() == "signed":
            self.take()
        bounds = self.range()
        tokens = self.tokens
        if not direction and not bounds and tokens[self.at + 1] == ";" and is_name(tokens[self.at]):
            self.at += 2
            return
        while True:
            name = self.name()
            if direction:
                module["ports"][name] = direction
            if bounds:
                module["ranges"][name] = bounds
            if not ansi and self.peek() == "=":
                self.take("=")
                module["assigns"].append(([("net", name, None, None)], self.expression()))
            if ansi:
                if self.peek() != "," or self.peek(1) in DIRECTIONS:
                    return
            elif self.peek() == ";":
                self.take(";")
                return
            self.take(",")

    def module(self):
        name = self.name()
        module = {"ports": {}, "ranges": {}, "instances": [], "assigns": []}
        if self.modules.setdefault(name, module) is not module:
            raise NetlistError("module %s is defined twice" % name)
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.declaration(module, self.take(), ansi=True)
                else:
                    self.name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in DIRECTIONS or token in NET_KINDS:
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    target = self.expression()
                    self.take("=")
                    module["assigns"].append((target, self.expression()))
                    if self.take() == ";":
                        break
            elif token in SKIPPED:
                self.skip_statement()
            elif is_name(token):
                self.instances(module, name_of(token))
            else:
                raise NetlistError("'%s' cannot start a statement, near token %d" % (token, self.at))

    def instances(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        while True:
            name = self.name()
            if self.peek() == "[":
                raise NetlistError("instance array %s is not read" % name)
            self.take("(")
            pins = []
            tokens, at = self.tokens, self.at
            # the common case of a pin on one plain net, read without the calls below
            while tokens[at] == "." and tokens[at + 2] == "(" and tokens[at + 4] == ")" and tokens[at + 5] in ",)":
                net = tokens[at + 3]
                if net[0] == "\\":
                    net = net[1:]
                elif not (net[0].isalpha() or net[0] == "_"):
                    break
                pins.append((tokens[at + 1], net))
                at += 6 if tokens[at + 5] == "," else 5
            self.at = at
            while self.peek() != ")":
                if self.peek() != ".":
                    raise NetlistError("instance %s connects its pins by position, which is not read" % name)
                self.take(".")
                pin = self.name()
                self.take("(")
                pins.append((pin, [] if self.peek() == ")" else self.expression()))
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            module["instances"].append((master, name, pins))
            if self.take() == ";":
                return

    def expression(self):
        # a list of parts, most significant first
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            parts = []
            while True:
                parts += self.expression()
                if self.take() == "}":
                    return parts
        if is_name(token):
            name = name_of(token)
            if self.peek() != "[":
                return [("net", name, None, None)]
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return [("net", name, msb, lsb)]
        if token[0].isdigit() or token[0] == "'":
            return [("const", token, None, None)]
        raise NetlistError("'%s' cannot start an expression, near token %d" % (token, self.at))


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def bits(parts, ranges):
    result = []
    for kind, name, msb, lsb in parts:
        if kind == "const":
            result += constant_bits(name)
        elif msb is not None:
            result += ["%s[%d]" % (name, index) for index in span(msb, lsb)]
        elif name in ranges:
            result += ["%s[%d]" % (name, index) for index in span(*ranges[name])]
        else:
            result.append(name)
    return result


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            reader = Reader(handle.read())
        try:
            reader.read()
        except IndexError:
            raise NetlistError("the netlist ends inside a statement") from None
        used = {master for module in reader.modules.values() for master, _, _ in module["instances"]}
        tops = [name for name in reader.modules if name not in used]
        if len(tops) != 1:
            raise NetlistError("%d top modules (%s), one expected" % (len(tops), ", ".join(tops)))
        module = reader.modules[tops[0]]
        ranges = module["ranges"]
        self.ports = module["ports"]
        self.port_bits = {name: bits([("net", name, None, None)], ranges) for name in self.ports}
        self.cells = {}
        self.drivers = {}
        for name, direction in self.ports.items():
            if direction != "output":
                for net in self.port_bits[name]:
                    self.drivers.setdefault(net, []).append(("port", name, net))
        for master, name, pins in module["instances"]:
            if name in self.cells:
                raise NetlistError("instance %s is there twice" % name)
            connections = {}
            for pin, parts in pins:
                if isinstance(parts, str):
                    nets = [parts] if parts not in ranges else bits([("net", parts, None, None)], ranges)
                else:
                    nets = bits(parts, ranges)
                connections[pin] = nets
                if pin in OUTPUT_PINS:
                    for index, net in enumerate(nets):
                        bit = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index)
                        self.drivers.setdefault(net, []).append(("cell", name, bit))
            self.cells[name] = (master, connections)
        for target, source in module["assigns"]:
            target, source = bits(target, ranges), bits(source, ranges)
            source = (["1'b0"] * len(target) + source)[-len(target):]
            for net, origin in zip(target, source):
                self.drivers.setdefault(net, []).append(("assign", origin, net))

    def trace(self, net, allowed):
        # back from a net through cells of the allowed kinds, to what drives it
        path = []
        seen = set()
        while True:
            if net in seen:
                return ("loop", net, None), path
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("none" if not drivers else "many", net, len(drivers)), path
            kind, name, pin = drivers[0]
            if kind == "port":
                return drivers[0], path
            if kind == "assign":
                path.append("an assign to %s" % net)
                net = name
                continue
            master, connections = self.cells[name]
            inputs = [item for item in connections if item not in OUTPUT_PINS]
            if not allowed.match(master) or pin != "Y" or inputs != ["A"] or len(connections["A"]) != 1:
                return drivers[0], path
            path.append("%s %s" % (short(master), name))
            net = connections["A"][0]

    def describe(self, end):
        kind, name, detail = end
        if kind == "port":
            return "input port %s" % detail
        if kind == "cell":
            return "%s of %s %s" % (detail, short(self.cells[name][0]), name)
        if kind == "none":
            return "net %s, which nothing drives" % name
        if kind == "many":
            return "net %s, which has %d drivers" % (name, detail)
        return "a loop at net %s" % name


def read_chains(path):
    last = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                raise NetlistError("%s line %d is not 'chain position clock instance'" % (path, number))
            chain, position = int(words[0]), int(words[1])
            if position in last.get(chain, {}):
                raise NetlistError("%s line %d: position %d of chain %d is there twice" % (path, number, position, chain))
            last.setdefault(chain, {})[position] = words[3].replace("\\", "")
    return {chain: members[max(members)] for chain, members in last.items()}


def count(number, thing):
    return "%d %s%s" % (number, thing, "" if number == 1 else "s")


def listing(path):
    if len(path) > 4:
        path = path[:3] + ["... (%d more)" % (len(path) - 3)]
    return " from ".join(path)


def check(netlist, chain, flop):
    port = "scan_out[%d]" % chain
    if netlist.ports.get("scan_out") != "output":
        return False, "the netlist has no output port scan_out"
    if port not in netlist.port_bits["scan_out"]:
        return False, "output port scan_out has no bit %d" % chain
    if netlist.ports.get("test_mode") != "input" or netlist.port_bits["test_mode"] != ["test_mode"]:
        return False, "the netlist has no one-bit input port test_mode"
    if flop is None:
        return False, "the chain file has no chain %d" % chain
    if flop not in netlist.cells:
        return False, "%s, the last flip-flop of chain %d, is not in the netlist" % (flop, chain)
    if "QN" not in netlist.cells[flop][1]:
        return False, "%s, the last flip-flop of chain %d, has no QN" % (flop, chain)
    chain_end = ("cell", flop, "QN")
    end, cells = netlist.trace(port, BUFFER)
    if end[0] != "cell" or not GATE.match(netlist.cells[end[1]][0]) or end[2] != "Y":
        if end[0] == "cell" and PATH.match(netlist.cells[end[1]][0]) and end[2] == "Y":
            master, connections = netlist.cells[end[1]]
            cells.append("%s %s" % (short(master), end[1]))
            end, more = netlist.trace(connections["A"][0], PATH)
            cells += more
        source = netlist.describe(end)
        if cells:
            source = "follows %s from %s" % (listing(cells), source)
        else:
            source = "comes straight from %s" % source
        if end == chain_end:
            return False, "%s %s, the end of chain %d, with no gate under test_mode" % (port, source, chain)
        return False, "%s %s, with no two-input AND under test_mode" % (port, source)
    gate = end[1]
    master, connections = netlist.cells[gate]
    inputs = sorted(pin for pin in connections if pin not in OUTPUT_PINS)
    if len(inputs) != 2 or any(len(connections[pin]) != 1 for pin in inputs):
        return False, "%s follows %s %s, whose inputs %s are not two single nets" % (
            port, short(master), gate, ", ".join(inputs))
    gated = "%s %s" % (short(master), gate)
    # repair may carry test_mode through pairs of inverters, which keep its sense
    data = {pin: netlist.trace(connections[pin][0], PATH) for pin in inputs}
    mode = data
    under = [pin for pin in inputs if mode[pin][0] == ("port", "test_mode", "test_mode")
             and sum(1 for step in mode[pin][1] if INVERTER.match(step)) % 2 == 0]
    if not under:
        return False, "%s follows %s, but neither input reaches test_mode through buffers or inverter pairs: %s" % (
            port, gated, "; ".join("%s from %s through %s" % (pin, netlist.describe(mode[pin][0]),
                                   count(sum(1 for step in mode[pin][1] if INVERTER.match(step)), "inverter"))
                                   for pin in inputs))
    for pin in under:
        other = inputs[1 - inputs.index(pin)]
        end, path = data[other]
        if end == chain_end:
            inverters = sum(1 for step in path if INVERTER.match(step))
            return True, "scan_out[%d] is %s of test_mode (%s, %s) and of QN of %s (%s, %s, %s)" % (
                chain, gated, pin, count(len(mode[pin][1]), "repeater"), flop, other, count(len(path), "cell"),
                count(inverters, "inverter"))
    other = inputs[1 - inputs.index(under[0])]
    return False, "%s follows %s under test_mode (%s), but its %s comes from %s, not from QN of %s, the end of chain %d" % (
        port, gated, under[0], other, netlist.describe(data[other][0]), flop, chain)


def main():
    parser = argparse.ArgumentParser(description="checks that each scan_out is the end of its chain gated by test_mode")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        ends = read_chains(args.chains)
    except (OSError, UnicodeDecodeError, ValueError, NetlistError) as error:
        print("FAIL check_scan_gate: cannot read the inputs: %s" % error)
        print("check_scan_gate: 0 of %d scan outputs gated" % CHAINS)
        return 1
    gated = 0
    for chain in range(CHAINS):
        passed, reason = check(netlist, chain, ends.get(chain))
        gated += passed
        print("%s scan_gate.chain_%d: %s" % ("PASS" if passed else "FAIL", chain, reason))
    print("check_scan_gate: %d of %d scan outputs gated" % (gated, CHAINS))
    return 0 if gated == CHAINS else 1


if __name__ == "__main__":
    sys.exit(main())
