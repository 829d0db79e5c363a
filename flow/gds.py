#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell layouts."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    # Cells that may stay empty: the SRAMs have LEF views only.
    parser.add_argument("--allow-empty", default="fake.*")
    args = parser.parse_args()
    platform = os.environ["PLATFORM_DIR"]

    # Read the DEF with every LEF it uses
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files += [os.path.join(platform, "lef", f"{name}.lef")
                  for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")]
    # Absolute LEF paths, since the technology file's relative ones would be taken from the DEF's folder and the vias lost.
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"gds: read {args.def_file}, {layout.cells()} cells")

    # Read the kit's cell layouts
    library = db.Layout()
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        library.read(path)
    masters = {cell.name for cell in library.each_cell()}

    # Replace each cell's LEF view by its layout
    allow_empty = re.compile(args.allow_empty)
    top = layout.cell(args.top)
    replaced = emptied = 0
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or not re.search(r"_ASAP7_75t_|^fake", cell.name):
            continue
        cell.clear()
        if cell.name in masters:
            cell.copy_tree(library.cell(cell.name))
            replaced += 1
        elif allow_empty.fullmatch(cell.name):
            emptied += 1
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
    print(f"gds: {replaced} cells from the kit's layouts, {emptied} left empty")

    # Write the top and what it uses
    layout.cleanup()
    layout.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
