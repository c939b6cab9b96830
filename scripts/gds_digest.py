#!/usr/bin/env python3
"""SHA-256 of a GDS with the dates of its library and structure records set to zero."""

import argparse
import hashlib
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    data = bytearray(Path(path).read_bytes())
    records = 0
    structures = 0
    offset = 0
    ended = False
    while offset < len(data):
        if ended:
            # Padding after ENDLIB must be zeros
            if any(data[offset:]):
                raise ValueError(f"data after ENDLIB at byte {offset}")
            break
        if offset + 4 > len(data):
            raise ValueError(f"record header cut off at byte {offset}")
        length = data[offset] << 8 | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset} does not fit")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            structures += kind == BGNSTR
        ended = kind == ENDLIB
        records += 1
        offset += length
    if not ended:
        raise ValueError("no ENDLIB record")
    return hashlib.sha256(data).hexdigest(), records, structures, len(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--expect", help="digest of an earlier release to compare with")
    args = parser.parse_args()

    try:
        value, records, structures, size = digest(args.gds)
    except (OSError, ValueError) as error:
        sys.exit(f"gds digest: {args.gds}: {error}")
    print(f"{value}  {args.gds} ({structures} structures, {records} records, {size} bytes, dates zeroed)")
    if args.expect and args.expect != value:
        sys.exit(f"gds digest: differs from {args.expect}")


if __name__ == "__main__":
    main()
