#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates.

The library header (BGNLIB) and each cell header (BGNSTR) hold the dates of
the last change and access, which differ between two writes of the same
layout. Every other record must be equal byte for byte. Exit 0 when the two
files are the same but for those dates, 1 on any other difference or on a
file that cannot be read as GDS records.
"""

import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        sys.exit(f"GDS SAME FAIL cannot read {path}: {error}")
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"GDS SAME FAIL {path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            sys.exit(f"GDS SAME FAIL {path}: record of {length} bytes at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in DATED:
            body = b"\0" * len(body)
        yield offset, kind, data[offset:offset + 4] + body
        offset += length
        if kind == 0x04:  # ENDLIB: what follows is padding
            return
    sys.exit(f"GDS SAME FAIL {path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_same.py A.gds B.gds")
    first, second = sys.argv[1:]
    count = 0
    for (offset, kind, a), (_, _, b) in zip(records(first), records(second)):
        if a != b:
            print(f"GDS SAME FAIL record {count} (type 0x{kind:02x}) at byte {offset} differs")
            return 1
        count += 1
    tail_a = sum(1 for _ in records(first))
    tail_b = sum(1 for _ in records(second))
    if tail_a != tail_b:
        print(f"GDS SAME FAIL {tail_a} records in {first}, {tail_b} in {second}")
        return 1
    print(f"GDS SAME PASS {count} records equal but for the dates of the library and cell headers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
