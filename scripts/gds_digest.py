#!/usr/bin/env python3
"""GDS digest without dates"""

import argparse
import hashlib
import struct
import sys

# Record types whose first 24 bytes are the modification and access times
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


def digest(path):
    whole = hashlib.sha256()
    dates = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if len(head) < 4:
                raise ValueError(f"{path}: the stream ends before ENDLIB")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: the last record is cut short")
            if kind in DATED:
                if len(body) < 24:
                    raise ValueError(f"{path}: {DATED[kind]} holds no dates")
                body = bytes(24) + body[24:]
                dates += 1
            whole.update(head + body)
            if kind == ENDLIB:
                return whole.hexdigest(), dates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        try:
            value, dates = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            return 1
        print(f"{value}  {path}  ({dates} dates left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
