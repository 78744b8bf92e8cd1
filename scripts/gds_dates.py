#!/usr/bin/env python3
"""Fixed dates in a GDS file, so that a GDS merged again from the same layout has the same bytes.

  gds_dates.py FILE...

ORFS merges a database's GDS again at every 'finish', since the merge depends on a phony target,
and KLayout writes the time of the merge into the library's and each structure's header (BGNLIB,
BGNSTR: twelve 2-byte integers, the modification and access dates). A sign-off run that read the
old file then counts as stale and runs again. Each such date is set to 2000-01-01 00:00:00; no
other byte changes. A file that does not parse as GDS records to its ENDLIB stops the script.
"""
import os
import struct
import sys

BGNLIB, ENDLIB, BGNSTR = 0x01, 0x04, 0x05
INT16 = 0x02
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    dates = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_dates: {path}: record header cut off at byte {offset}")
        length, kind, datatype = struct.unpack_from(">HBB", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_dates: {path}: record of length {length} at byte {offset} does not fit")
        if kind in (BGNLIB, BGNSTR):
            if datatype != INT16 or length != 4 + len(FIXED):
                sys.exit(f"gds_dates: {path}: header record at byte {offset} is not twelve integers")
            data[offset + 4:offset + length] = FIXED
            dates += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    # A writer may pad the file after ENDLIB with zeros
    if not ended or any(data[offset:]):
        sys.exit(f"gds_dates: {path}: no ENDLIB, or data after it")
    if dates == 0:
        sys.exit(f"gds_dates: {path}: no library or structure header")
    temporary = path + ".dates"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, path)
    print(f"gds_dates: {path}: {dates} header dates fixed")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for name in sys.argv[1:]:
        fix(name)
