#!/usr/bin/env python3
# ==============================================================================
# compare_gds.py : two GDS files equal but for their dates
# ==============================================================================

import argparse
import sys

# BGNLIB and BGNSTR carry the modification and access dates of the library
# and of each structure, which change with every stream-out.
DATED = {0x0102, 0x0502}
ENDLIB = 0x0400


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise SystemExit(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    count = 0
    dated = 0
    for (offset, kind, body), (other_offset, other_kind, other_body) in zip(records(args.first),
                                                                             records(args.second)):
        count += 1
        if kind != other_kind or offset != other_offset:
            print(f"compare_gds: record {count} differs in kind or place (byte {offset} and {other_offset})")
            return 1
        if kind in DATED:
            if len(body) != len(other_body) or len(body) < 24:
                print(f"compare_gds: dated record {count} at byte {offset} differs in length")
                return 1
            if body[24:] != other_body[24:]:
                print(f"compare_gds: record {count} at byte {offset} differs after its dates")
                return 1
            dated += body[:24] != other_body[:24]
        elif body != other_body:
            print(f"compare_gds: record {count} at byte {offset} differs")
            return 1
    if sum(1 for _ in records(args.first)) != sum(1 for _ in records(args.second)):
        print("compare_gds: the files hold different numbers of records")
        return 1
    print(f"compare_gds: {count} records equal, {dated} of them in their dates only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
