#!/usr/bin/env python3
"""Clear the write and access times of a GDS file's library and structures, in place.

The stream writer stamps the time of writing into every BGNLIB and BGNSTR record, so two builds of the same
layout differ in those bytes alone. With the times cleared, equal layouts give equal files.
"""

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def clear_times(data):
    position = 0
    cleared = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_clear_times: record header cut short at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_clear_times: record of length {length} at byte {position} does not fit the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_clear_times: time record of length {length} at byte {position}, 28 expected")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if kind == ENDLIB:
            return cleared
    sys.exit("gds_clear_times: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    arguments = parser.parse_args()
    with open(arguments.gds, "rb") as stream:
        data = bytearray(stream.read())
    cleared = clear_times(data)
    if cleared == 0:
        sys.exit(f"gds_clear_times: no BGNLIB or BGNSTR record in {arguments.gds}")
    with open(arguments.gds, "wb") as stream:
        stream.write(data)
    print(f"gds_clear_times: {cleared} time records cleared in {arguments.gds}")


if __name__ == "__main__":
    main()
