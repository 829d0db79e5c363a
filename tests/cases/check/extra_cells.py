#!/usr/bin/env python3
"""Netlist copy with extra buffers, which take the cell area over its bar."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: extra_cells.py IN.v OUT.v COUNT")
source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])

with open(source) as handle:
    text = handle.read()

# Add unconnected buffers before the end of the module
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"extra_cells: {source} has no endmodule")
cells = "".join(f"  BUFx24_ASAP7_75t_R extra_cell_{index} ();\n" for index in range(count))
with open(target, "w") as handle:
    handle.write(text[:end] + cells + text[end:])
print(f"extra_cells: wrote {target} with {count} extra BUFx24 cells")
