#!/usr/bin/env python3
"""Targets of a netlist and its layout that sign-off does not measure."""

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402
from chains import Tracer  # noqa: E402

SLVT_LIMIT = 28.0
HOLD_LIMIT = 8.0
CHAINS = 16
SPREAD_LIMIT = 2.0
# Release 1.1 keeps the standard-cell area and utilization of release 1.0's final layout
CELL_AREA_LIMIT = 13950.42
UTILIZATION_LIMIT = 54.9
ROW_HEIGHT = 0.27
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
RING_BUSES = (("ring_in_data", "ring_out_data", 512), ("ring_in_ctrl", "ring_out_ctrl", 64))


class Results:
    def __init__(self):
        self.rows = []

    def add(self, name, status, figure, detail):
        self.rows.append((name, status, figure, detail))
        print(f"targets: {status:8s} {name}: {figure} ({detail})", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    """Components, pins, rows and units of a DEF, without its nets."""
    layout = {"components": {}, "pins": {}, "rows": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = numbers[:4]
                elif words[0] == "ROW":
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                name = statement[1].replace("\\", "")
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER") and statement[index + 1] == "(":
                        place = (int(statement[index + 2]), int(statement[index + 3]))
                        break
                if section == "COMPONENTS":
                    layout["components"][name] = (statement[2], place)
                else:
                    layout["pins"][name] = place
            statement = []
    if "dbu" not in layout or "die" not in layout or not layout["components"]:
        raise nl.NetlistError(f"{path}: no units, die area or components")
    return layout


def ring_paths(tracer, connectivity, inside, outside, width):
    """Bits of one ring bus whose output comes from the same input bit through exactly two flops."""
    good = 0
    faults = []
    for bit in range(width):
        net = f"{outside}[{bit}]"
        flops = []
        parity = 0
        source = None
        for _ in range(4):
            instance, pin, inversions = tracer.backward(net)
            parity += inversions
            if instance is None:
                source = "nothing"
                break
            if instance == "PORT":
                source = pin
                break
            if tracer.role(instance) != "flop":
                source = f"{instance} ({tracer.netlist.instances[instance].cell})"
                break
            flops.append(instance)
            parity += pin == "QN"
            net = connectivity.net(instance, "D")
        clocks = {tracer.clock_of(flop) for flop in flops}
        if source == f"{inside}[{bit}]" and len(flops) == 2 and parity % 2 == 0 and clocks == {("core_clk", False)}:
            good += 1
        elif len(faults) < 5:
            faults.append(f"{outside}[{bit}] from {source} through {len(flops)} flops, "
                          f"{'inverted' if parity % 2 else 'true'}, clocks {sorted(clocks)}")
    return good, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chains.json traced on the same netlist")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--hold-pattern", default=r"hold\d+",
                        help="names of the buffers that hold repair inserts")
    parser.add_argument("--library-cache", default=None)
    parser.add_argument("--strict", action="store_true", help="fail on a target that is not yet measured")
    arguments = parser.parse_args()

    # Read the netlist, layout, library and chain description
    results = Results()
    try:
        print(f"targets: reading {arguments.netlist} and {arguments.def_file}", flush=True)
        library = nl.read_library(arguments.library_cache)
        sizes = nl.read_lef_sizes()
        netlist = nl.read_netlist(arguments.netlist)
        tracer = Tracer(netlist, library)
        layout = read_def(arguments.def_file)
        settings = read_settings(arguments.config)
        with open(arguments.chains) as handle:
            description = json.load(handle)
        with open(arguments.netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (nl.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"targets: FAIL {error}")
        print("TARGETS FAIL: inputs unreadable")
        return 1
    connectivity = tracer.connectivity
    cells = [instance for instance in netlist.instances.values()
             if not PHYSICAL.match(instance.cell) and instance.cell not in nl.MACROS]
    missing_sizes = sorted({instance.cell for instance in netlist.instances.values() if instance.cell not in sizes})
    if missing_sizes:
        print(f"targets: FAIL no LEF size for {missing_sizes[:5]}")
        print("TARGETS FAIL: cell sizes missing")
        return 1

    def area(cell):
        width, height = sizes[cell]
        return width * height

    # SLVT share of logic cells
    slvt = sum(1 for instance in cells if instance.cell.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    results.add("SLVT share", "pass" if share <= SLVT_LIMIT else "FAIL", f"{share:.1f}%",
                f"{slvt} of {len(cells)} cells without taps and macros, at most {SLVT_LIMIT}%")

    # Hold buffers, measured only once the clock tree exists
    hold_pattern = re.compile(arguments.hold_pattern)
    hold = [instance for instance in cells if hold_pattern.fullmatch(instance.name)]
    cell_area = sum(area(instance.cell) for instance in cells)
    hold_area = sum(area(instance.cell) for instance in hold)
    hold_share = 100.0 * hold_area / cell_area
    registers = 0
    unbuffered = 0
    for name, instance in netlist.instances.items():
        if tracer.roles[instance.cell] not in ("flop", "latch"):
            continue
        registers += 1
        driver = connectivity.driver.get(connectivity.net(name, library[instance.cell]["clock"][0]))
        unbuffered += driver is not None and driver[0] == "PORT"
    results.add("standard-cell area", "pass" if round(cell_area, 2) <= CELL_AREA_LIMIT else "FAIL", f"{cell_area:.2f} um2",
                f"{len(cells)} cells without taps, fill and macros, at most {CELL_AREA_LIMIT} um2")
    if hold:
        results.add("hold buffers", "pass" if hold_share < HOLD_LIMIT else "FAIL", f"{hold_share:.2f}%",
                    f"{len(hold)} buffers named like '{arguments.hold_pattern}', {hold_area:.1f} of "
                    f"{cell_area:.1f} um2 of cells, under {HOLD_LIMIT}%")
    elif unbuffered > registers // 2:
        results.add("hold buffers", "not yet measured", "0 cells",
                    f"{unbuffered} of {registers} registers take their clock straight from a port, so the clock "
                    f"tree and hold repair have not run yet")
    else:
        results.add("hold buffers", "pass", "0.00%",
                    f"the clock tree is built and no cell is named like '{arguments.hold_pattern}'")

    # Chains from the trace of this netlist
    if description.get("netlist_sha256") != digest:
        results.add("scan chains", "FAIL", "no trace", f"{arguments.chains} was traced on another netlist")
    else:
        lengths = description["lengths"]
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else float("inf")
        good = len(lengths) == CHAINS and spread <= SPREAD_LIMIT
        results.add("scan chains", "pass" if good else "FAIL", f"{len(lengths)} chains, spread {spread:.2f}%",
                    f"{min(lengths)} to {max(lengths)} flops, {CHAINS} chains within {SPREAD_LIMIT}%")

    # Utilization of the core, which spans the rows and the macros
    # Fill and decap cells of a routed layout take up free space, so they don't count as used.
    dbu = layout["dbu"]
    boxes = []
    placed_area = 0.0
    unplaced = []
    for name, (master, place) in layout["components"].items():
        if master not in sizes:
            print(f"targets: FAIL no LEF size for {master} of {name}")
            print("TARGETS FAIL: cell sizes missing")
            return 1
        if place is None:
            unplaced.append(name)
            continue
        if FILL.match(master):
            continue
        placed_area += area(master)
        if master in nl.MACROS:
            width, height = sizes[master]
            boxes.append((place[0] / dbu, place[1] / dbu, place[0] / dbu + width, place[1] / dbu + height))
    for x, y, count, step in layout["rows"]:
        boxes.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + ROW_HEIGHT))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * placed_area / core_area
    target = float(settings["CORE_UTILIZATION"])

    # The outline was fixed at the first RTL freeze at the target utilization, and later logic
    # fits inside it, so the check holds the core to that outline and only reports the utilization.
    width = core[2] - core[0]
    height = core[3] - core[1]
    fixed = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    on_outline = abs(width - fixed[0]) < 0.5 and abs(height - fixed[1]) < 0.5
    good = on_outline and target - 8 <= utilization <= UTILIZATION_LIMIT and not unplaced
    results.add("utilization", "pass" if good else "FAIL", f"{utilization:.1f}%",
                f"{placed_area:.0f} of {core_area:.0f} um2 of a {width:.2f} x {height:.2f} um core, "
                f"{len(unplaced)} unplaced; outline {fixed[0]:g} x {fixed[1]:g} um, fixed at {target:g}%, "
                f"at most {UTILIZATION_LIMIT}%")

    # Ring latency on the netlist
    good_bits = 0
    total_bits = 0
    faults = []
    for inside, outside, width in RING_BUSES:
        good, found = ring_paths(tracer, connectivity, inside, outside, width)
        good_bits += good
        total_bits += width
        faults += found
    for fault in faults[:5]:
        print(f"targets: ring fault: {fault}")
    results.add("ring latency", "pass" if good_bits == total_bits else "FAIL", f"{good_bits} of {total_bits} bits",
                "each output bit from the same input bit through exactly two core_clk flops, not inverted")

    # Ring pin order in the layout
    # A pin counts as on an edge when its centre is within a micron of it.
    pins = layout["pins"]
    die = layout["die"]

    def on_edge(place, edge):
        return place is not None and abs(place[0] - edge) <= dbu

    matched = 0
    wrong = []
    for inside, outside, width in RING_BUSES:
        for bit in range(width):
            source, sink = pins.get(f"{inside}[{bit}]"), pins.get(f"{outside}[{bit}]")
            if on_edge(source, die[0]) and on_edge(sink, die[2]) and source[1] == sink[1]:
                matched += 1
            elif len(wrong) < 5:
                wrong.append(f"{inside}[{bit}] at {source}, {outside}[{bit}] at {sink}")
    for fault in wrong:
        print(f"targets: ring pin fault: {fault}")
    results.add("ring pin order", "pass" if matched == total_bits else "FAIL", f"{matched} of {total_bits} bits",
                "ring_in bit i on the west edge at the height of ring_out bit i on the east edge")

    # Verdict
    failed = [row for row in results.rows if row[1] == "FAIL"]
    pending = [row for row in results.rows if row[1] == "not yet measured"]
    figure = "; ".join(f"{name} {figure}" for name, _, figure, _ in results.rows)
    if failed or (pending and arguments.strict):
        names = ", ".join(row[0] for row in failed + (pending if arguments.strict else []))
        print(f"TARGETS FAIL ({names}): {figure}")
        return 1
    note = f" ({', '.join(row[0] for row in pending)} not yet measured)" if pending else ""
    print(f"TARGETS PASS{note}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
