#!/usr/bin/env python3
# deliberately bad input: a spare cell taken out of a DEF, or one of its pins
# taken off its net
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove", help="instance to take out, with its connections")
parser.add_argument("--open", help="INSTANCE/PIN to take off its net")
args = parser.parse_args()

text = open(args.source).read()
if args.remove:
    name = re.escape(args.remove)
    text, found = re.subn(rf"^\s*- {name} \S+[^;]*;\s*\n", "", text, count=1, flags=re.M)
    if not found:
        sys.exit(f"edit_def: no component {args.remove}")
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
    text = re.sub(rf"\(\s*{name}\s+\S+\s*\)\s*", "", text)
if args.open:
    instance, pin = args.open.split("/")
    text, found = re.subn(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*", "", text, count=1)
    if not found:
        sys.exit(f"edit_def: {args.open} is on no net")
open(args.target, "w").write(text)
