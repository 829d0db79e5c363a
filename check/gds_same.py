#!/usr/bin/env python3
"""Compare two GDS streams record by record, apart from the dates that a writer stamps.

A GDS stream carries its write time in the BGNLIB record and in every BGNSTR record, so two builds
of the same layout differ there and nowhere else. This reads both files as streams of records and
passes only if they have the same records in the same order, with equal contents in every record
but the dates of BGNLIB and BGNSTR. A stream that ends inside a record fails.
"""

import argparse
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


class StreamError(Exception):
    pass


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise StreamError(f"{path}: stream ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise StreamError(f"{path}: record of length {length} at byte {offset} does not fit the stream")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    count = 0
    dated = 0
    first = records(args.first)
    second = records(args.second)
    while True:
        a = next(first, None)
        b = next(second, None)
        if a is None and b is None:
            break
        if a is None or b is None:
            print(f"gds_same: FAIL: {args.first if a is None else args.second} ends after {count} records")
            return 1
        count += 1
        if a[1] != b[1]:
            print(f"gds_same: FAIL: record {count} is of kind {a[1]:04x} at byte {a[0]} and {b[1]:04x} at byte {b[0]}")
            return 1
        if a[2] == b[2]:
            continue
        if a[1] in DATED and len(a[2]) == len(b[2]):
            dated += 1
            continue
        print(f"gds_same: FAIL: record {count} ({a[1]:04x}) differs, at byte {a[0]} and {b[0]}")
        return 1
    print(f"gds_same: PASS: {count} records equal, {dated} of them apart from their dates")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (StreamError, OSError) as error:
        print(f"gds_same: FAIL: {error}")
        sys.exit(1)
