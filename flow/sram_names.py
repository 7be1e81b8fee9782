#!/usr/bin/env python3
"""Names each SRAM instance of a synthesized netlist after its wrapper.

The RTL picks the SRAM's size in a generate block (g_macro), which synthesis
writes into the instance's name. Without it the 64-word level keeps the
names of its released layouts, and both levels name their SRAMs alike.
"""
import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    pattern = re.compile(r"^(\s*RM_IHPSG13_\w+\s+\\\S*?)\.g_macro\.u_macro(\s)", re.MULTILINE)
    renamed, count = pattern.subn(r"\1.u_macro\2", text)
    if count != 16:
        sys.exit(f"sram_names: {count} SRAM instances renamed in {path}, expected 16")
    if ".g_macro." in renamed:
        sys.exit(f"sram_names: {path} still names g_macro after renaming")
    open(path, "w").write(renamed)
    print(f"sram_names: {count} SRAM instances named after their wrappers")


if __name__ == "__main__":
    main()
