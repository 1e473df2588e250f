#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan chain damaged, for the failing case of the scan shift check.

break: the flip-flop at POSITION takes its shift input from the stage two
places before it, so the chain loses one flip-flop.
swap: the flip-flops at POSITION and POSITION + 1 trade places, so the chain
keeps its length and polarity and only the order differs from the file.
"""

import argparse
import pathlib
import re
import sys

from scan_chains import INSTANCE, read_chains

SHIFT_INPUT = re.compile(r"\.SI\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--fault", choices=["break", "swap"], required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    chain = read_chains(args.chains)[args.chain]
    if not 1 <= args.position < len(chain) - 2:
        sys.exit("bad_chain: position %d is not inside chain %d" % (args.position, args.chain))

    spans = {}
    for match in INSTANCE.finditer(text):
        spans[match.group(2).lstrip("\\")] = match.span(3)

    def shift_input(name):
        start, end = spans[name]
        found = SHIFT_INPUT.search(text, start, end)
        if found is None:
            sys.exit("bad_chain: %s has no SI" % name)
        return found

    before, first, second, after = chain[args.position - 1:args.position + 3]
    if args.fault == "break":
        rewired = {first: shift_input(before).group(1)}
    else:
        rewired = {
            second: shift_input(first).group(1),
            first: shift_input(after).group(1),
            after: shift_input(second).group(1),
        }

    # edits from the end of the file, so that earlier offsets stay valid
    edits = sorted(((shift_input(name), net) for name, net in rewired.items()), key=lambda edit: -edit[0].start())
    for found, net in edits:
        text = text[:found.start(1)] + net + (" " if net.startswith("\\") else "") + text[found.end(1):]

    pathlib.Path(args.output).write_text(text)
    for name, net in rewired.items():
        print("bad_chain: %s of chain %d now shifts from %s" % (name, args.chain, net))


if __name__ == "__main__":
    main()
