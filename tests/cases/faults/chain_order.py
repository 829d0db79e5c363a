#!/usr/bin/env python3
"""Netlist with a synchronizer's second stage moved one place down its chain."""

# deliberate test bug: in a copy of a built netlist, the flop behind a synchronizer's second stage
# is moved in front of it, so the first stage shifts into an unrelated flop. The chain stays whole
# and keeps its length.

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "check"))
import chains as trace  # noqa: E402
import netlist as nl  # noqa: E402


def instance_span(text, name):
    for written in (f"\\{name} ", name):
        match = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\(", text, re.M)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    sys.exit(f"chain_order: instance {name} not found")


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(\s*([^)]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"chain_order: {name} has no SI connection")
    return match.group(1)


def connect_scan_input(text, name, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\.SI\(\s*[^)]*?\s*\)", lambda _: f".SI({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def find_victim(tracer):
    """First synchronizer, in chain order, followed by two flops on its own clock."""
    for chain in range(trace.CHAINS):
        print(f"chain_order: tracing chain {chain}", flush=True)
        cells, _ = tracer.trace(chain)
        for index in range(len(cells) - 3):
            first, second, moved, after = cells[index:index + 4]
            if not trace.SYNCHRONIZER_FIRST_STAGE.search(first["name"]):
                continue
            if second["name"] != trace.SYNCHRONIZER_FIRST_STAGE.sub(".stage2_q", first["name"]):
                continue
            if all(cell["kind"] == "flop" and cell["clock"] == first["clock"] for cell in (second, moved, after)):
                return chain, first["name"], second["name"], moved["name"], after["name"]
    sys.exit("chain_order: no synchronizer with two flops of its clock behind it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist to damage, replaced by the damaged copy")
    parser.add_argument("--library-cache", default=None)
    arguments = parser.parse_args()

    # Trace the chains of the netlist as built
    tracer = trace.Tracer(nl.read_netlist(arguments.netlist), nl.read_library(arguments.library_cache))
    chain, first, second, moved, after = find_victim(tracer)

    # Reconnect first -> moved -> second -> after
    with open(arguments.netlist) as handle:
        text = handle.read()
    inputs = {name: scan_input(text, name) for name in (second, moved, after)}
    text = connect_scan_input(text, moved, inputs[second])
    text = connect_scan_input(text, second, inputs[after])
    text = connect_scan_input(text, after, inputs[moved])

    # Replace the file by a new one, so that a file shared by a link keeps its contents
    # Refuse a netlist that resolves outside the working folder, which would be the original build.
    folder = os.path.dirname(os.path.abspath(arguments.netlist))
    here = os.path.realpath(os.getcwd())
    if os.path.commonpath([os.path.realpath(folder), here]) != here:
        sys.exit(f"chain_order: {arguments.netlist} lies outside {here}; damage only a copy")
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".v") as handle:
        handle.write(text)
    os.replace(handle.name, arguments.netlist)
    print(f"chain_order: chain {chain}: {first} now shifts into {moved}, and {second} follows it")
    print(f"chain_order: wrote {arguments.netlist}")


if __name__ == "__main__":
    main()
