#!/usr/bin/env python3
"""Copy a GDS stream with its date records set to one fixed date.

The stream writer stamps the library and every structure with the time of
the run, so two builds of the same layout differ in those bytes alone. The
copy sets every BGNLIB and BGNSTR date (last modified and last accessed) to
2026-01-01 00:00:00, so that a rebuild gives the same file byte for byte.
Every other record is copied as it is. A stream that ends early, holds a
record shorter than its header or a date record of the wrong size, or lacks
its header or end-of-library record fails, and nothing is written.
"""

import argparse
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_RECORDS = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
FIXED_DATE = (2026, 1, 1, 0, 0, 0) * 2


def fix_dates(data):
    """Return the stream with fixed dates and the number of dates set."""
    out = bytearray(data)
    position = 0
    dated = 0
    first = None
    last = None
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"the stream ends inside a record header at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of type 0x{kind:02x} at byte {position} has length {length}, "
                             f"beyond the stream's {len(data)} bytes or shorter than its header")
        if first is None:
            first = kind
        if kind in DATE_RECORDS:
            if length != 28:
                raise ValueError(f"{DATE_RECORDS[kind]} at byte {position} holds {length - 4} bytes, not 24")
            struct.pack_into(">12h", out, position + 4, *FIXED_DATE)
            dated += 1
        last = kind
        position += length
        if kind == ENDLIB:
            break
    if first != HEADER:
        raise ValueError("the stream does not start with a header record")
    if last != ENDLIB:
        raise ValueError("the stream has no end-of-library record")
    return bytes(out), dated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source, "rb") as handle:
        data = handle.read()
    try:
        fixed, dated = fix_dates(data)
    except ValueError as error:
        print(f"FAIL  {arguments.source}: {error}")
        return 1
    if dated == 0:
        print(f"FAIL  {arguments.source}: no date record found")
        return 1
    with open(arguments.target, "wb") as handle:
        handle.write(fixed)
    print(f"gds dates: {dated} date records of {arguments.source} set to 2026-01-01, written to {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
