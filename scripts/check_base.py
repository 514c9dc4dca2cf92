#!/usr/bin/env python3
"""Check that a base build holds the released layouts of both levels."""

import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

LEVELS = ("prach_tile", "grazer_prach")
FILES = ("12_final.odb", "12_final.gds")
SECTION = "Identity of the released layouts"

# GDSII records that carry a modification and an access time, 12 int16 each
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


class CannotCheck(Exception):
    pass


def odb_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_sha256(path):
    data = bytearray(path.read_bytes())
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise CannotCheck(f"{path}: record stream ends at byte {offset} without ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise CannotCheck(f"{path}: bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise CannotCheck(f"{path}: time stamp record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == ENDLIB:
            break
    return hashlib.sha256(data).hexdigest()


# Rows of the record's table: ``LEVEL/FILE`` in the first cell, the hash in the second
def released(record):
    text = record.read_text()
    start = text.find(f"\n{SECTION}\n")
    if start < 0:
        raise CannotCheck(f"{record}: no section '{SECTION}'")
    section = text[start + len(SECTION) + 2:]
    end = re.search(r"\n\S[^\n]*\n[-=~^]{3,}\n", section)
    section = section[:end.start()] if end else section
    rows = re.findall(r"^\s*\* - ``(\S+?)``[^\n]*\n\s+- ``([0-9a-f]{64})``", section, re.MULTILINE)
    return dict(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="build/base")
    parser.add_argument("--record", default="runs/release_1.1.rst")
    parser.add_argument("--print", action="store_true", help="print the hashes of --base, check nothing")
    args = parser.parse_args()
    base = Path(args.base)

    try:
        figures = {} if args.print else released(Path(args.record))
    except (CannotCheck, OSError) as error:
        print(f"FAIL base: {error}")
        sys.exit(1)

    failed = []
    for level in LEVELS:
        for name in FILES:
            key = f"{level}/{name}"
            path = base / level / name
            try:
                if not path.is_file():
                    raise CannotCheck(f"{path} is missing")
                actual = gds_sha256(path) if name.endswith(".gds") else odb_sha256(path)
            except (CannotCheck, OSError) as error:
                print(f"FAIL base {key}: {error}")
                failed.append(key)
                continue
            if args.print:
                print(f"{key} {actual}")
            elif key not in figures:
                print(f"FAIL base {key}: no SHA-256 for it in {args.record}, section '{SECTION}'")
                failed.append(key)
            elif actual != figures[key]:
                print(f"FAIL base {key}: SHA-256 {actual}, released {figures[key]}")
                failed.append(key)
            else:
                print(f"{key} {actual} as released")

    if failed:
        sys.exit(1)
    if not args.print:
        print(f"pass base {base}: final database and GDS of both levels as in {args.record}")


if __name__ == "__main__":
    main()
