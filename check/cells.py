#!/usr/bin/env python3
"""Kit cell models for every threshold voltage."""

import argparse
import glob
import os
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")


def kit_folder():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return os.path.join(platform, "verilog", "stdcell")


def split_blocks(text):
    """Primitives and modules of one kit file, each as (kind, name, text)."""
    blocks = []
    for match in re.finditer(r"^(primitive|module)\s+(\w+)\b.*?^(endprimitive|endmodule)\b", text, re.S | re.M):
        blocks.append((match.group(1), match.group(2), match.group(0)))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Read the kit's RVT models
    # dff.v re-implements the plain flops without UDPs for two-state tools, so it is left out here.
    folder = kit_folder()
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if len(paths) < 5:
        sys.exit(f"cells: FAIL found {len(paths)} kit model files in {folder}, expected 5")
    primitives = {}
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, block in split_blocks(text):
            if kind == "primitive":
                primitives.setdefault(name, block)
            else:
                modules[name] = block
    with open(os.path.join(folder, "empty.v")) as handle:
        for kind, name, block in split_blocks(handle.read()):
            modules.setdefault(name, block)
    print(f"cells: {len(modules)} cells and {len(primitives)} primitives from {folder}")

    # Delay flop and latch outputs by 10 ps
    # Clock buffers add delta cycles in a zero-delay run, so without this a flop behind a deeper
    # branch of the clock tree could take its neighbour's new value in the same shift.
    for name in modules:
        if re.match(r"(DFF|SDF|DHL|DLL)", name):
            modules[name], count = re.subn(r"^(\s*)buf \((Q|QN), ", r"\1buf #(0.01) (\2, ", modules[name], flags=re.M)
            if count != 1:
                sys.exit(f"cells: FAIL found {count} output buffers in {name}, expected 1")

    # Write one copy of each cell for every threshold voltage
    with open(arguments.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for block in primitives.values():
            out.write(block + "\n\n")
        for name, block in sorted(modules.items()):
            if not name.endswith("_R"):
                continue
            base = name[:-2]
            for suffix in VT_SUFFIXES:
                out.write("`celldefine\n")
                out.write(re.sub(rf"\b{name}\b", f"{base}_{suffix}", block, count=1) + "\n`endcelldefine\n\n")
    print(f"cells: wrote {arguments.output}")


if __name__ == "__main__":
    main()
