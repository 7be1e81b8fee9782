#!/usr/bin/env python3
# deliberately bad input: moves the second SRAM onto the first
import re
import sys

source, target, macro = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
pattern = re.compile(rf"(- \S+ {re.escape(macro)} \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+)")
found = list(pattern.finditer(text))
if len(found) < 2:
    sys.exit(f"overlap_macros: fewer than two {macro} found")
first, second = found[0], found[1]
moved = second.group(1) + first.group(2) + " " + first.group(3) + second.group(4)
text = text[:second.start()] + moved + text[second.end():]
open(target, "w").write(text)
