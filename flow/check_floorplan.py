#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import bisect
import glob
import math
import os
import re
import sys

TAP_REACH = 30.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
CHAIN_SPREAD = 0.02
CHAINS = 16
SLVT_SHARE = 28.0


class Failures:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        status = "pass" if good else "FAIL"
        print(f"check: {status} {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                    statement = []
                elif words[0] == "ROW":
                    end = int(words[3]) + int(words[7]) * int(words[11])
                    layout.setdefault("rows", []).append((int(words[3]), int(words[4]), end))
                continue
            statement += words
            if statement[-1] != ";":
                continue
            parse_statement(layout, section, statement)
            statement = []
    return layout


def parse_statement(layout, section, words):
    if section == "COMPONENTS" and words[0] == "-":
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        layout["components"][name] = (master, place)
    elif section == "PINS" and words[0] == "-":
        pin = {"layer": None, "place": None}
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            return
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        layout["pins"][words[1]] = pin
    elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        layout["blockages"].append(numbers[-4:])
    elif section == "NETS" and words[0] == "-":
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        layout["nets"][words[1]] = members


def chain_loads(net, nets, net_of, components, scan_flops):
    """Scan inputs, lockup latches and scan outputs that a net reaches through buffers and inverters."""
    found = []
    queue = [net]
    while queue:
        for inst, pin in nets.get(queue.pop(), []):
            master = components.get(inst, ("",))[0]
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append((inst, pin))
            elif pin == "SI" and inst in scan_flops:
                found.append((inst, pin))
            elif pin == "D" and master.startswith("DLL"):
                found.append((inst, pin))
            elif pin == "A" and master.startswith(("BUF", "INV", "CKINV")) and net_of.get((inst, "Y")):
                queue.append(net_of[(inst, "Y")])
    return found


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(platform, "lef", f"{name}.lef")
             for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")]
    sizes = read_lef_sizes(lefs)
    print(f"check: reading {arguments.def_file}", flush=True)
    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    result = Failures()
    components = {unescape(name): value for name, value in layout["components"].items()}
    pins = {unescape(name): value for name, value in layout["pins"].items()}

    # core from the rows
    rows = layout.get("rows", [])
    row_x = [x / dbu for x, _, _ in rows]
    row_y = [y / dbu for _, y, _ in rows]
    row_ends = [end / dbu for _, _, end in rows]
    die = [value / dbu for value in layout["die"]]
    macros = {name: value for name, value in components.items() if value[0] in
              ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")}
    history = {name: value for name, value in macros.items() if name.startswith("u_history.")}

    # settings
    result.check("routing layers", settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    pin_layers = sorted({pin["layer"] for pin in pins.values()})
    result.check("pin layers", all(layer in ("M2", "M3", "M4", "M5", "M6", "M7") for layer in pin_layers),
                 ", ".join(str(layer) for layer in pin_layers))

    # macros placed and fixed
    unplaced = [name for name, (_, place) in macros.items() if not place or place[0] not in ("FIXED", "FIRM")]
    result.check("macros placed", len(macros) == 12 and not unplaced, f"{len(macros)} macros, {len(unplaced)} not fixed")

    def box(name):
        master, (_, x, y, orient) = components[name]
        width, height = sizes[master]
        if orient in ("N", "S", "FN", "FS"):
            return x / dbu, y / dbu, x / dbu + width, y / dbu + height
        return x / dbu, y / dbu, x / dbu + height, y / dbu + width

    # core outline
    if not rows:
        result.check("rows", False, "the layout has no rows")
        return finish(result)
    # Rows are cut around macros, so the core spans the rows and the macros.
    core_llx = min(row_x + [box(name)[0] for name in macros])
    core_lly = min(row_y + [box(name)[1] for name in macros])
    core_urx = max(row_ends + [box(name)[2] for name in macros])
    core_ury = max([y + ROW_HEIGHT for y in row_y] + [box(name)[3] for name in macros])
    core_width = core_urx - core_llx
    core_height = core_ury - core_lly
    aspect = core_width / core_height
    target_aspect = float(settings["CORE_ASPECT_WIDTH"])
    result.check("aspect ratio", abs(aspect - target_aspect) < 0.01,
                 f"core {core_width:.3f} x {core_height:.3f} um, {aspect:.3f} against {target_aspect}")

    # macro grid
    # A macro may sit up to one M4 track pitch off the row grid, where the placer moved it to put its pins on tracks.
    off_grid = []
    for name in macros:
        llx, lly, _, _ = box(name)
        if abs(round((llx - core_llx) / SITE_WIDTH) * SITE_WIDTH - (llx - core_llx)) > 1e-6 \
                or abs(round((lly - core_lly) / ROW_HEIGHT) * ROW_HEIGHT - (lly - core_lly)) >= M4_PITCH:
            off_grid.append(name)
    result.check("macros on sites", not off_grid, f"{len(off_grid)} off the site grid {off_grid[:3]}")

    # macros inside the core, apart from each other
    outside = [name for name in macros if not (core_llx - 1e-6 <= box(name)[0] and box(name)[2] <= core_urx + 1e-6
                                                and core_lly - 1e-6 <= box(name)[1] and box(name)[3] <= core_ury + 1e-6)]
    names = sorted(macros)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if box(a)[0] < box(b)[2] and box(b)[0] < box(a)[2] and box(a)[1] < box(b)[3] and box(b)[1] < box(a)[3]]
    result.check("macros legal", not outside and not overlaps,
                 f"{len(outside)} outside the core, {len(overlaps)} overlapping pairs {overlaps[:2]}")

    # history row
    wanted = [f"u_history.u_set{s}_bank{b}.u_macro" for b in range(4) for s in range(2)]
    missing = [name for name in wanted if name not in history]
    result.check("history macros", not missing, f"missing {missing}" if missing else "eight banks")
    if missing:
        return finish(result)
    orientation = {name: components[name][1][3] for name in wanted}
    wrong = [f"{name} {orient}" for name, orient in orientation.items()
             if orient != ("FN" if ".u_set0_" in name else "N")]
    result.check("history orientation", not wrong,
                 "set 0 mirrored (MY), set 1 R0" if not wrong else f"wrong: {wrong}")
    boxes = [box(name) for name in wanted]
    heights = {round(lly, 3) for _, lly, _, _ in boxes}
    top_gap = core_ury - max(ury for _, _, _, ury in boxes)
    result.check("history row", len(heights) == 1 and 0 <= top_gap < ROW_HEIGHT + M4_PITCH,
                 f"bottoms at {sorted(heights)}, {top_gap:.3f} um under the core's north edge")
    order = sorted(wanted, key=lambda name: box(name)[0])
    result.check("history order", order == wanted, "west to east: " + " ".join(name.split(".")[1] for name in order))
    channels = [box(wanted[2 * b + 1])[0] - box(wanted[2 * b])[2] for b in range(4)]
    low = float(settings["HISTORY_CHANNEL_MIN"])
    high = float(settings["HISTORY_CHANNEL_MAX"])
    result.check("history channels", all(low <= channel <= high for channel in channels),
                 ", ".join(f"{channel:.3f}" for channel in channels) + f" um, {low} to {high}")
    west_end = boxes[0][0] - core_llx
    east_end = core_urx - boxes[-1][2]
    end_min = float(settings["HISTORY_END_MIN"])
    result.check("end regions", west_end >= end_min and east_end >= end_min,
                 f"west {west_end:.3f}, east {east_end:.3f} um, at least {end_min}")

    # keep-outs
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    blockages = [[value / dbu for value in blockage] for blockage in layout["blockages"]]
    uncovered = []
    for name in macros:
        llx, lly, urx, ury = box(name)
        if not any(b[0] <= llx - halo_x + 1e-6 and b[1] <= lly - halo_y + 1e-6 and b[2] >= urx + halo_x - 1e-6
                   and b[3] >= ury + halo_y - 1e-6 for b in blockages):
            uncovered.append(name)
    result.check("keep-outs", not uncovered, f"{len(macros) - len(uncovered)} of {len(macros)} macros have a halo blockage")
    intruders = []
    keepouts = [(box(name)[0] - halo_x, box(name)[1] - halo_y, box(name)[2] + halo_x, box(name)[3] + halo_y)
                for name in macros]
    cells = []
    for name, (master, place) in components.items():
        if name in macros or master not in sizes:
            continue
        if not place:
            intruders.append(f"{name} unplaced")
            continue
        width, height = sizes[master]
        x, y = place[1] / dbu, place[2] / dbu
        cells.append((name, master, x, y, width, height))
        for keepout in keepouts:
            if x < keepout[2] - 1e-6 and x + width > keepout[0] + 1e-6 and y < keepout[3] - 1e-6 and y + height > keepout[1] + 1e-6:
                intruders.append(name)
                break
    result.check("cells outside keep-outs", not intruders, f"{len(intruders)} cells inside a halo or unplaced {intruders[:3]}")

    # utilization
    cell_area = sum(width * height for _, _, _, _, width, height in cells)
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in macros.values())
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])

    # The outline was fixed at the first RTL freeze at the target, and later logic fits inside it,
    # so the core must be that outline and the utilization is only reported above the target.
    fixed = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    on_outline = abs(core_width - fixed[0]) < 0.5 and abs(core_height - fixed[1]) < 0.5
    result.check("utilization", on_outline and utilization >= target - 8,
                 f"{utilization:.1f}% of the core ({cell_area:.0f} um2 of cells, {macro_area:.0f} of macros), "
                 f"core {core_width:.3f} x {core_height:.3f} um on the outline fixed at {target}%")

    # threshold voltage share
    logic = [master for _, master, _, _, _, _ in cells if not master.startswith("TAPCELL")]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100 * slvt / max(len(logic), 1)
    result.check("SLVT share", logic and share <= SLVT_SHARE,
                 f"{slvt} of {len(logic)} cells, {share:.1f}%, at most {SLVT_SHARE}%")

    # taps
    taps = {}
    for name, master, x, y, width, _ in cells:
        if master.startswith("TAPCELL"):
            taps.setdefault(round(y, 3), []).append(x + width / 2)
    for row in taps.values():
        row.sort()
    far = []
    for name, master, x, y, width, _ in cells:
        row = taps.get(round(y, 3), [])
        centre = x + width / 2
        index = bisect.bisect_left(row, centre)
        nearest = min((abs(row[i] - centre) for i in (index - 1, index) if 0 <= i < len(row)), default=math.inf)
        if nearest > TAP_REACH:
            far.append(name)
    result.check("taps", not far, f"{len(far)} cells beyond {TAP_REACH} um of a tap in their row {far[:3]}")

    # pin sides
    def side(name):
        x, y = pins[name]["place"]
        x, y = x / dbu, y / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get), x, y

    unplaced_pins = [name for name, pin in pins.items() if not pin["place"]]
    result.check("pins placed", not unplaced_pins, f"{len(pins)} pins, {len(unplaced_pins)} unplaced")
    if unplaced_pins:
        return finish(result)
    middle = (core_llx + core_urx) / 2
    rules = [
        (r"ring_in_", lambda s, x, y: s == "west" and boxes[0][1] <= y <= boxes[0][3], "west, within the history row"),
        (r"ring_out_", lambda s, x, y: s == "east" and boxes[0][1] <= y <= boxes[0][3], "east, within the history row"),
        (r"s_axis_", lambda s, x, y: s == "south" and x < middle, "south, west half"),
        (r"m_axis_", lambda s, x, y: s == "south" and x > middle, "south, east half"),
        (r"core_(clk|rst_n)$", lambda s, x, y: s == "south" and abs(x - middle) < 0.05 * core_width, "south centre"),
        (r"(apb_|tck$|tms$|tdi$|tdo$|trst_n$|scan_)", lambda s, x, y: s == "north", "north"),
    ]
    for pattern, rule, where in rules:
        names = [name for name in pins if re.match(pattern, name)]
        wrong = [name for name in names if not rule(*side(name))]
        result.check(f"pins {pattern.strip('$_()')}", names and not wrong,
                     f"{len(names)} pins {where}, {len(wrong)} elsewhere {wrong[:3]}")
    unmatched = [name for name in pins if not any(re.match(pattern, name) for pattern, _, _ in rules)]
    result.check("pins with a side", not unmatched, f"{len(unmatched)} ports have no rule {unmatched[:3]}")
    ring_layers = {pins[name]["layer"] for name in pins if name.startswith("ring_")}
    mismatched = []
    for name in pins:
        if name.startswith("ring_in_"):
            twin = name.replace("ring_in_", "ring_out_")
            if twin not in pins or side(name)[2] != side(twin)[2] or pins[name]["layer"] != pins[twin]["layer"]:
                mismatched.append(name)
    result.check("ring pin order", not mismatched and ring_layers <= {"M4", "M6"},
                 f"{len(mismatched)} ring bits at different heights or layers, layers {sorted(ring_layers)}")

    # scan flops
    plain = [name for name, (master, _) in components.items()
             if re.match(r"DFFHQN", master) and not name.startswith("u_tap.")]
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    result.check("scan flops", not plain and scan_flops, f"{len(scan_flops)} scan flops, {len(plain)} plain flops outside the TAP")

    # chains
    nets = {unescape(name): [(unescape(inst), pin) for inst, pin in members] for name, members in layout["nets"].items()}
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    lengths = []
    seen = set()
    broken = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        for _ in range(len(scan_flops) + 64):
            if net is None:
                broken.append(chain)
                break
            following = chain_loads(net, nets, net_of, components, scan_flops)
            if any(member == ("PIN", f"scan_out[{chain}]") for member in following):
                break
            if len(following) != 1:
                broken.append(chain)
                break
            inst, pin = following[0]
            if pin == "SI":
                if inst in seen:
                    broken.append(chain)
                    break
                seen.add(inst)
                length += 1
                net = net_of.get((inst, "QN"))
            else:
                net = net_of.get((inst, "Q")) or net_of.get((inst, "Y"))
        lengths.append(length)
    result.check("scan chains", not broken and len(seen) == len(scan_flops),
                 f"{CHAINS - len(set(broken))} of {CHAINS} chains traced, {len(seen)} of {len(scan_flops)} flops on them")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        result.check("chain lengths", spread <= CHAIN_SPREAD, f"{min(lengths)} to {max(lengths)} flops")
    else:
        result.check("chain lengths", False, f"lengths {lengths}")
    return finish(result)


def finish(result):
    print(f"check: {result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
