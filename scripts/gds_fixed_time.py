#!/usr/bin/env python3
# ============================================================================
# gds_fixed_time.py  Fixed time stamps in a GDS file
# ============================================================================

# The flow's GDS writer stamps the library and every structure with the time
# of writing, and has no setting to fix it. The stamps are set to zero, the
# values that KLayout writes with its time stamps turned off, so that a
# rebuilt GDS matches the last one byte for byte. Nothing else changes.

import argparse
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def clear_dates(data):
    """Zero the dates of BGNLIB and BGNSTR in place; return their counts."""
    counts = {BGNLIB: 0, BGNSTR: 0}
    position = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"no ENDLIB record before byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {position} does not fit the file")
        if record in counts:
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
            counts[record] += 1
        position += length
        if record == ENDLIB:
            break
    if counts[BGNLIB] != 1:
        raise ValueError(f"{counts[BGNLIB]} BGNLIB records")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Set the time stamps of a GDS file to zero")
    parser.add_argument("gds", help="GDS file, rewritten in place")
    args = parser.parse_args()

    with open(args.gds, "rb") as stream:
        data = bytearray(stream.read())
    try:
        counts = clear_dates(data)
    except (ValueError, struct.error) as error:
        print(f"gds_fixed_time: {args.gds}: not a readable GDS file: {error}")
        return 1

    temporary = args.gds + ".fixed"
    with open(temporary, "wb") as stream:
        stream.write(data)
    os.replace(temporary, args.gds)
    print(f"gds_fixed_time: {os.path.basename(args.gds)}, library and {counts[BGNSTR]} structures dated zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
