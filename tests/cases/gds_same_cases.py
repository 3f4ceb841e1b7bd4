#!/usr/bin/env python3
"""Write the GDS files that make gds-same-test compares.

base.gds is a library of one cell with one box. dated.gds is the same with
other dates in the library and cell headers. moved.gds has the box one unit
to the right. cut.gds is base.gds without its last record.
"""

import struct
import sys
from pathlib import Path


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def library(year, x0):
    dates = struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    units = bytes.fromhex("3E4189374BC6A7F0") + bytes.fromhex("3944B82FA09B5A54")
    box = [x0, 0, x0 + 10, 0, x0 + 10, 10, x0, 10, x0, 0]
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),           # HEADER
        record(0x01, 0x02, dates),                             # BGNLIB
        record(0x02, 0x06, b"CASES\0"),                        # LIBNAME
        record(0x03, 0x05, units),                             # UNITS
        record(0x05, 0x02, dates),                             # BGNSTR
        record(0x06, 0x06, b"TOP\0"),                          # STRNAME
        record(0x08, 0x00),                                    # BOUNDARY
        record(0x0D, 0x02, struct.pack(">h", 1)),              # LAYER
        record(0x0E, 0x02, struct.pack(">h", 0)),              # DATATYPE
        record(0x10, 0x03, struct.pack(">10i", *box)),         # XY
        record(0x11, 0x00),                                    # ENDEL
        record(0x07, 0x00),                                    # ENDSTR
        record(0x04, 0x00),                                    # ENDLIB
    ])


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    base = library(2025, 0)
    (out / "base.gds").write_bytes(base)
    (out / "dated.gds").write_bytes(library(2026, 0))
    (out / "moved.gds").write_bytes(library(2025, 1))
    (out / "cut.gds").write_bytes(base[:-4])


if __name__ == "__main__":
    main()
