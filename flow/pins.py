#!/usr/bin/env python3
"""Pin placement by edge and data flow."""

import json
import math
import re
import sys

# track grids of the platform (offset, pitch) in um
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}


def on_track(layer, value):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def bit_key(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def spread(names, layers, start, end, least_apart):
    """Pins on alternating layers, evenly over [start, end], each layer's pins at least least_apart um apart."""
    places = []
    per_layer = {layer: names[index::len(layers)] for index, layer in enumerate(layers)}
    for index, layer in enumerate(layers):
        group = per_layer[layer]
        if not group:
            continue
        step = max((end - start) / len(group), least_apart)
        span = step * (len(group) - 1)
        if span > end - start + 1e-6:
            sys.exit(f"pins: {len(group)} pins on {layer} need {span:.1f} um, have {end - start:.1f}")
        first = start + (end - start - span) / 2 + index * step / len(layers)
        for position, name in enumerate(group):
            places.append((name, layer, on_track(layer, first + position * step)))
    return places


def main():
    netlist_path, plan_path, tcl_path = sys.argv[1:4]
    with open(netlist_path) as handle:
        ports = [port["name"] for port in json.load(handle)["ports"]]
    with open(plan_path) as handle:
        plan = json.load(handle)
    die = plan["die"]
    core = plan["core"]
    middle = (core[0] + core[2]) / 2

    def ordered(pattern):
        return sorted((name for name in ports if re.match(pattern, name)), key=bit_key)

    edges = {"west": [], "east": [], "south": [], "north": []}

    # ring, bit i at one height on both edges
    ring_in = ordered(r"ring_in_data") + ordered(r"ring_in_ctrl")
    ring_out = ordered(r"ring_out_data") + ordered(r"ring_out_ctrl")
    if [name.replace("ring_in", "") for name in ring_in] != [name.replace("ring_out", "") for name in ring_out]:
        sys.exit("pins: ring_in and ring_out buses differ")
    low = plan["history_row_y"] + 0.5
    high = plan["history_row_top"] - 0.5
    west = spread(ring_in, ["M4", "M6"], low, high, 0.2)
    edges["west"] = west
    edges["east"] = [(name.replace("ring_in", "ring_out"), layer, y) for name, layer, y in west]

    # streams on the south edge, clock and reset in the middle
    s_axis = ordered(r"s_axis_tdata") + ordered(r"s_axis_tkeep") + ordered(r"s_axis_t(last|valid|ready)")
    m_axis = ordered(r"m_axis_tdata") + ordered(r"m_axis_tkeep") + ordered(r"m_axis_t(last|user|valid|ready)")
    edges["south"] += spread(s_axis, ["M5"], core[0] + 2.0, middle - 6.0, 0.2)
    edges["south"] += spread(["core_clk", "core_rst_n"], ["M5"], middle - 2.0, middle + 2.0, 0.5)
    edges["south"] += spread(m_axis, ["M5"], middle + 6.0, core[2] - 2.0, 0.2)

    # APB and TAP over the north-west end region, scan over the north-east one
    apb_tap = ordered(r"apb_") + ordered(r"(tck|tms|tdi|tdo|trst_n)$")
    scan = ordered(r"scan_")
    west_end = core[0] + plan["history_end_west"]
    east_end = core[2] - plan["history_end_east"]
    edges["north"] += spread(apb_tap, ["M5", "M7"], core[0] + 0.5, west_end - 0.5, 0.2)
    edges["north"] += spread(scan, ["M5", "M7"], east_end + 0.5, core[2] - 0.5, 0.2)

    placed = [name for pins in edges.values() for name, _, _ in pins]
    unplaced = sorted(set(ports) - set(placed))
    doubled = len(placed) - len(set(placed))
    if unplaced or doubled:
        sys.exit(f"pins: {len(unplaced)} ports have no edge ({unplaced[:5]}), {doubled} are placed twice")

    with open(tcl_path, "w") as handle:
        for edge, pins in edges.items():
            for name, layer, along in pins:
                if edge in ("west", "east"):
                    x = die[0] if edge == "west" else die[2]
                    y = along
                else:
                    x = along
                    y = die[1] if edge == "south" else die[3]
                handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                             "-force_to_die_boundary\n")
    counts = ", ".join(f"{edge} {len(pins)}" for edge, pins in edges.items())
    print(f"pins: {counts}")


if __name__ == "__main__":
    main()
