#!/usr/bin/env python3
"""Scan chains in IEEE 1450 STIL."""

import argparse
import json
import sys


class DescriptionError(Exception):
    pass


def quoted(name):
    if '"' in name:
        raise DescriptionError(f"{name} holds a double quote, which a STIL name can't")
    return f'"{name}"'


def scan_cells(chain):
    """Flops of a chain with an inversion mark after each one whose data reaches the next inverted.

    A lockup latch holds no shift bit, so it is no scan cell; an inversion behind it counts to the flop before it.
    """
    entry_inverted = chain["scan_in_inverted"]
    cells = []
    for cell in chain["cells"]:
        if cell["kind"] == "flop":
            cells.append([cell["name"], cell["inverting"]])
        elif cell["kind"] == "lockup latch":
            if not cell["inverting"]:
                continue
            if cells:
                cells[-1][1] = not cells[-1][1]
            else:
                entry_inverted = not entry_inverted
        else:
            raise DescriptionError(f"chain {chain['chain']}: {cell['name']} is a {cell['kind']}")
    return entry_inverted, cells


def check_chain(chain, entry_inverted, cells):
    if len(cells) != chain["length"]:
        raise DescriptionError(f"chain {chain['chain']} lists {len(cells)} flops for a length of {chain['length']}")
    parity = entry_inverted
    for _, inverting in cells:
        parity ^= inverting
    if parity != chain["scan_out_inverted"]:
        raise DescriptionError(f"chain {chain['chain']}: the inversions of its cells give "
                               f"{'an inverted' if parity else 'a true'} output, the trace "
                               f"{'an inverted' if chain['scan_out_inverted'] else 'a true'} one")
    latches = [cell["name"] for cell in chain["cells"] if cell["kind"] == "lockup latch"]
    if latches != chain["lockup_latches"]:
        raise DescriptionError(f"chain {chain['chain']}: lockup latches {latches} against {chain['lockup_latches']}")


def write_stil(description, path):
    chains = description["chains"]
    if len(chains) != description["chain_count"] or not chains:
        raise DescriptionError(f"{len(chains)} chains described for a count of {description['chain_count']}")
    enable = description["scan_enable"]
    clocks = description["shift_clocks"]
    setup = description["test_mode"]
    ins = [chain["scan_in"] for chain in chains]
    outs = [chain["scan_out"] for chain in chains]

    lines = ["STIL 1.0;", "", "Header {",
             '  Title "Veranda-LZD scan chains";',
             f'  Source "{description["netlist"]} SHA-256 {description["netlist_sha256"]}";',
             f"  Ann {{* Set test_mode first: TAP instruction {setup['instruction']} ({setup['name']}), data "
             f"{setup['data']}. Hold {enable} at 1 and shift at {description['shift_period_ns']:g} ns with "
             f"{' and '.join(clocks)} driven from one waveform. Every scan flop captures on the rising edge. *}}",
             "}", "", "Signals {"]
    lines += [f"  {quoted(name)} In;" for name in clocks + [enable] + ins]
    lines += [f"  {quoted(name)} Out;" for name in outs]
    lines += ["}", "", "SignalGroups {",
              f"  \"_si\" = '{' + '.join(quoted(name) for name in ins)}';",
              f"  \"_so\" = '{' + '.join(quoted(name) for name in outs)}';",
              "}", "", "ScanStructures {"]
    for chain in chains:
        entry_inverted, cells = scan_cells(chain)
        check_chain(chain, entry_inverted, cells)
        chain_clocks = list(dict.fromkeys(cell["clock"] for cell in chain["cells"] if cell["kind"] == "flop"))
        lines += [f'  ScanChain "chain{chain["chain"]}" {{',
                  f"    ScanLength {chain['length']};",
                  f"    ScanIn {quoted(chain['scan_in'])};",
                  f"    ScanOut {quoted(chain['scan_out'])};",
                  f"    ScanEnable {quoted(enable)};",
                  f"    ScanMasterClock {' '.join(quoted(clock) for clock in chain_clocks)};",
                  f"    ScanInversion {1 if chain['scan_out_inverted'] else 0};"]
        for change in chain["clock_changes"]:
            latch = next((cell for cell in chain["cells"] if cell["name"] == change["lockup_latch"]), None)
            if latch is None:
                raise DescriptionError(f"chain {chain['chain']} passes from {change['from']} to {change['to']} "
                                       f"after {change['after']} without a lockup latch")
            lines.append(f"    Ann {{* Lockup latch {latch['name']} ({latch['cell']}, clocked by "
                         f"{'inverted ' if latch['clock_inverted'] else ''}{latch['clock']}, open while that is low) "
                         f"lies between {change['after']} on {change['from']} and {change['before']} on "
                         f"{change['to']}; it adds no shift cycle. *}}")
        words = ["!"] if entry_inverted else []
        for name, inverting in cells:
            words.append(quoted(name))
            if inverting:
                words.append("!")
        lines.append("    ScanCells")
        row = "     "
        for word in words:
            if len(row) + len(word) + 1 > 110:
                lines.append(row)
                row = "     "
            row += " " + word
        lines += [row, "    ;", "  }"]
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return sum(chain["length"] for chain in chains)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chains.json of check/chains.py")
    parser.add_argument("stil", help="STIL file to write")
    arguments = parser.parse_args()

    print(f"chains_stil: reading {arguments.chains}", flush=True)
    try:
        with open(arguments.chains) as handle:
            description = json.load(handle)
        flops = write_stil(description, arguments.stil)
    except (OSError, ValueError, KeyError, DescriptionError) as error:
        print(f"chains_stil: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"chains_stil: wrote {arguments.stil}, {description['chain_count']} chains of {flops} flops in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
