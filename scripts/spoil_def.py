#!/usr/bin/env python3
# Writes a copy of a DEF with one macro and one signal pin moved along x and one
# supply wire widened, for the failing case of the floorplan comparison.

import re
import sys

source, target, macro_master = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
text, macros = re.subn(rf"(- \S+ {macro_master} .*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))",
                       lambda match: f"{match.group(1)}{int(match.group(2)) + 48}{match.group(3)}", text,
                       count=1, flags=re.S)
pins = re.search(r"^PINS \d+ ;\n", text, re.M)
head, tail = text[:pins.end()], text[pins.end():]
tail, moved = re.subn(r"(USE SIGNAL.*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) N)",
                      lambda match: f"{match.group(1)}{int(match.group(2)) + 288}{match.group(3)}",
                      tail, count=1, flags=re.S)
text = head + tail
special = re.search(r"^SPECIALNETS \d+ ;\n", text, re.M)
head, tail = text[:special.end()], text[special.end():]
tail, widened = re.subn(r"(\+ ROUTED \S+ )(\d+)( )", lambda match: f"{match.group(1)}{int(match.group(2)) + 2}{match.group(3)}",
                        tail, count=1)
if macros != 1 or moved != 1 or widened != 1:
    sys.exit(f"spoil_def: moved {macros} macros and {moved} pins and widened {widened} supply wires, not one of each")
with open(target, "w") as handle:
    handle.write(head + tail)
print(f"spoil_def: one {macro_master} moved 48 nm east, one signal pin 288 nm east and one supply wire 2 nm wider in {target}")
