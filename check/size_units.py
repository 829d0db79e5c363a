#!/usr/bin/env python3
"""Placed size by unit"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

FLOW_PREFIXES = ("rebuffer", "hold", "remap", "load_slew", "input", "output", "scan_out_buffer", "scan_lockup",
                 "clkbuf", "clock_macro_buffer")


def unit_of(name):
    if not name.startswith("u_"):
        return None
    unit = re.split(r"[.\[]", name)[0]
    return "top" if unit == "u_core_reset" else unit


def attribute(path, library):
    """Count the cells of a flat netlist by the unit that owns them."""
    print(f"size: reading {path}", flush=True)
    design = nl.read_netlist(path)
    links = nl.Connectivity(design, library)
    cells = {name: instance for name, instance in design.instances.items()
             if library[instance.cell]["kind"] != "physical"}
    owner = {name: unit_of(name) for name in cells if unit_of(name)}

    def pins(name, want_output):
        instance = cells[name]
        for pin, bits in instance.pins.items():
            if (library[instance.cell]["pins"].get(pin) == "output") == want_output:
                for bit in bits:
                    yield design.canonical(bit)

    # Give each unnamed cell to the nearest unit that it feeds, one level at a time
    frontier = list(owner)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for bit in pins(name, False):
                driver = links.driver.get(bit)
                if driver and driver[0] in cells and driver[0] not in owner:
                    votes[driver[0]][owner[name]] += 1
        frontier = list(votes)
        for name, count in votes.items():
            owner[name] = count.most_common(1)[0][0]

    # Give what feeds only ports to the unit that drives it
    frontier = list(owner)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for bit in pins(name, True):
                for load in links.loads.get(bit, ()):
                    if load[0] in cells and load[0] not in owner:
                        votes[load[0]][owner[name]] += 1
        frontier = list(votes)
        for name, count in votes.items():
            owner[name] = count.most_common(1)[0][0]

    table = collections.defaultdict(collections.Counter)
    for name, instance in cells.items():
        unit = owner.get(name, "top")
        table[unit]["cells"] += 1
        kind = library[instance.cell]["kind"]
        if kind == "ff":
            table[unit]["registers"] += 1
        if instance.cell.startswith("fake"):
            table[unit]["macros"] += 1
        else:
            table[unit]["area"] += library[instance.cell]["area"]
        if name.startswith("hold"):
            table[unit]["hold"] += 1
        elif name.startswith(("clkbuf", "clock_macro_buffer")):
            table[unit]["clock"] += 1
    print(f"size: {len(cells)} cells, {len(cells) - len(owner)} left to the top level", flush=True)
    return table


def count_taps(path):
    taps = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- ") and "TAPCELL" in line.split()[2]:
                taps += 1
    if not inside:
        sys.exit(f"size: no COMPONENTS section in {path}")
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the taps")
    parser.add_argument("--library-cache")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = nl.read_library(arguments.library_cache)
    synth = attribute(arguments.synth, library)
    final = attribute(arguments.final, library)
    taps = count_taps(arguments.def_file)
    units = sorted(set(synth) | set(final), key=lambda unit: -final[unit]["cells"])
    macros = sum(final[unit]["macros"] for unit in units)
    if macros != 12:
        sys.exit(f"size: the final netlist holds {macros} macros, not 12")

    # Share the taps by standard-cell area, rounded so that they add up
    area = sum(final[unit]["area"] for unit in units)
    exact = {unit: taps * final[unit]["area"] / area for unit in units}
    shares = {unit: int(exact[unit]) for unit in units}
    for unit in sorted(units, key=lambda unit: exact[unit] - shares[unit], reverse=True)[:taps - sum(shares.values())]:
        shares[unit] += 1

    rows = []
    for unit in units:
        rows.append({"unit": unit, "synthesized": synth[unit]["cells"], "registers": synth[unit]["registers"],
                     "added": final[unit]["cells"] - synth[unit]["cells"], "hold": final[unit]["hold"],
                     "taps": shares[unit], "placed": final[unit]["cells"] + shares[unit]})
    total = {key: sum(row[key] for row in rows) for key in rows[0] if key != "unit"}
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    json.dump({"rows": rows, "total": total}, open(Path(arguments.out) / "size_units.json", "w"), indent=1)

    columns = ["unit", "synthesized", "registers", "added", "hold", "taps", "placed"]
    print(" ".join(f"{column:>12s}" for column in columns))
    for row in rows + [dict(total, unit="total")]:
        print(" ".join(f"{row[column]:>12}" for column in columns))
    print(f"size: {total['placed']} placed instances without fill, {taps} of them taps")


if __name__ == "__main__":
    main()
