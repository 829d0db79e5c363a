#!/usr/bin/env python3
"""Layout copy with the pins of two ring output bits exchanged."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: swap_ring_pins.py IN.def OUT.def")
source, target = sys.argv[1], sys.argv[2]
pins = ("ring_out_data[3]", "ring_out_data[4]")

with open(source) as handle:
    lines = handle.readlines()

# Find the placement line of each pin
places = {}
current = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["-"]:
        current = words[1].replace("\\", "")
    if current in pins and re.search(r"\+ (FIXED|PLACED) \(", line):
        places.setdefault(current, index)
if len(places) != 2:
    sys.exit(f"swap_ring_pins: found {sorted(places)} of {pins}")

# Exchange their positions
first, second = places[pins[0]], places[pins[1]]
lines[first], lines[second] = lines[second], lines[first]
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"swap_ring_pins: wrote {target} with {pins[0]} and {pins[1]} exchanged")
