#!/usr/bin/env python3
"""Four-state reset check of the RTL or a netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulate  # noqa: E402

OUTPUTS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axis_tkeep",
           "apb_pready", "apb_pslverr", "tdo", "ring_out_data", "ring_out_ctrl")
HARNESS = os.path.join("check", "xcheck_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", nargs="?", const="design.json", metavar="FOLDER",
                        help="the RTL of design.json, or the same files taken from FOLDER")
    design.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-cells", default=os.path.join("build", "check", "kit_cells.v"))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # Collect the sources
    os.makedirs(arguments.out, exist_ok=True)
    try:
        if arguments.netlist:
            label = arguments.netlist
            kit_cells = simulate.build_kit_cells(arguments.kit_cells)
            files, gates = simulate.design_files(arguments.netlist, kit_cells)
            log = os.path.join(arguments.out, "xcheck_netlist.log")
        else:
            files, gates = simulate.design_files(None, None)
            if arguments.rtl != "design.json":
                files = [os.path.join(arguments.rtl, os.path.basename(path)) if path.startswith("rtl/") else path
                         for path in files]
            label = "RTL" if arguments.rtl == "design.json" else f"RTL in {arguments.rtl}"
            log = os.path.join(arguments.out, "xcheck_rtl.log")
        print(f"xcheck: four-state reset run of {label}", flush=True)
        # Run without the RTL's assertions, which fail at time 0 while their reset qualifier is unknown.
        text, code = simulate.run("xcheck_tb", files + [HARNESS], [], gates, log, arguments.timeout, assertions=False)
    except simulate.SimulationError as error:
        print(f"xcheck: FAIL {error}")
        print(f"XCHECK FAIL: {label}: no result")
        return 1

    # Read the harness's tally
    for line in text.splitlines():
        if line.startswith("XCHECK unknown"):
            print(f"xcheck: {line[7:]}")
    found = {match.group(1): (int(match.group(2)), int(match.group(3)))
             for match in re.finditer(r"^XCHECK output (\w+) samples (\d+) unknown (\d+)", text, re.M)}
    failures = []
    if code != 0:
        failures.append(f"the simulator exited with {code}, see {log}")
    if not re.search(r"^XCHECK done", text, re.M):
        failures.append(f"the run did not reach its end, see {log}")
    missing = [name for name in OUTPUTS if name not in found]
    if missing:
        failures.append(f"no samples of {', '.join(missing)}")
    samples = sum(count for count, _ in found.values())
    unknown = sum(count for _, count in found.values())
    for name in OUTPUTS:
        if name in found:
            count, bad = found[name]
            print(f"xcheck: {name:14s} {count:6d} samples, {bad:6d} unknown", flush=True)
            if count == 0:
                failures.append(f"{name} was never sampled")
            if bad:
                failures.append(f"{name} is unknown in {bad} of {count} samples")

    # Verdict
    for failure in failures:
        print(f"xcheck: FAIL {failure}")
    figure = f"{unknown} unknown of {samples} samples on {len(found)} outputs of {label}"
    if failures:
        print(f"XCHECK FAIL: {figure}")
        return 1
    print(f"XCHECK PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
