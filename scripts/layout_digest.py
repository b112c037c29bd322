#!/usr/bin/env python3
"""MD5 of a GDS or SPEF file with its time stamps left out.

A GDS carries the time of writing in each BGNLIB and BGNSTR record, and a
SPEF in its *DATE line, so that two rebuilds of one layout differ in those
bytes only. This digest reads every GDS record, zeroes the 24 bytes of
dates in those two kinds, and hashes the rest; a SPEF is hashed without its
*DATE line. A record that runs past the end of the file, a GDS without
ENDLIB, or a SPEF without *DATE stops it with an error.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def gds_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.md5()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} runs past the end")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            record[4:28] = bytes(24)
        digest.update(record)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.md5()
    dated = False
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE"):
                dated = True
                continue
            digest.update(line)
    if not dated:
        raise ValueError(f"{path}: no *DATE line")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    for path in args.files:
        try:
            if path.endswith(".gds"):
                value = gds_digest(path)
            elif path.endswith(".spef"):
                value = spef_digest(path)
            else:
                raise ValueError(f"{path}: neither .gds nor .spef")
        except (OSError, ValueError) as error:
            print(f"layout_digest: {error}", file=sys.stderr)
            return 1
        print(f"{value}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
