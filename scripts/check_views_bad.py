#!/usr/bin/env python3
import re
import sys

PIN = "xb_data[0]"
SHIFT = 1.08

source, spoiled = sys.argv[1:3]
lines = open(source).read().split("\n")

pin = None
moved = 0
size = None
result = []
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] in (["OBS"], ["END"]) and pin is not None and words[1:2] in ([], [pin]):
        pin = None
    elif words[:1] == ["SIZE"]:
        size = (words[1], words[3])
    if pin == PIN and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        line = re.sub(r"RECT.*", f"RECT {x0:.3f} {y0 + SHIFT:.3f} {x1:.3f} {y1 + SHIFT:.3f} ;", line)
        moved += 1
    result.append(line)
    if words == ["OBS"]:
        if size is None:
            sys.exit("check_views_bad: no SIZE before OBS")
        result += ["    LAYER M3 ;", f"      RECT 0 0 {size[0]} {size[1]} ;"]

if moved == 0 or size is None:
    sys.exit(f"check_views_bad: {PIN} or the obstructions not found in {source}")
with open(spoiled, "w") as output:
    output.write("\n".join(result))
print(f"check_views_bad: {PIN} moved north by {SHIFT} um, M3 blocked over the whole block")
