"""Flat gate-level netlist and cell library reader."""

import glob
import gzip
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def plain_name(name):
    """Instance or net name without Verilog escaping."""
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' near: {context}")
        self.position += 1
        return token

    def expression(self, netlist):
        """Bits of one connection, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(netlist)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation near '{separator}'")
        if re.fullmatch(r"\d+'.*", token):
            return constant_bits(token)
        name = token
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in netlist.widths:
            msb, lsb = netlist.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def declaration(self, netlist, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            if msb is not None:
                netlist.widths[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                netlist.ports[name] = (kind, msb, lsb)
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return netlist
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(netlist, token)
            elif token == "assign":
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            else:
                cell = token
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters on cell {cell} are not expected")
                name = plain_name(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(netlist)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in netlist.instances:
                    raise NetlistError(f"{self.path}: instance {name} appears twice")
                netlist.instances[name] = Instance(name, cell, pins)


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    netlist = Parser(text, path).parse()
    if not netlist.instances:
        raise NetlistError(f"{path}: no instances")
    return netlist


def platform_folder():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return platform


def read_liberty_file(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = {"area": None, "pins": {}, "clock": [], "kind": "logic", "function": {}}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"area\s*:\s*([\d.eE+-]+)", line)
            if match and cell["area"] is None:
                cell["area"] = float(match.group(1))
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
                continue
            if re.match(r"clock\s*:\s*true", line) and pin is not None:
                cell["clock"].append(pin)
                continue
            match = re.match(r"function\s*:\s*\"(.*)\"", line)
            if match and pin is not None:
                cell["function"][pin] = match.group(1)
                continue
            match = re.match(r"(ff|latch|clock_gating_integrated_cell)\b", line)
            if match:
                cell["kind"] = match.group(1)


LIBRARY_FORMAT = 2
PHYSICAL_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def read_library(cache=None):
    """Area, pin directions, clock pins and kind of every kit cell and macro."""
    if cache and os.path.isfile(cache):
        with open(cache) as handle:
            stored = json.load(handle)
        if stored.get("format") == LIBRARY_FORMAT:
            return stored["cells"]
    folder = os.path.join(platform_folder(), "lib", "NLDM")
    paths = []
    for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")):
        for vt in ("RVT", "LVT", "SLVT"):
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib*"))
            if len(found) != 1:
                raise NetlistError(f"no single Liberty file for {group} {vt} in {folder}")
            paths += found
    paths += [os.path.join(folder, f"{name}.lib") for name in MACROS]
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no Liberty file {path}")
        read_liberty_file(path, cells)
    for name in MACROS:
        if name not in cells:
            raise NetlistError(f"macro {name} is missing from its Liberty file")
    for name in PHYSICAL_CELLS:
        for suffix in ("R", "L", "SL"):
            cells.setdefault(f"{name}_ASAP7_75t_{suffix}",
                             {"area": 0.0, "pins": {}, "clock": [], "kind": "physical", "function": {}})
    if cache:
        os.makedirs(os.path.dirname(cache), exist_ok=True)
        with open(cache, "w") as handle:
            json.dump({"format": LIBRARY_FORMAT, "cells": cells}, handle)
    return cells


def read_lef_sizes():
    """Cell sizes in um from the kit's and the macros' LEF."""
    folder = os.path.join(platform_folder(), "lef")
    paths = glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef"))
    paths += [os.path.join(folder, f"{name}.lef") for name in MACROS]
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
    if not sizes:
        raise NetlistError(f"no LEF sizes in {folder}")
    return sizes


class Connectivity:
    """Drivers and loads of every net bit."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.unknown_cells = set()
        for name, (direction, msb, lsb) in netlist.ports.items():
            for bit in netlist.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        for instance in netlist.instances.values():
            cell = library.get(instance.cell)
            if cell is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                for index, bit in enumerate(bits):
                    bit = netlist.canonical(bit)
                    terminal = (instance.name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    if direction == "output":
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers: {self.driver[bit]} and {terminal}")
                        self.driver[bit] = terminal
                    else:
                        self.loads.setdefault(bit, []).append(terminal)
        if self.unknown_cells:
            raise NetlistError(f"cells without a library entry: {sorted(self.unknown_cells)[:10]}")

    def net(self, instance, pin):
        bits = self.netlist.instances[instance].pins.get(pin)
        if not bits:
            return None
        return self.netlist.canonical(bits[0])


def fail(message):
    print(message, flush=True)
    sys.exit(1)
