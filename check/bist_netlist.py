#!/usr/bin/env python3
"""Memory BIST on a netlist in simulation."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulate  # noqa: E402

HARNESS = [os.path.join("check", "check_tap.sv"), os.path.join("check", "check_apb.sv"),
           os.path.join("check", "bist_tb.sv")]
IDCODE = 0x14C5A001
ID = 0x4C5A0001
TOP = "bist_tb"

# Macros in BIST order: instance, cell, words, bits
MACROS = [(f"u_history.u_set{set_index}_bank{bank}.u_macro", "fakeram_256x128", 256, 128)
          for set_index in range(2) for bank in range(4)]
MACROS += [(f"u_desc_fifo.u_ram{index}.u_macro", "fakeregfile_128x64", 128, 64) for index in range(2)]
MACROS += [(f"u_in_buf.u_ram{index}.u_macro", "fakeregfile_64x64", 64, 64) for index in range(2)]

# Stuck bits: macro, bit, value, row (negative for every row)
STUCK_RUNS = [(6, 77, 1, 167), (11, 31, 0, -1), (8, 5, 0, 85)]

MARCH_C_MINUS = [("up", ["w0"]), ("up", ["r0", "w1"]), ("up", ["r1", "w0"]),
                 ("down", ["r0", "w1"]), ("down", ["r1", "w0"]), ("up", ["r0"])]


def march_first_failure(words, stuck_value, stuck_row):
    """Address of the first read of March C- that returns the stuck bit wrong."""
    memory = [0] * words
    for order, operations in MARCH_C_MINUS:
        addresses = range(words) if order == "up" else range(words - 1, -1, -1)
        for address in addresses:
            for operation in operations:
                value = int(operation[1])
                if operation[0] == "w":
                    memory[address] = value
                    continue
                read = stuck_value if stuck_row < 0 or stuck_row == address else memory[address]
                if read != value:
                    return address
    return None


def check_netlist_macros(path):
    with open(path) as handle:
        text = handle.read()
    missing = []
    for name, cell, _, _ in MACROS:
        if not re.search(rf"^\s*{cell}\s+\\?{re.escape(name)}\s*\(", text, re.M):
            missing.append(f"{name} ({cell})")
    return missing


def judge(text, failed, addresses, label):
    """Failures of one run against the expected fail flags and first failing addresses."""
    failures = []
    values = {}
    for line in text.splitlines():
        match = re.match(r"BIST (.*?) ([0-9a-fA-FxXzZ]+)(?: error ([01xXzZ]))?$", line)
        if match:
            values[match.group(1)] = (match.group(2), match.group(3))

    def number(key):
        if key not in values or not re.fullmatch(r"[0-9a-fA-F]+", values[key][0]):
            failures.append(f"{label}: {key} reads {values.get(key, ('nothing',))[0]}")
            return None
        return int(values[key][0], 16)

    if number("idcode") not in (None, IDCODE):
        failures.append(f"{label}: IDCODE reads {values['idcode'][0]}")
    if number("id") not in (None, ID):
        failures.append(f"{label}: ID reads {values['id'][0]}")
    mask = sum(1 << macro for macro in failed)
    for source, port in ((0, "apb"), (1, "tap")):
        first = number(f"{port} first_status")
        if first is not None and not first & 1:
            failures.append(f"{label}: the run started from {port.upper()} was not seen running ({first:08x})")
        expected = 0x2 | (0x4 if not failed else 0) | (source << 4) | (mask << 16)
        status = number(f"{port} status")
        if status is not None and status != expected:
            failures.append(f"{label}: BIST_STATUS after the {port.upper()} start reads {status:08x}, "
                            f"expected {expected:08x} (fail flags {mask:03x})")
        if values.get(f"{port} status", (None, None))[1] != "0":
            failures.append(f"{label}: the BIST_STATUS read after the {port.upper()} start ended with an error")
        for macro in range(len(MACROS)):
            address = number(f"{port} fail_addr {macro}")
            wanted = addresses.get(macro, 0)
            if address is not None and address != wanted:
                failures.append(f"{label}: BIST_FAIL_ADDR {macro} after the {port.upper()} start reads "
                                f"{address:08x}, expected {wanted:08x}")
    tap_status = number("tap_status")
    if tap_status is not None:
        expected = 0x2 | (0x4 if not failed else 0) | (mask << 4)
        for macro, address in addresses.items():
            expected |= address << (16 + 8 * macro)
        if tap_status != expected:
            failures.append(f"{label}: the TAP's BIST_STATUS reads {tap_status:028x}, expected {expected:028x}")
    if "BIST done" not in text:
        failures.append(f"{label}: the run did not reach its end")
    return failures


def run_case(arguments, files, gates, label, stuck, judge_as_pass):
    plusargs = []
    failed = []
    addresses = {}
    candidates = [None]
    if stuck:
        macro, bit, value, row = stuck
        name, _, words, bits = MACROS[macro]
        if not 0 <= bit < bits or not -1 <= row < words:
            return [f"{label}: bit {bit} or row {row} lies outside {name}"], ""
        address = march_first_failure(words, value, row)
        print(f"bist: {label}: macro {macro} ({name}) bit {bit} stuck at {value} in "
              f"{'row ' + str(row) if row >= 0 else 'every row'}, March C- fails first at address {address}",
              flush=True)
        plusargs = [f"+stuck_bit={bit}", f"+stuck_value={value}"] + ([f"+stuck_row={row}"] if row >= 0 else [])
        # The instance path that the macro model compares depends on how the simulator prints escaped names.
        candidates = [f"{TOP}.dut.{name}", f"{TOP}.dut.\\{name} "]
        if not judge_as_pass:
            failed = [macro]
            addresses = {macro: address}
        else:
            print(f"bist: {label}: judged as a run in which every macro passes", flush=True)
    log = os.path.join(arguments.out, f"bist_{label}.log")
    for candidate in candidates:
        extra = [f"+stuck_macro={candidate}"] if candidate else []
        text, code = simulate.run(TOP, files, plusargs + extra, gates, log, arguments.timeout)
        if not stuck or re.search(rf"^{re.escape(candidate.strip())}\s*: bit {stuck[1]} stuck", text, re.M):
            break
    else:
        return [f"{label}: the macro model never reported the stuck bit"], text
    failures = judge(text, failed, addresses, label)
    if code != 0:
        failures.append(f"{label}: the simulator exited with {code}")
    return failures, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-cells", default=os.path.join("build", "check", "kit_cells.v"))
    parser.add_argument("--stuck-only", action="store_true", help="run only the first stuck-bit case")
    parser.add_argument("--judge-as-pass", action="store_true", help="expect every macro to pass in the stuck runs")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # Find the twelve macros
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        print(f"bist: FAIL no netlist {arguments.netlist}")
        print("BIST FAIL: no netlist")
        return 1
    missing = check_netlist_macros(arguments.netlist)
    if missing:
        print(f"bist: FAIL the netlist lacks {', '.join(missing)}")
        print(f"BIST FAIL: {len(MACROS) - len(missing)} of {len(MACROS)} macros found")
        return 1
    print(f"bist: {len(MACROS)} macros found in {arguments.netlist}", flush=True)

    # Run BIST clean and with stuck bits, each started from APB and then from the TAP
    cases = [] if arguments.stuck_only else [("clean", None)]
    for macro, bit, value, row in STUCK_RUNS[:1] if arguments.stuck_only else STUCK_RUNS:
        cases.append((f"stuck_{macro}_{bit}_{value}", (macro, bit, value, row)))
    failures = []
    passed = 0
    try:
        kit_cells = simulate.build_kit_cells(arguments.kit_cells)
        files, gates = simulate.design_files(arguments.netlist, kit_cells)
        files = files + HARNESS
        for label, stuck in cases:
            found, text = run_case(arguments, files, gates, label, stuck, arguments.judge_as_pass)
            polls = re.findall(r"^BIST (\w+) polls (\d+)", text, re.M)
            print(f"bist: {label}: {', '.join(f'{port.upper()} run done after {count} polls' for port, count in polls)}"
                  f", {'right' if not found else 'WRONG'}", flush=True)
            failures += found
            passed += not found
    except simulate.SimulationError as error:
        failures.append(str(error))

    # Verdict
    for failure in failures:
        print(f"bist: FAIL {failure}")
    figure = (f"{passed} of {len(cases)} runs right on {len(MACROS)} macros, each started from APB and the TAP "
              f"({'clean and ' if not arguments.stuck_only else ''}{len(cases) - (not arguments.stuck_only)} with a stuck bit)")
    if failures:
        print(f"BIST FAIL: {figure}")
        return 1
    print(f"BIST PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
