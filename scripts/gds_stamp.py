#!/usr/bin/env python3
"""Write a GDS file with the dates of its library and structures set to one fixed time."""

import argparse
import os
import struct
import sys
import tempfile
import time
from pathlib import Path

HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05


def fixed_dates(epoch):
    # Without an epoch every field is zero, as KLayout writes them when its
    # time stamps are turned off.
    if epoch is None:
        return bytes(24)
    moment = time.gmtime(epoch)
    fields = (moment.tm_year, moment.tm_mon, moment.tm_mday, moment.tm_hour, moment.tm_min, moment.tm_sec)
    return struct.pack(">12h", *fields, *fields)


def stamp(data, dates):
    if len(data) < 4 or data[2] != HEADER:
        raise ValueError("no HEADER record at the start, not a GDS file")
    position = 0
    count = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"broken record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = dates
            count += 1
        elif kind == ENDLIB:
            return count
        position += length
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path, help="may be the source itself")
    parser.add_argument("--epoch", type=int, default=os.environ.get("SOURCE_DATE_EPOCH") or None,
                        help="seconds since 1970 in UTC (default SOURCE_DATE_EPOCH, else all dates zero)")
    args = parser.parse_args()

    try:
        data = bytearray(args.source.read_bytes())
        count = stamp(data, fixed_dates(args.epoch))
    except (OSError, ValueError) as error:
        print(f"gds_stamp: {args.source}: {error}", file=sys.stderr)
        return 1

    # written beside the target and renamed, so that a failed run leaves no half file
    handle, temporary = tempfile.mkstemp(dir=args.target.parent, prefix=f".{args.target.name}.")
    with os.fdopen(handle, "wb") as stream:
        stream.write(data)
    os.chmod(temporary, 0o644)
    os.replace(temporary, args.target)
    when = "zero" if args.epoch is None else time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(args.epoch))
    print(f"{args.target}: {count} dates set to {when}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
