#!/usr/bin/env python3
"""Sets the dates of a GDS library and its structures to zero, in place.

The stream writer stamps BGNLIB and every BGNSTR with the time of writing, so two GDS files of one
layout differ in md5. Zero is what the writer itself puts there when its timestamps are turned off.
"""
import os
import pathlib
import sys
import tempfile

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED_LENGTH = 28


def clear_dates(data):
    offset = 0
    dated = 0
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"the records end at byte {offset} without ENDLIB")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError(f"record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != DATED_LENGTH:
                raise ValueError(f"date record of length {length} at byte {offset}")
            data[offset + 4:offset + DATED_LENGTH] = bytes(DATED_LENGTH - 4)
            dated += 1
        offset += length
        if kind == ENDLIB:
            break
    if any(data[offset:]):
        raise ValueError(f"{len(data) - offset} bytes after ENDLIB are not padding")
    if data[2] != HEADER or data[8] != BGNLIB:
        raise ValueError("no GDS header and library record")
    return dated


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py LAYOUT.gds")
    path = pathlib.Path(sys.argv[1])
    try:
        data = bytearray(path.read_bytes())
        dated = clear_dates(data)
    except (OSError, ValueError) as error:
        sys.exit(f"gds_dates: {path}: {error}")

    # written beside the layout and renamed, so a failed write never leaves half a GDS
    handle, temporary = tempfile.mkstemp(dir=path.parent, prefix=path.name + ".")
    with os.fdopen(handle, "wb") as stream:
        stream.write(data)
    os.chmod(temporary, path.stat().st_mode & 0o777)
    os.replace(temporary, path)
    print(f"gds_dates: {path.name}: {dated} library and structure dates set to zero")


if __name__ == "__main__":
    main()
