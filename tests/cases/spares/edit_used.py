#!/usr/bin/env python3
# deliberately bad input: a change's list of used spares without one of them,
# or with a spare that the change never used
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--drop", help="spare whose rows are taken out")
parser.add_argument("--add", help="SPARE/PIN to list as used")
args = parser.parse_args()

lines = open(args.source).read().splitlines()
if not lines:
    sys.exit(f"edit_used: {args.source} is empty")
header = lines[0].split("\t")
if "spare" not in header or "pin" not in header:
    sys.exit(f"edit_used: {args.source} has no spare or pin column")
spare = header.index("spare")

if args.drop:
    kept = [line for line in lines[1:] if line.split("\t")[spare] != args.drop]
    if len(kept) == len(lines) - 1:
        sys.exit(f"edit_used: {args.drop} is not in {args.source}")
    lines = lines[:1] + kept
if args.add:
    name, pin = args.add.split("/")
    if any(line.split("\t")[spare] == name for line in lines[1:]):
        sys.exit(f"edit_used: {name} is already in {args.source}")
    row = {"change": "added", "spare": name, "pin": pin}
    lines.append("\t".join(row.get(column, "-") for column in header))
open(args.target, "w").write("\n".join(lines) + "\n")
