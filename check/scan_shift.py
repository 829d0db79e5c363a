#!/usr/bin/env python3
"""Gate-level scan shift through every chain."""

import argparse
import hashlib
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulate  # noqa: E402

CHAINS = 16
IDCODE = 0x14C5A001
IR_CAPTURE = "0001"
HARNESS = [os.path.join("check", "check_tap.sv"), os.path.join("check", "scan_shift_tb.sv")]
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def reference(net):
    return net if SIMPLE_NAME.fullmatch(net) else f"\\{net} "


def chain_model(chain):
    """Flops of a chain with the inversion in front of the first and behind each."""
    front = chain["scan_in_inverted"]
    flops = []
    for cell in chain["cells"]:
        if cell["kind"] == "flop":
            flops.append({"name": cell["name"], "net": cell["output_net"], "inverting": cell["inverting"],
                          "output_inverted": cell["output"] == "QN"})
        elif flops:
            flops[-1]["inverting"] ^= cell["inverting"]
        else:
            front ^= cell["inverting"]
    # Parity of the path from scan_in to each flop's scan input
    parity = front
    for flop in flops:
        flop["parity"] = parity
        parity ^= flop["inverting"]
    return flops, parity


def make_plan(description, seed):
    """Shift vectors, expected scan_out bits and expected flop states."""
    models = [chain_model(chain) for chain in description["chains"]]
    longest = max(len(flops) for flops, _ in models)
    generator = random.Random(seed)
    segments = [
        ("random", lambda t: generator.getrandbits(1)),
        ("zeros", lambda t: 0),
        ("0011", lambda t: (t // 2) % 2),
        ("random", lambda t: generator.getrandbits(1)),
    ]
    cycles = len(segments) * longest
    inputs = [[0] * cycles for _ in range(CHAINS)]
    for chain in range(CHAINS):
        for cycle in range(cycles):
            inputs[chain][cycle] = segments[cycle // longest][1](cycle)

    # scan_out before the capturing edge of cycle t shows the bit shifted in at t - L
    vectors = []
    for cycle in range(cycles):
        scan_in = expected = mask = 0
        for chain, (flops, out_parity) in enumerate(models):
            scan_in |= inputs[chain][cycle] << chain
            source = cycle - len(flops)
            if source >= 0:
                mask |= 1 << chain
                expected |= (inputs[chain][source] ^ out_parity) << chain
        vectors.append((scan_in, expected, mask))

    # Flop k holds the bit shifted in at t - 1 - k after the path's inversions
    flop_list = [(chain, position, flop) for chain, (flops, _) in enumerate(models) for position, flop in enumerate(flops)]
    check_cycles = [longest * (index + 1) for index in range(len(segments) - 1)]
    states = []
    for cycle in check_cycles:
        value = 0
        for index, (chain, position, flop) in enumerate(flop_list):
            captured = inputs[chain][cycle - 1 - position] ^ flop["parity"]
            value |= (captured ^ flop["output_inverted"]) << index
        states.append(value)
    return vectors, states, check_cycles, flop_list, [name for name, _ in segments]


def write_plan(folder, vectors, states, check_cycles, flop_list):
    os.makedirs(folder, exist_ok=True)
    vector_file = os.path.join(folder, "scan_shift_vectors.hex")
    state_file = os.path.join(folder, "scan_shift_states.hex")
    plan_file = os.path.join(folder, "scan_shift_plan.sv")
    with open(vector_file, "w") as handle:
        for scan_in, expected, mask in vectors:
            handle.write(f"{scan_in:04x}{expected:04x}{mask:04x}\n")
    digits = (len(flop_list) + 3) // 4
    with open(state_file, "w") as handle:
        for value in states:
            handle.write(f"{value:0{digits}x}\n")
    with open(plan_file, "w") as handle:
        handle.write("// Scan shift plan\n\n")
        handle.write("package scan_shift_plan;\n")
        handle.write(f"  localparam int CYCLES = {len(vectors)};\n")
        handle.write(f"  localparam int FLOPS = {len(flop_list)};\n")
        handle.write(f"  localparam int CHECKS = {len(states)};\n")
        handle.write(f"  localparam int CHECK_CYCLES [CHECKS] = '{{{', '.join(str(c) for c in check_cycles)}}};\n")
        handle.write("endpackage\n\n")
        handle.write(f"module scan_shift_probe (\n  output wire [{len(flop_list) - 1}:0] state\n);\n\n")
        for index, (_, _, flop) in enumerate(flop_list):
            handle.write(f"  assign state[{index}] = scan_shift_tb.dut.{reference(flop['net'])};\n")
        handle.write("\nendmodule\n")
    return vector_file, state_file, plan_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json from the chain trace")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-cells", default=os.path.join("build", "check", "kit_cells.v"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # Read the chain description
    if not os.path.isfile(arguments.chains):
        print(f"scan_shift: FAIL no chain description {arguments.chains}")
        print("SCAN SHIFT FAIL: no chain description")
        return 1
    with open(arguments.chains) as handle:
        description = json.load(handle)
    lengths = [chain["length"] for chain in description["chains"]]
    if len(lengths) != CHAINS:
        print(f"scan_shift: FAIL the description has {len(lengths)} chains")
        print("SCAN SHIFT FAIL: incomplete chain description")
        return 1
    if not os.path.isfile(arguments.netlist):
        print(f"scan_shift: FAIL no netlist {arguments.netlist}")
        print("SCAN SHIFT FAIL: no netlist")
        return 1
    with open(arguments.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    print(f"scan_shift: chains of {min(lengths)} to {max(lengths)} flops traced on {description['netlist']}", flush=True)
    if digest != description["netlist_sha256"]:
        print(f"scan_shift: note: simulating {arguments.netlist}, which is not the netlist the chains were traced on",
              flush=True)

    # Write the plan and run it
    vectors, states, check_cycles, flop_list, segments = make_plan(description, arguments.seed)
    print(f"scan_shift: {len(vectors)} shift cycles of {', '.join(segments)} patterns, "
          f"flop states checked before cycles {check_cycles}", flush=True)
    vector_file, state_file, plan_file = write_plan(arguments.out, vectors, states, check_cycles, flop_list)
    try:
        kit_cells = simulate.build_kit_cells(arguments.kit_cells)
        files, gates = simulate.design_files(arguments.netlist, kit_cells)
        text, code = simulate.run("scan_shift_tb", files + [plan_file] + HARNESS,
                                  [f"+vectors={vector_file}", f"+states={state_file}"], gates,
                                  os.path.join(arguments.out, "scan_shift.log"), arguments.timeout)
    except simulate.SimulationError as error:
        print(f"scan_shift: FAIL {error}")
        print("SCAN SHIFT FAIL: no result")
        return 1

    # Judge the log
    failures = []
    if code != 0:
        failures.append(f"the simulator exited with {code}")
    if not re.search(r"^SHIFT done", text, re.M):
        failures.append("the run did not reach its end")
    match = re.search(r"^SHIFT idcode ([0-9a-fA-FxXzZ]+)", text, re.M)
    idcode = match.group(1) if match else None
    if idcode is None or not re.fullmatch(r"[0-9a-fA-F]+", idcode) or int(idcode, 16) != IDCODE:
        failures.append(f"IDCODE reads {idcode}, expected {IDCODE:08x}")
    match = re.search(r"^SHIFT ir capture (\S+)", text, re.M)
    if not match or match.group(1) != IR_CAPTURE:
        failures.append(f"the instruction register captured {match.group(1) if match else None}, expected {IR_CAPTURE}")
    match = re.search(r"^SHIFT test_mode (\S+)", text, re.M)
    if not match or match.group(1) != "1":
        failures.append(f"SCAN_CFG reads back {match.group(1) if match else None} after writing 1")
    for line in text.splitlines():
        found = re.match(r"SHIFT out cycle (\d+) chain (\d+) read (\S) expected (\S)", line)
        if found:
            cycle, chain = int(found.group(1)), int(found.group(2))
            print(f"scan_shift: scan_out[{chain}] in cycle {cycle} reads {found.group(3)}, expected {found.group(4)}")
        found = re.match(r"SHIFT state check (\d+) flop (\d+) read (\S) expected (\S)", line)
        if found:
            chain, position, flop = flop_list[int(found.group(2))]
            print(f"scan_shift: after load {int(found.group(1)) + 1} flop {position} of chain {chain} "
                  f"({flop['name']}) reads {found.group(3)} at its output, expected {found.group(4)}")
    counts = {}
    for kind in ("scan_out bits", "flop states"):
        match = re.search(rf"^SHIFT {kind} (\d+) mismatches (\d+)", text, re.M)
        if not match:
            failures.append(f"no tally of {kind}")
            continue
        counts[kind] = (int(match.group(1)), int(match.group(2)))
        print(f"scan_shift: {kind}: {counts[kind][0]} compared, {counts[kind][1]} wrong", flush=True)
        if counts[kind][0] == 0:
            failures.append(f"no {kind} compared")
        if counts[kind][1]:
            failures.append(f"{counts[kind][1]} of {counts[kind][0]} {kind} wrong")

    # Verdict
    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    out_bits = counts.get("scan_out bits", (0, 0))
    state_bits = counts.get("flop states", (0, 0))
    figure = (f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {out_bits[0] - out_bits[1]} of {out_bits[0]} "
              f"scan_out bits and {state_bits[0] - state_bits[1]} of {state_bits[0]} flop states right")
    if failures:
        print(f"SCAN SHIFT FAIL: {figure}")
        return 1
    print(f"SCAN SHIFT PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
