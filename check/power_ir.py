#!/usr/bin/env python3
"""Power by group in decode, idle and scan shift, and static IR drop at the higher of decode and shift."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains as chain_trace  # noqa: E402
import netlist as nl  # noqa: E402
import scan_shift  # noqa: E402
import simulate  # noqa: E402

ROOT = simulate.ROOT
SUPPLY = 0.7
DROP_SHARE = 0.03
POWER_MARGIN = 1.25
RAILS = ("VDD", "VSS")
TCL = os.path.join(ROOT, "check", "power_ir.tcl")
CORPUS = os.path.join(ROOT, "tests", "cases", "corpus")
CORPUS_FILES = ("index.memh", "blocks.memh", "decoded.memh")

# Requirement figures for a macro that is accessed in every cycle of sustained decode
DECODE_MACRO_WATTS = {"fakeram_256x128": 4.0e-3, "fakeregfile_128x64": 1.5e-3, "fakeregfile_64x64": 1.5e-3}

# The grid is judged at decode and shift power, and idle power is only reported
IR_MODES = ("decode", "shift")
IDLE_LEAST_CYCLES = 2000
IDLE_HARNESS = [os.path.join("check", "power_idle_tb.sv")]

MODES = {
    "decode": {
        "label": "sustained decode",
        "sdc": os.path.join(ROOT, "constraints", "lzd_func.sdc"),
        "top": "power_decode_tb",
        "scope": "power_decode_tb/bench/dut",
        "harness": [os.path.join("rtl", "lzd_pkg.sv"), os.path.join("tb", "lzd_tb.sv"),
                    os.path.join("check", "power_decode_tb.sv")],
        "period_ps": 1000,
    },
    "idle_reset": {
        "label": "idle after reset",
        "sdc": os.path.join(ROOT, "constraints", "lzd_func.sdc"),
        "top": "power_idle_tb",
        "scope": "power_idle_tb/dut",
        "harness": IDLE_HARNESS,
        "period_ps": 1000,
        "window": "reset",
    },
    "idle_drained": {
        "label": "idle after a block",
        "sdc": os.path.join(ROOT, "constraints", "lzd_func.sdc"),
        "top": "power_idle_tb",
        "scope": "power_idle_tb/dut",
        "harness": IDLE_HARNESS,
        "period_ps": 1000,
        "window": "drained",
    },
    "shift": {
        "label": "scan shift",
        "sdc": os.path.join(ROOT, "constraints", "lzd_scan_shift.sdc"),
        "top": "power_shift_tb",
        "scope": "power_shift_tb/bench/dut",
        "harness": [os.path.join("check", "check_tap.sv"), os.path.join("check", "scan_shift_tb.sv"),
                    os.path.join("check", "power_shift_tb.sv")],
        "period_ps": 10000,
    },
}
IDLE_MODES = [mode for mode in MODES if mode.startswith("idle_")]


class CheckError(Exception):
    pass


def say(message):
    print(f"power_ir: {message}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    """Commit of the work tree, marked when tracked files differ from it."""
    try:
        head = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short=12", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"the commit of the work tree is unknown: {error}")
    return f"{head} with local changes" if changes else head


def shown(path):
    """Path from the work tree where it lies inside it"""
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} at {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"the {what} at {path} is empty")


# Simulation

def shift_plan(description, seed, fill, window):
    """Random bits into every chain, with the flop states after the fill and after the window."""
    models = [scan_shift.chain_model(chain) for chain in description["chains"]]
    cycles = fill + window + 2
    generator = random.Random(seed)
    inputs = [[generator.getrandbits(1) for _ in range(cycles)] for _ in models]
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
    flop_list = [(chain, position, flop) for chain, (flops, _) in enumerate(models)
                 for position, flop in enumerate(flops)]
    check_cycles = [fill, fill + window]
    states = []
    for cycle in check_cycles:
        value = 0
        for index, (chain, position, flop) in enumerate(flop_list):
            captured = inputs[chain][cycle - 1 - position] ^ flop["parity"]
            value |= (captured ^ flop["output_inverted"]) << index
        states.append(value)
    return vectors, states, check_cycles, flop_list


def trace_chains(netlist, arguments):
    """Chains of the netlist as the chain check describes them; its rules are not judged here."""
    try:
        library = nl.read_library(os.path.join(arguments.out, "library.json"))
        tracer = chain_trace.Tracer(netlist, library)
        chains = []
        for chain in range(scan_shift.CHAINS):
            cells, input_inverted = tracer.trace(chain)
            chains.append(chain_trace.describe(chain, cells, input_inverted))
    except chain_trace.ChainError as error:
        raise CheckError(f"the chains of the netlist cannot be traced: {error}")
    return {"netlist": arguments.netlist, "chains": chains}


def window_figures(text, mode):
    match = re.search(r"^POWER window start (\d+) ps end (\d+) ps cycles (\d+)$", text, re.M)
    if not match:
        raise CheckError(f"the {mode} log has no POWER window line")
    start, end, cycles = (int(group) for group in match.groups())
    if cycles <= 0 or end - start != cycles * MODES[mode]["period_ps"]:
        raise CheckError(f"the {mode} window runs from {start} to {end} ps, not {cycles} periods of "
                         f"{MODES[mode]['period_ps']} ps")
    return start, end, cycles


def judge_decode(text, code):
    failures = []
    if code != 0:
        failures.append(f"the simulator exited with {code}")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        failures.append("the workload did not pass on the netlist")
    if failures:
        raise CheckError("decode simulation: " + ", ".join(failures))
    start, end, cycles = window_figures(text, "decode")
    match = re.search(r"^POWER window input beats (\d+) output beats (\d+) output bytes (\d+) frames (\d+)$",
                      text, re.M)
    queued = re.search(r"^POWER window blocks still queued at the end (\d+)$", text, re.M)
    if not match or not queued:
        raise CheckError("the decode log has no window traffic lines")
    inputs, outputs, output_bytes, frames = (int(group) for group in match.groups())
    say(f"decode window of {cycles} core_clk cycles from {start / 1000:.1f} ns: {inputs} input beats, "
        f"{outputs} output beats, {output_bytes} bytes out ({output_bytes / cycles:.2f} per cycle), "
        f"{frames} frames ended, {queued.group(1)} blocks still queued at its end")
    if int(queued.group(1)) == 0 or inputs == 0 or outputs == 0:
        raise CheckError("the decode window was not sustained decode: the input ran dry or no output left")
    return {"start_ps": start, "end_ps": end, "cycles": cycles, "input_beats": inputs, "output_beats": outputs,
            "output_bytes": output_bytes, "blocks_queued_at_end": int(queued.group(1))}


def judge_shift(text, code):
    failures = []
    if code != 0:
        failures.append(f"the simulator exited with {code}")
    if not re.search(r"^SHIFT done", text, re.M):
        failures.append("the shift did not reach its end")
    if not re.search(r"^SHIFT test_mode 1$", text, re.M):
        failures.append("test_mode was not set through the TAP")
    for kind in ("scan_out bits", "flop states"):
        match = re.search(rf"^SHIFT {kind} (\d+) mismatches (\d+)", text, re.M)
        if not match:
            failures.append(f"no tally of {kind}")
        elif int(match.group(1)) == 0 or int(match.group(2)) != 0:
            failures.append(f"{match.group(2)} of {match.group(1)} {kind} wrong")
    if failures:
        raise CheckError("scan shift simulation: " + ", ".join(failures))
    start, end, cycles = window_figures(text, "shift")
    say(f"shift window of {cycles} cycles of 10 ns from {start / 1000:.1f} ns, every chain shifted as traced")
    return {"start_ps": start, "end_ps": end, "cycles": cycles}


def judge_idle(text, code, mode):
    failures = []
    if code != 0:
        failures.append(f"the simulator exited with {code}")
    failures += re.findall(r"^POWER idle FAIL (.*)$", text, re.M)
    verdict = re.search(r"^POWER idle (PASS|FAIL)$", text, re.M)
    if not verdict:
        failures.append("the harness gave no verdict")

    # Every window must be idle in every cycle, the dumped one and the other
    dumped = None
    for name in ("reset", "drained"):
        where = MODES[f"idle_{name}"]["label"][len("idle "):]
        match = re.search(rf"^POWER idle {name} window start (\d+) ps end (\d+) ps cycles (\d+) "
                          r"sampled (\d+)( dumped)?$", text, re.M)
        traffic = re.search(rf"^POWER idle {name} input valid (\d+) beats (\d+) output valid (\d+) beats (\d+) "
                            r"tms changes (\d+)$", text, re.M)
        if not match or not traffic:
            failures.append(f"no report of the window {where}")
            continue
        start, end, cycles, sampled = (int(group) for group in match.groups()[:4])
        counts = dict(zip(("input valid cycles", "input beats", "output valid cycles", "output beats",
                           "tms changes"), (int(group) for group in traffic.groups())))
        busy = [f"{value} {key}" for key, value in counts.items() if value]
        if sampled != cycles:
            busy.append(f"{sampled} of {cycles} cycles sampled")
        if busy:
            failures.append(f"the window {where} was not idle: " + ", ".join(busy))
        if cycles < IDLE_LEAST_CYCLES:
            failures.append(f"the window {where} has {cycles} cycles, fewer than {IDLE_LEAST_CYCLES}")
        if match.group(5):
            if name != MODES[mode]["window"]:
                failures.append(f"the window {where} was dumped")
            dumped = {"start_ps": start, "end_ps": end, "cycles": cycles,
                      **{key.replace(" ", "_"): value for key, value in counts.items()}}
    block = re.search(r"^POWER idle block of (\d+) input beats decoded to (\d+) output beats of (\d+) bytes "
                      r"with (\d+) mismatches in (\d+) cycles$", text, re.M)
    if not block:
        failures.append("no report of the decoded block")
    if verdict and verdict.group(1) == "FAIL" and not failures:
        failures.append("the harness failed")
    if failures:
        raise CheckError(f"{MODES[mode]['label']} simulation: " + "; ".join(failures))
    if dumped is None:
        raise CheckError(f"{MODES[mode]['label']} simulation: no window was dumped")
    if dumped["end_ps"] - dumped["start_ps"] != dumped["cycles"] * MODES[mode]["period_ps"]:
        raise CheckError(f"the window {MODES[mode]['label']} runs from {dumped['start_ps']} to {dumped['end_ps']} "
                         f"ps, not {dumped['cycles']} periods of {MODES[mode]['period_ps']} ps")
    dumped["block_output_bytes"] = int(block.group(3))
    say(f"{MODES[mode]['label']}: window of {dumped['cycles']} core_clk cycles from {dumped['start_ps'] / 1000:.1f} "
        f"ns; no stream valid, no beat and no TAP move in any cycle of either window; the block between them "
        f"decoded to {block.group(3)} bytes in {block.group(5)} cycles")
    return dumped


def simulate_mode(mode, arguments, plusargs, extra_files):
    files, gates = simulate.design_files(arguments.netlist, arguments.kit_cells)
    files = files + extra_files + MODES[mode]["harness"]
    log = os.path.join(arguments.out, f"{mode}_sim.log")
    text, code = simulate.run(MODES[mode]["top"], files, plusargs, gates, log, arguments.timeout)
    if mode in IDLE_MODES:
        return judge_idle(text, code, mode)
    return judge_decode(text, code) if mode == "decode" else judge_shift(text, code)


# Activity

def pin_aliases(netlist):
    """Instance pins of every scalar net, by the net's name in the dump."""
    aliases = {}
    for instance in netlist.instances.values():
        for pin, bits in instance.pins.items():
            for index, bit in enumerate(bits):
                if bit.startswith("1'b"):
                    continue
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                aliases.setdefault(nl.plain_name(bit), []).append((instance.name, name))
    return aliases


def prepare_vcd(raw, prepared, scope, aliases, window):
    """Give every instance pin its net's signal, and cut the dump at the end of the window."""
    with open(raw, "rb") as source:
        header = []
        while True:
            line = source.readline()
            if not line:
                raise CheckError(f"{raw} ends inside its header")
            header.append(line)
            if line.startswith(b"$enddefinitions"):
                break
        body_start = source.tell()

        # Find the variables of the design's own scope
        path = []
        close_at = None
        variables = []
        for index, line in enumerate(header):
            words = line.split()
            if words[:1] == [b"$scope"]:
                path.append(words[2].decode())
            elif words[:1] == [b"$upscope"]:
                if "/".join(path) == scope:
                    close_at = index
                path.pop()
            elif words[:1] == [b"$var"] and "/".join(path) == scope:
                variables.append((words[3], words[4].decode(), int(words[2])))
        if close_at is None or not variables:
            raise CheckError(f"{raw} has no scope {scope}")

        # Declare each instance pin under its net's code
        pins = {}
        linked = 0
        for code, name, width in variables:
            if width != 1:
                continue
            for instance, pin in aliases.get(name, ()):
                pins.setdefault(instance, []).append((pin, code))
                linked += 1
        added = []
        for instance, entries in pins.items():
            if any(character.isspace() for character in instance):
                raise CheckError(f"instance name {instance!r} cannot stand in a dump")
            added.append(f"$scope module {instance} $end\n".encode())
            for pin, code in entries:
                added.append(b"$var wire 1 " + code + f" {pin} $end\n".encode())
            added.append(b"$upscope $end\n")

        # Find the end of the window, where the harness turned the dump off
        first = source.readline()
        if not first.startswith(b"#") or int(first[1:]) != window["start_ps"]:
            raise CheckError(f"{raw} starts at {first.strip().decode(errors='replace')}, "
                             f"not at {window['start_ps']} ps")
        position = body_start
        source.seek(body_start)
        tail = b""
        off_at = None
        while off_at is None:
            block = source.read(1 << 24)
            if not block:
                raise CheckError(f"{raw} has no $dumpoff at the end of the window")
            found = (tail + block).find(b"\n$dumpoff")
            if found >= 0:
                off_at = position - len(tail) + found + 1
            tail = block[-16:]
            position += len(block)
        source.seek(max(body_start, off_at - (1 << 24)))
        before = source.read(off_at - source.tell())
        stamp = before.rfind(b"\n#")
        if stamp < 0:
            raise CheckError(f"{raw} has no time stamp before its $dumpoff")
        stamp_at = off_at - len(before) + stamp + 1
        end = int(before[stamp + 2:].split(b"\n", 1)[0])
        if end != window["end_ps"]:
            raise CheckError(f"{raw} is turned off at {end} ps, not at the window's end {window['end_ps']} ps")

        # Write the header with the pins and the window's changes
        with open(prepared, "wb") as out:
            out.writelines(header[:close_at] + added + header[close_at:])
            source.seek(body_start)
            left = stamp_at - body_start
            while left > 0:
                block = source.read(min(left, 1 << 24))
                if not block:
                    raise CheckError(f"{raw} ended while copying")
                out.write(block)
                left -= len(block)
            out.write(f"#{end}\n".encode())
    return linked


# Layout tool

def run_layout(arguments, step, name, settings):
    log = os.path.join(arguments.out, f"{name}.log")
    command = shlex.split(arguments.pnr_run) + [TCL]
    environment = dict(os.environ, POWER_STEP=step, **settings)
    with open(log + ".cmd", "w") as handle:
        handle.write(" ".join(f"{key}={value}" for key, value in sorted(settings.items())) + " "
                     + shlex.join(command) + "\n")
    say(f"{name}: layout tool starts, log {log}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=ROOT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: the layout tool did not end within {arguments.timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"{name}: the layout tool could not be started: {error}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("power_ir: "):
            say(f"{name}: {line[len('power_ir: '):]}")
    say(f"{name}: ended with exit {result.returncode} after {time.time() - start:.1f} s")
    return text, result.returncode


def unescape(name):
    """Instance name as the netlist writes it, from the timer's form."""
    return re.sub(r"\\(.)", r"\1", name)


def mode_power(arguments, mode, prepared, masters):
    for report in (f"{mode}_design.json", f"{mode}_instances.json"):
        if os.path.exists(os.path.join(arguments.out, report)):
            os.remove(os.path.join(arguments.out, report))
    settings = {"POWER_MODE": mode, "POWER_SDC": MODES[mode]["sdc"], "POWER_VCD": prepared,
                "POWER_SCOPE": scope_of(mode), "POWER_DB": arguments.odb, "POWER_OUT": arguments.out}
    text, code = run_layout(arguments, "power", f"{mode}_power", settings)
    if code != 0:
        raise CheckError(f"{mode} power: the layout tool exited with {code}: {last_error(text)}")

    # Check the annotation of the window
    # The timer takes a clock gate's clock pin at the constraint's rate, not the dump's, so the two must agree.
    mismatched = re.findall(r"^\[WARNING STA-1452\] (.*)$", text, re.M)
    if mismatched:
        raise CheckError(f"{mode} power: the simulated clocks differ from the constraints: {mismatched[0]}")
    annotated = re.findall(r"^Annotated (\d+) pin activities\.$", text, re.M)
    counts = re.search(rf"^power_ir: {mode} pins (\d+) ports (\d+)$", text, re.M)
    if len(annotated) != 1 or not counts:
        raise CheckError(f"{mode} power: the log has no count of annotated pins")
    terminals = int(counts.group(1)) + int(counts.group(2))
    share = int(annotated[0]) / terminals
    say(f"{mode}: {annotated[0]} of {terminals} pins and ports take the simulated activity ({100 * share:.1f}%)")
    if share < arguments.least_annotated:
        raise CheckError(f"{mode} power: only {100 * share:.1f}% of the pins take the simulated activity")

    # Read the groups and the instances
    try:
        with open(os.path.join(arguments.out, f"{mode}_design.json")) as handle:
            design = json.load(handle)
        with open(os.path.join(arguments.out, f"{mode}_instances.json")) as handle:
            instances = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{mode} power: unreadable power report: {error}")
    if "Total" not in design or not instances:
        raise CheckError(f"{mode} power: the power report has no total or no instances")
    powers = {}
    for entry in instances:
        if entry["name"] in powers:
            raise CheckError(f"{mode} power: instance {entry['name']} is listed twice")
        powers[entry["name"]] = float(entry["total"])
    listed = sum(powers.values())
    if abs(listed - design["Total"]["total"]) > 1e-3 * design["Total"]["total"]:
        raise CheckError(f"{mode} power: the instances add up to {listed:.6g} W, the design total is "
                         f"{design['Total']['total']:.6g} W")

    # Take the requirement figures for the macros in decode
    macros = {name: masters[unescape(name)] for name in powers if masters.get(unescape(name)) in nl.MACROS}
    if len(macros) != sum(1 for master in masters.values() if master in nl.MACROS):
        raise CheckError(f"{mode} power: {len(macros)} macros in the power report, "
                         f"{sum(1 for master in masters.values() if master in nl.MACROS)} in the netlist")
    library_macros = sum(powers[name] for name in macros)
    if mode == "decode":
        for name, master in macros.items():
            powers[name] = DECODE_MACRO_WATTS[master]
    total = sum(powers.values())
    macro_total = sum(powers[name] for name in macros)
    groups = {group: values["total"] for group, values in design.items() if group != "Total"}

    # Split the standard cells by the timer's groups, which must hold every cell but the macros
    try:
        by_group = {"clock": groups["Clock"], "registers": groups["Sequential"], "other": groups["Combinational"]}
    except KeyError as error:
        raise CheckError(f"{mode} power: the power report has no group {error}")
    cells = total - macro_total
    tolerance = 1e-3 * design["Total"]["total"]
    if abs(groups.get("Macro", 0.0) - library_macros) > tolerance or abs(sum(by_group.values()) - cells) > tolerance:
        raise CheckError(f"{mode} power: the groups do not split the design at its macros: clock, register and "
                         f"other cells add up to {sum(by_group.values()):.6g} W against {cells:.6g} W, macros "
                         f"{groups.get('Macro', 0.0):.6g} W against {library_macros:.6g} W")
    by_group.update(cells=cells, macros=macro_total, total=total)
    say(f"{mode}: clock tree {1000 * by_group['clock']:.2f} mW, registers {1000 * by_group['registers']:.2f} mW, "
        f"other cells {1000 * by_group['other']:.2f} mW, macros {1000 * macro_total:.2f} mW "
        f"({'requirement figures' if mode == 'decode' else 'Liberty'}), total {1000 * total:.2f} mW")
    return {"total": total, "groups": groups, "by_group": by_group, "liberty_total": design["Total"]["total"],
            "macros": macro_total, "macros_liberty": library_macros,
            "macro_count": len(macros), "annotated_share": share, "instances": powers}


def scope_of(mode):
    return MODES[mode]["scope"]


def feed_grid(arguments):
    settings = {"POWER_DB": arguments.odb, "POWER_OUT": arguments.out, "POWER_SUPPLY": str(SUPPLY)}
    for rail in RAILS:
        for stale in (f"{rail}.vsrc", f"{rail}.voltages.csv"):
            if os.path.exists(os.path.join(arguments.out, stale)):
                os.remove(os.path.join(arguments.out, stale))
    text, code = run_layout(arguments, "grid", "grid", settings)
    faults = []
    for rail in RAILS:
        match = re.search(rf"^power_ir: {rail} has (\d+) M9 pins, (\d+) M8 straps and (\d+) sources$", text, re.M)
        if not match:
            faults.append(f"{rail}: the grid step did not count the sources")
        elif int(match.group(3)) == 0:
            faults.append(f"{rail}: its {match.group(1)} M9 pins meet no M8 strap of the grid, so no source feeds it")
        elif not re.search(rf"^power_ir: {rail} grid is connected$", text, re.M):
            found = re.search(rf"^power_ir: {rail} grid check failed: (.*)$", text, re.M)
            loose = len(re.findall(rf"Unconnected shape on net {rail} ", text))
            faults.append(f"{rail}: the grid is not connected, {loose} shapes are loose "
                          f"({found.group(1) if found else 'no check result'})")
    if code != 0 and not faults:
        faults.append(f"grid: the layout tool exited with {code}: {last_error(text)}")
    if faults:
        raise CheckError("; ".join(faults))


def last_error(text):
    lines = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
    return lines[-1] if lines else "no error line"


def grid_drop(arguments, powers):
    path = os.path.join(arguments.out, "instance_power.txt")
    with open(path, "w") as handle:
        for name, watts in powers.items():
            if re.search(r"[\s{}\"]", name):
                raise CheckError(f"instance name {name!r} cannot be passed to the layout tool")
            handle.write(f"{name} {POWER_MARGIN * watts:.9g}\n")
    settings = {"POWER_INSTANCES": path, "POWER_DB": arguments.odb, "POWER_OUT": arguments.out,
                "POWER_SUPPLY": str(SUPPLY)}
    text, code = run_layout(arguments, "ir", "ir", settings)
    if code != 0:
        raise CheckError(f"IR: the layout tool exited with {code}: {last_error(text)}")
    resistances = re.findall(r"^power_ir: resistance (\S+) (ROUTING|CUT) (\S+)$", text, re.M)
    set_total = re.search(r"^power_ir: set the power of (\d+) instances, (\S+) W in all$", text, re.M)
    if not set_total or not resistances:
        raise CheckError("IR: the log has no instance powers or no resistances")

    # Worst drop of each rail
    results = {}
    reports = re.split(r"^########## IR report #+$", text, flags=re.M)[1:]
    for rail in RAILS:
        fields = None
        for report in reports:
            found = dict((key.strip(), value.strip()) for key, value in
                         re.findall(r"^([A-Za-z ]+?)\s*:\s*(.+)$", report.split("######")[0], re.M))
            if found.get("Net") == rail:
                fields = found
        if fields is None:
            raise CheckError(f"{rail}: no IR report in the log")
        try:
            solved_drop = float(fields["Worstcase IR drop"].split()[0])
            solved_power = float(fields["Total power"].split()[0])
        except (KeyError, ValueError):
            raise CheckError(f"{rail}: the IR report cannot be read: {fields}")
        if abs(solved_power - float(set_total.group(2))) > 0.01 * float(set_total.group(2)):
            raise CheckError(f"{rail}: the solver took {solved_power:.4g} W, {set_total.group(2)} W was set")

        # The solver prints three digits, so the worst instance pin wins where it reads higher
        worst = worst_pin(os.path.join(arguments.out, f"{rail}.voltages.csv"), rail)
        drop = max(solved_drop, worst["drop_V"])
        results[rail] = {"drop_V": drop, "percent": 100 * drop / SUPPLY, "solver_drop_V": solved_drop,
                         "worst_pin": worst}
    return results, [(layer, kind, float(value)) for layer, kind, value in resistances]


def worst_pin(path, rail):
    if not os.path.isfile(path):
        raise CheckError(f"{rail}: the solver wrote no voltages")
    worst = None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
                drop = SUPPLY - volts if rail == "VDD" else volts
                if worst is None or drop > worst["drop_V"]:
                    worst = {"drop_V": drop, "instance": row["Instance"], "layer": row["Layer"],
                             "x": float(row["X location"]), "y": float(row["Y location"])}
            except (KeyError, ValueError):
                raise CheckError(f"{rail}: unreadable voltage row {row}")
    if worst is None:
        raise CheckError(f"{rail}: the voltage file lists no pin")
    return worst


# Report

def write_report(arguments, identity, windows, modes, higher, rails, resistances, failures):
    limit = 1000 * DROP_SHARE * SUPPLY
    settle = arguments.settle_cycles
    lines = ["Power and static IR drop", "========================", ""]
    if identity:
        lines += [f"The block was measured on ``{identity['database']}`` (SHA-256 "
                  f"``{identity['database_sha'][:16]}``) and ``{identity['netlist']}`` (SHA-256 "
                  f"``{identity['netlist_sha'][:16]}``) at commit {identity['commit']}. Each rail may drop at most "
                  f"{100 * DROP_SHARE:.0f}% of {SUPPLY} V ({limit:.1f} mV) at {POWER_MARGIN} times the higher of "
                  "decode and scan shift power.", ""]
    else:
        lines += ["The run could not be named, so nothing was measured.", ""]
    if windows:
        lines += ["Each mode's activity is a zero-delay simulation of the netlist over the window, read by the timer "
                  "at the typical corner with the extracted parasitics. In sustained decode every macro is accessed "
                  "and takes the requirement figure (4 mW for each 256x128 macro, 1.5 mW for each 1R1W register "
                  "file). In the idle windows the clocks run at their constraint periods, the streams, APB and TAP "
                  "carry no traffic and the ring inputs are held at zero. There and in scan shift the macros are not "
                  "accessed and keep their Liberty power, which charges every edge of each macro clock.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Mode", "     - Window"]
        for mode, window in sorted(windows.items(), key=lambda item: list(MODES).index(item[0])):
            text = f"{window['cycles']} cycles from {window['start_ps'] / 1000:.1f} ns"
            if mode == "decode":
                text += f", {window['output_bytes']} bytes out"
            elif mode == "idle_drained":
                text += f", {settle} cycles after a {window['block_output_bytes']}-byte frame left"
            elif mode == "idle_reset":
                text += f", {settle} cycles after reset"
            lines += [f"   * - {MODES[mode]['label'].capitalize()}", f"     - {text}"]
        lines.append("")
        if any(mode in windows for mode in IDLE_MODES):
            lines += ["No stream was valid and no beat passed in any cycle of either idle window.", ""]
    if modes:
        shown_modes = [mode for mode in MODES if mode in modes]
        rows = (("clock", "Clock tree"), ("registers", "Registers"), ("other", "Other cells"),
                ("cells", "Standard cells"), ("macros", "Macros"), ("total", "Total"))
        lines += [".. list-table:: Power by group (mW)", "   :header-rows: 1", "", "   * - Group"]
        lines += [f"     - {MODES[mode]['label'].capitalize()}" for mode in shown_modes]
        for key, label in rows:
            lines.append(f"   * - {label}")
            lines += [f"     - {1000 * modes[mode]['by_group'][key]:.2f}" for mode in shown_modes]
        lines += ["", "The clock tree, register and other-cell groups are the timer's Clock, Sequential and "
                  "Combinational groups. The macros of sustained decode are given at the requirement figures, "
                  "and their Liberty power there was "
                  + (f"{1000 * modes['decode']['macros_liberty']:.2f} mW." if "decode" in modes else "not read."), ""]
    if higher:
        lines += [f"{MODES[higher]['label'].capitalize()} is the higher, so each instance takes {POWER_MARGIN} times "
                  f"its power in that mode ({1000 * POWER_MARGIN * modes[higher]['total']:.2f} mW in all). Each rail "
                  "is fed at every crossing of its own M9 pins with its M8 straps.", ""]
    if rails:
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - Rail", "     - Worst drop (mV)", "     - Share of supply", "     - Worst instance pin",
                  "     - Result"]
        for rail, figures in rails.items():
            pin = figures["worst_pin"]
            lines += [f"   * - {rail}", f"     - {1000 * figures['drop_V']:.2f}", f"     - {figures['percent']:.2f}%",
                      f"     - ``{pin['instance']}`` on {pin['layer']} at ({pin['x']:.2f}, {pin['y']:.2f}) um",
                      "     - " + ("pass" if 1000 * figures["drop_V"] <= limit else "fail")]
        lines.append("")
    if resistances:
        lines += ["Resistances in use (ohm per square for metal, ohm per cut for vias): "
                  + ", ".join(f"{layer} {value:.4g}" for layer, _, value in resistances) + ".", ""]
    if failures:
        lines += ["Failures:", ""] + [f"- {failure}" for failure in failures] + [""]
    path = os.path.join(arguments.out, "power_ir.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    summary = {"identity": identity, "windows": windows, "higher": higher, "failures": failures,
               "modes": {mode: {key: value for key, value in figures.items() if key != "instances"}
                         for mode, figures in modes.items()},
               "rails": rails, "resistances": resistances, "limit_mV": limit}
    with open(os.path.join(arguments.out, "power_ir.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", help="chains.json of the netlist; without it the chains are traced here")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pnr-run", required=True, help="command line of the layout tool")
    parser.add_argument("--kit-cells", required=True)
    parser.add_argument("--decode-cycles", type=int, default=5000)
    parser.add_argument("--settle-cycles", type=int, default=200)
    parser.add_argument("--shift-cycles", type=int, default=1000)
    parser.add_argument("--idle-cycles", type=int, default=IDLE_LEAST_CYCLES)
    parser.add_argument("--idle-bad-cycle", type=int,
                        help="send one input beat in this cycle of each idle window, which must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="layout sessions side by side")
    parser.add_argument("--least-annotated", type=float, default=0.95)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    for name in ("netlist", "odb", "chains", "out", "kit_cells"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("power_ir.rst", "power_ir.json"):
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))

    start = time.time()
    identity = {}
    windows = {}
    modes = {}
    higher = None
    rails = {}
    resistances = []
    failures = []
    try:
        # Check the inputs and name the run
        need_file(arguments.netlist, "netlist")
        need_file(arguments.odb, "layout database")
        if arguments.chains:
            need_file(arguments.chains, "chain description")
        need_file(TCL, "layout script")
        for mode in MODES.values():
            need_file(mode["sdc"], "constraint file")
            for path in mode["harness"]:
                need_file(os.path.join(ROOT, path), "harness file")
        for name in CORPUS_FILES:
            need_file(os.path.join(CORPUS, name), "workload corpus file")
        if not os.environ.get("PLATFORM_DIR") or not os.environ.get("ASAP7_USE_VT"):
            raise CheckError("PLATFORM_DIR and ASAP7_USE_VT are not set; run the check through make")
        identity = {"database": shown(arguments.odb), "database_sha": digest(arguments.odb),
                    "netlist": shown(arguments.netlist), "netlist_sha": digest(arguments.netlist),
                    "commit": commit()}
        say(f"database {identity['database']} (SHA-256 {identity['database_sha'][:16]}), netlist "
            f"{identity['netlist']} (SHA-256 {identity['netlist_sha'][:16]}), commit {identity['commit']}")

        # Check the grid and place its sources before any long step
        feed_grid(arguments)

        # Read the netlist and the chains
        say(f"reading {identity['netlist']}")
        netlist = nl.read_netlist(arguments.netlist)
        masters = {name: instance.cell for name, instance in netlist.instances.items()}
        aliases = pin_aliases(netlist)
        raw = {mode: os.path.join(arguments.out, f"{mode}_raw.vcd") for mode in MODES}
        for path in raw.values():
            if os.path.exists(path):
                os.remove(path)

        # Simulate the idle windows first, which need no chains and fail fast on a busy window
        # Each run makes and checks both windows and dumps one of them.
        simulate.build_kit_cells(arguments.kit_cells)
        say(f"simulating two idle windows of {arguments.idle_cycles} cycles, after reset and after a block")
        for mode in IDLE_MODES:
            plusargs = [f"+power_vcd={raw[mode]}", f"+power_window={MODES[mode]['window']}",
                        f"+power_settle={arguments.settle_cycles}", f"+power_cycles={arguments.idle_cycles}"]
            if arguments.idle_bad_cycle is not None:
                plusargs.append(f"+power_bad_cycle={arguments.idle_bad_cycle}")
            windows[mode] = simulate_mode(mode, arguments, plusargs, [])

        # Read the chains
        if arguments.chains:
            with open(arguments.chains) as handle:
                description = json.load(handle)
            if len(description.get("chains", [])) != scan_shift.CHAINS:
                raise CheckError(f"{arguments.chains} describes {len(description.get('chains', []))} chains, "
                                 f"not {scan_shift.CHAINS}")
            if description.get("netlist_sha256") != identity["netlist_sha"]:
                say(f"note: the chains were traced on {description.get('netlist')}, not on this netlist")
        else:
            say("tracing the scan chains of the netlist")
            description = trace_chains(netlist, arguments)
        fill = max(chain["length"] for chain in description["chains"])

        # Simulate the shift and decode windows
        vectors, states, check_cycles, flop_list = shift_plan(description, arguments.seed, fill,
                                                              arguments.shift_cycles)
        plan_folder = os.path.join(arguments.out, "shift_plan")
        vector_file, state_file, plan_file = scan_shift.write_plan(plan_folder, vectors, states, check_cycles,
                                                                   flop_list)
        say(f"simulating {arguments.shift_cycles} shift cycles after a fill of {fill}, then "
            f"{arguments.decode_cycles} cycles of sustained decode")
        plusargs = {
            "shift": [f"+vectors={vector_file}", f"+states={state_file}", f"+power_vcd={raw['shift']}",
                      f"+power_fill={fill}", f"+power_cycles={arguments.shift_cycles}"],
            "decode": ["+test=workload", f"+power_vcd={raw['decode']}", f"+power_settle={arguments.settle_cycles}",
                       f"+power_cycles={arguments.decode_cycles}"],
        }
        for mode in ("shift", "decode"):
            windows[mode] = simulate_mode(mode, arguments, plusargs[mode], [plan_file] if mode == "shift" else [])

        # Prepare the dumps for the timer
        prepared = {}
        for mode in MODES:
            prepared[mode] = os.path.join(arguments.out, f"{mode}.vcd")
            linked = prepare_vcd(raw[mode], prepared[mode], scope_of(mode), aliases, windows[mode])
            say(f"{mode}: {linked} instance pins take their net's signal in {os.path.basename(prepared[mode])} "
                f"({os.path.getsize(prepared[mode]) / 1e6:.0f} MB)")
            os.remove(raw[mode])

        # Power of each mode
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {mode: pool.submit(mode_power, arguments, mode, prepared[mode], masters) for mode in MODES}
            errors = []
            for mode, future in futures.items():
                try:
                    modes[mode] = future.result()
                except CheckError as error:
                    errors.append(str(error))
            if errors:
                raise CheckError("; ".join(errors))
        for path in prepared.values():
            os.remove(path)
        higher = max(IR_MODES, key=lambda mode: modes[mode]["total"])
        powers = modes[higher]["instances"]
        say(", ".join(f"{mode} {1000 * modes[mode]['total']:.2f} mW" for mode in MODES)
            + f": {MODES[higher]['label']} is the higher of decode and shift")

        # Drop of each rail at the margin over the higher mode
        say(f"solving both rails at {POWER_MARGIN} x {1000 * modes[higher]['total']:.2f} mW = "
            f"{1000 * POWER_MARGIN * modes[higher]['total']:.2f} mW")
        rails, resistances = grid_drop(arguments, powers)
        limit = DROP_SHARE * SUPPLY
        for rail, figures in rails.items():
            pin = figures["worst_pin"]
            say(f"{rail}: worst drop {1000 * figures['drop_V']:.2f} mV ({figures['percent']:.2f}% of {SUPPLY} V), "
                f"worst instance pin {pin['instance']} on {pin['layer']} at ({pin['x']:.2f}, {pin['y']:.2f}) um "
                f"at {1000 * pin['drop_V']:.2f} mV")
            if figures["drop_V"] > limit:
                failures.append(f"{rail} drops {1000 * figures['drop_V']:.2f} mV ({figures['percent']:.2f}%), "
                                f"over {1000 * limit:.1f} mV ({100 * DROP_SHARE:.0f}%)")
    except (CheckError, simulate.SimulationError, nl.NetlistError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))
        if isinstance(error, (OSError, ValueError, KeyError)):
            failures[-1] = f"{type(error).__name__}: {error}"

    # Verdict
    try:
        write_report(arguments, identity, windows, modes, higher, rails, resistances, failures)
    except OSError as error:
        failures.append(f"the report could not be written: {error}")
    for failure in failures:
        say(f"FAIL {failure}")
    figure = ", ".join(f"{rail} {1000 * figures['drop_V']:.2f} mV ({figures['percent']:.2f}%)"
                       for rail, figures in rails.items()) or "no drop measured"
    if higher:
        figure += (f" at {POWER_MARGIN} x {MODES[higher]['label']} power "
                   f"{1000 * modes[higher]['total']:.2f} mW")
    if identity:
        figure += f" on {identity['database']} ({identity['database_sha'][:16]}, commit {identity['commit']})"
    say(f"took {time.time() - start:.0f} s")
    if failures:
        print(f"POWER IR FAIL: {figure}")
        return 1
    print(f"POWER IR PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
