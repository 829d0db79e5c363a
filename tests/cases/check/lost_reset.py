#!/usr/bin/env python3
"""RTL copy with the reset of the APB state register removed."""

import os
import shutil
import sys

if len(sys.argv) != 2:
    sys.exit("usage: lost_reset.py FOLDER")
folder = sys.argv[1]

# Copy the RTL
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
shutil.rmtree(folder, ignore_errors=True)
shutil.copytree(os.path.join(root, "rtl"), folder)

# Drop the first state assignment in the reset branch of the transfer state
path = os.path.join(folder, "lzd_apb.sv")
with open(path) as handle:
    lines = handle.readlines()
for index, line in enumerate(lines):
    if line.strip() == "if (rst) begin" and lines[index + 1].strip() == "state <= IDLE;":
        del lines[index + 1]
        break
else:
    sys.exit("lost_reset: no reset of the APB state register found in lzd_apb.sv")
with open(path, "w") as handle:
    handle.writelines(lines)
print(f"lost_reset: wrote {folder} with the reset of u_apb.state removed")
