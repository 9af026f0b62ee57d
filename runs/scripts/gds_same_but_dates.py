#!/usr/bin/env python3
"""Two GDS files that differ at most in their time stamps.

    gds_same_but_dates.py A.gds B.gds

Reads both files record by record and compares them. The date fields of the
BGNLIB and BGNSTR records, which hold when the file and each cell were
written, are left out; every other record must be equal byte for byte. It
prints the number of records and of date records that differ, and fails on a
file that cannot be read as GDS or on any other difference.
"""
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds: FAIL {path}: record header cut at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds: FAIL {path}: bad record length {length} at byte {offset}")
        yield kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:  # ENDLIB
            break


def main():
    if len(sys.argv) != 3:
        sys.exit("gds: FAIL usage: gds_same_but_dates.py A.gds B.gds")
    first, second = list(records(sys.argv[1])), list(records(sys.argv[2]))
    if len(first) != len(second):
        sys.exit(f"gds: FAIL {len(first)} records against {len(second)}")
    dated = 0
    for number, ((kind_a, body_a), (kind_b, body_b)) in enumerate(zip(first, second)):
        if kind_a != kind_b:
            sys.exit(f"gds: FAIL record {number}: kind {kind_a:#06x} against {kind_b:#06x}")
        if body_a == body_b:
            continue
        if kind_a in DATED:
            dated += 1
            continue
        sys.exit(f"gds: FAIL record {number} ({kind_a:#06x}) differs")
    print(f"gds: PASS {len(first)} records, equal but for {dated} date records")


if __name__ == "__main__":
    main()
