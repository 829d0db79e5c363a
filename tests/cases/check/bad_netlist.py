#!/usr/bin/env python3
"""Netlist copy with one scan chain cut or two of its flops swapped."""

import argparse
import json
import re
import sys


def instance_span(text, name):
    """Start and end of an instance's statement in the netlist text."""
    for written in (f"\\{name} ", name):
        match = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\(", text, re.M)
        if match:
            end = text.index(";", match.end())
            return match.start(), end + 1
    sys.exit(f"bad_netlist: instance {name} not found")


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(\s*([^)]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"bad_netlist: {name} has no SI connection")
    return match.group(1)


def connect_scan_input(text, name, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\.SI\(\s*[^)]*?\s*\)", f".SI({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("cut", "swap"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json traced on the same netlist")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        description = json.load(handle)
    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = [cell["name"] for cell in description["chains"][arguments.chain]["cells"] if cell["kind"] == "flop"]
    position = arguments.position

    if arguments.mode == "cut":
        # Feed one scan input from a net that nothing drives
        victim = flops[position]
        text = text.replace("endmodule", " wire scan_cut;\nendmodule", 1)
        text = connect_scan_input(text, victim, "scan_cut")
        print(f"bad_netlist: cut chain {arguments.chain} in front of flop {position} ({victim})")
    else:
        # Exchange flops p and p + 3, which keeps the chain whole and its length
        first, second = flops[position], flops[position + 3]
        after_first, after_second = flops[position + 1], flops[position + 4]
        inputs = {name: scan_input(text, name) for name in (first, second, after_first, after_second)}
        text = connect_scan_input(text, first, inputs[second])
        text = connect_scan_input(text, second, inputs[first])
        text = connect_scan_input(text, after_first, inputs[after_second])
        text = connect_scan_input(text, after_second, inputs[after_first])
        print(f"bad_netlist: swapped flops {position} ({first}) and {position + 3} ({second}) of chain {arguments.chain}")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"bad_netlist: wrote {arguments.out}")


if __name__ == "__main__":
    main()
