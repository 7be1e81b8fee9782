#!/usr/bin/env python3
# deliberately bad input: moves the second SRAM onto the first
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(- \S+ RM_IHPSG13_1P_64x64_c2_bm_bist \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+)")
found = list(pattern.finditer(text))
if len(found) < 2:
    sys.exit("overlap_macros: fewer than two SRAMs found")
first, second = found[0], found[1]
moved = second.group(1) + first.group(2) + " " + first.group(3) + second.group(4)
text = text[:second.start()] + moved + text[second.end():]
open(target, "w").write(text)
