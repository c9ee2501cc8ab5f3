#!/usr/bin/env python3
"""Set every date of a GDS file to zero, in place.

The merge writes the time of the run into the library and every cell, so two
merges of the same layout differ, and a partition's sign-off report, which
names its GDS by content, no longer matches the file that the top reads.
"""

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def main():
    path = sys.argv[1]
    with open(path, "r+b") as gds:
        data = bytearray(gds.read())
        position = 0
        changed = 0
        while position < len(data):
            if position + 4 > len(data):
                raise SystemExit(f"gds_dates: {path}: a record is cut short at byte {position}")
            length, kind = struct.unpack_from(">HH", data, position)
            if length < 4:
                if length == 0 and not any(data[position:]):
                    break
                raise SystemExit(f"gds_dates: {path}: record of length {length} at byte {position}")
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    raise SystemExit(f"gds_dates: {path}: date record of length {length} at byte {position}")
                data[position + 4:position + 28] = bytes(24)
                changed += 1
            position += length
        if not changed:
            raise SystemExit(f"gds_dates: {path}: no library or cell record found")
        gds.seek(0)
        gds.write(data)
    print(f"gds_dates: {changed} dates set to zero in {path}")


if __name__ == "__main__":
    main()
