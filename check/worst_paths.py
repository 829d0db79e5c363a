#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, read from a sign-off run's timing tables.

Reads OUT/timing/MODE/CORNER/sta.tsv, where OUT is the folder given to `signoff run --out`, and
prints a reStructuredText table for a run record. Every line of each table must be one that this
reader knows; an unknown line, a missing table or a table without slacks stops it with an error.
"""

import argparse
import pathlib
import sys

SETUP_CHECKS = {"setup", "output setup", "latch setup"}
HOLD_CHECKS = {"hold", "output hold"}
OTHER_CHECKS = {"recovery", "removal"}
KNOWN_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
               "reference", "register", "sdc", "sink", "slack", "width", "worst"}


class TableError(Exception):
    pass


def pin_name(pin):
    """A register's pin without its library suffix and the synthesis tags, as the records name it."""
    if pin in ("", "-"):
        return pin
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return name.split("$", 1)[0]


def read_table(path):
    if not path.is_file():
        raise TableError(f"{path}: no such table")
    worst = {}
    reported = {}
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in KNOWN_KINDS:
                raise TableError(f"{path}:{number}: line of unknown kind {kind!r}")
            if kind == "worst":
                reported[fields[1]] = float(fields[2])
            if kind != "slack":
                continue
            if len(fields) < 7:
                raise TableError(f"{path}:{number}: slack line with {len(fields)} fields")
            side, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if check in SETUP_CHECKS and side == "max":
                group = "setup"
            elif check in HOLD_CHECKS and side == "min":
                group = "hold"
            elif check in OTHER_CHECKS:
                continue
            else:
                raise TableError(f"{path}:{number}: slack of unknown check {side} {check!r}")
            if group not in worst or slack < worst[group][0]:
                worst[group] = (slack, start, end)
    for group in ("setup", "hold"):
        if group not in worst:
            raise TableError(f"{path}: no {group} slack")
    return worst, reported


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path, help="folder of the sign-off run")
    parser.add_argument("--modes", default="func,bist,tap,scan_shift,scan_capture")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()
    rows = []
    missing = []
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            path = args.out / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                missing.append(f"{mode} {corner}")
                continue
            worst, reported = read_table(path)
            rows.append((mode, corner, worst, reported))
    print(".. list-table::\n   :header-rows: 1\n")
    for title in ("Mode", "Corner", "Worst setup (ps)", "Setup path (start to end)", "Worst hold (ps)",
                  "Hold path (start to end)"):
        print(f"   {'*' if title == 'Mode' else ' '} - {title}")
    for mode, corner, worst, _ in rows:
        cells = [f"``{mode}``", corner]
        for group in ("setup", "hold"):
            slack, start, end = worst[group]
            cells.append(f"{slack * 1000:+.1f}")
            cells.append(f"``{pin_name(start)}`` to ``{pin_name(end)}``")
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    for mode, corner, worst, reported in rows:
        for side, group in (("max", "setup"), ("min", "hold")):
            if side in reported and abs(reported[side] - worst[group][0]) > 5e-7:
                print(f"worst_paths: {mode} {corner} {group}: table's worst {reported[side]} is not the "
                      f"worst slack line {worst[group][0]}", file=sys.stderr)
                return 1
    if missing:
        print("worst_paths: no table for " + ", ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, ValueError, IndexError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        sys.exit(1)
