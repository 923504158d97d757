#!/usr/bin/env python3
"""SHA-256 of hand-off files with their write dates left out"""

import argparse
import hashlib
import struct
import sys

# GDS records that carry a modification and an access date
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_digest(path):
    digest = hashlib.sha256()
    dated = 0
    ended = False
    with open(path, "rb") as gds:
        data = gds.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"digest: {path} ends inside a record header at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            sys.exit(f"digest: {path} has a record of {length} bytes at byte {at}")
        record = data[at:at + length]

        # Blank the twelve date fields of a library or structure header
        if kind in DATED_RECORDS:
            if length != 28:
                sys.exit(f"digest: {path} has a {DATED_RECORDS[kind]} of {length} bytes at byte {at}")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        at += length
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        sys.exit(f"digest: {path} ends without ENDLIB")
    return digest.hexdigest(), f"{dated} dated headers blanked"


def spef_digest(path):
    digest = hashlib.sha256()
    dropped = 0
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith(b"*DATE "):
                dropped += 1
                continue
            digest.update(line)
    if dropped != 1:
        sys.exit(f"digest: {path} has {dropped} *DATE lines, expected one")
    return digest.hexdigest(), "*DATE line left out"


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest(), "whole file"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    for path in args.files:
        if path.endswith(".gds"):
            value, how = gds_digest(path)
        elif path.endswith(".spef"):
            value, how = spef_digest(path)
        else:
            value, how = plain_digest(path)
        print(f"digest: {value[:16]} {path} ({how})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
