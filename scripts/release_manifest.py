#!/usr/bin/env python3
"""Writes the manifest of a release's final layout, or compares a build folder with one."""

import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

# Paths are relative to the build folder of a checkout. A release's final
# layout is the flow's ECO variant, or the metal-only change on a base
# release from release 1.2 on.
RESULTS = "flow/results/ihp-sg13g2/{level}"
FINAL = ("6_final.def", "6_final.v", "6_final.gds")
VIEWS = ["flow/views/{level}.lef"]

# GDSII records that carry a modification and an access date (12 two-byte fields)
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


class CannotRun(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The GDS writer stamps the library and every structure with the time of
# writing, so those dates are zeroed before hashing. Everything else,
# record order included, must match byte for byte.
def sha256_gds_undated(path):
    data = bytearray(Path(path).read_bytes())
    offset, kind = 0, None
    while offset < len(data):
        if offset + 4 > len(data):
            raise CannotRun(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise CannotRun(f"{path}: bad record of {length} bytes at byte {offset}")
        if kind in DATED:
            if length != 28:
                raise CannotRun(f"{path}: {DATED[kind]} at byte {offset} has {length - 4} data bytes, not 24")
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == ENDLIB:
            break
    if kind != ENDLIB:
        raise CannotRun(f"{path} ends without ENDLIB")
    if any(data[offset:]):
        raise CannotRun(f"{path} has data after ENDLIB")
    return hashlib.sha256(data).hexdigest()


METHODS = {"sha256": sha256, "gds-undated": sha256_gds_undated}


def method_for(path):
    return "gds-undated" if path.endswith(".gds") else "sha256"


def read_manifest(path):
    entries = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if (len(fields) != 3 or fields[0] not in METHODS or not re.fullmatch(r"[0-9a-f]{64}", fields[1])
                    or fields[2].startswith("/") or ".." in fields[2].split("/")):
                raise CannotRun(f"{path}:{number}: not a manifest line: {line.strip()}")
            if fields[2] in entries:
                raise CannotRun(f"{path}:{number}: {fields[2]} is listed twice")
            entries[fields[2]] = (fields[0], fields[1])
    missing = [name for name in FINAL if not any(entry.endswith("/" + name) for entry in entries)]
    if missing:
        raise CannotRun(f"{path} does not list {', '.join(missing)}")
    return entries


def write(args):
    build = Path(args.build)
    results = RESULTS.format(level=args.level)
    views = [view.format(level=args.level) for view in VIEWS]
    for name in args.file or [f"{results}/{args.layout}/{name}" for name in FINAL] + views:
        method = method_for(name)
        print(f"{method:<12} {METHODS[method](build / name)}  {name}")
    return 0


def check(args):
    build = Path(args.build)
    label = f"{args.name}: " if args.name else ""
    try:
        entries = read_manifest(args.manifest)
    except (CannotRun, OSError) as error:
        print(f"base_check FAIL: {label}cannot run: {error}")
        return 1

    differ, unread = 0, 0
    for name, (method, expected) in entries.items():
        try:
            found = METHODS[method](build / name)
        except (CannotRun, OSError) as error:
            print(f"  cannot read  {name}: {error}")
            unread += 1
            continue
        if found == expected:
            print(f"  same     {method:<12} {found[:16]}  {name}")
        else:
            print(f"  DIFFERS  {method:<12} {found[:16]}  {name} (manifest {expected[:16]})")
            differ += 1

    if differ or unread:
        counts = []
        if differ:
            counts.append(f"{differ} of {len(entries)} files differ from {args.manifest}")
        if unread:
            counts.append(f"{unread} of {len(entries)} files cannot be read")
        print(f"base_check FAIL: {label}{', '.join(counts)}")
        return 1
    print(f"base_check PASS: {label}{len(entries)} of {len(entries)} files match {args.manifest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="print the manifest lines of a build folder")
    writer.add_argument("--build", required=True, help="build folder of a checkout")
    writer.add_argument("--file", action="append", help="path in the build folder (default: the final layout and LEF)")
    writer.add_argument("--layout", default="eco", help="the flow variant of the final layout (eco, or metal_eco)")
    writer.add_argument("--level", default="hailstone_sched", help="the level's top (hailstone_sched or hailstone_sched_q256)")
    checker = commands.add_parser("check", help="compare a build folder with a manifest")
    checker.add_argument("--build", required=True, help="build folder of a checkout")
    checker.add_argument("--manifest", required=True)
    checker.add_argument("--name", default="", help="release, for the verdict line")
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
