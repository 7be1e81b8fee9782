#!/usr/bin/env python3
"""Copy a gate-level netlist with one deliberate fault, as a bad input for the own checks."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie", metavar="NET=VALUE", help="every pin on NET is tied to VALUE instead")
    fault.add_argument("--open", metavar="PIN", help="one connection of PIN is left open")
    parser.add_argument("--nth", type=int, default=1, help="which connection of PIN, in file order")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    changed = []
    if args.tie:
        net, value = args.tie.split("=", 1)

        def tie(match):
            if match.group(2).strip() != net:
                return match.group(0)
            changed.append(match.group(0))
            return f".{match.group(1)}({value})"

        text = CONNECTION.sub(tie, text)
    else:
        seen = 0

        def cut(match):
            nonlocal seen
            if match.group(1) != args.open:
                return match.group(0)
            seen += 1
            if seen != args.nth:
                return match.group(0)
            changed.append(match.group(0))
            return f".{args.open}()"

        text = CONNECTION.sub(cut, text)

    if not changed:
        sys.exit("cut_netlist: nothing matched, so no fault was made")
    with open(args.copy, "w") as stream:
        stream.write(text)
    for connection in changed[:5]:
        print(f"cut_netlist: {connection.strip()} changed")
    print(f"cut_netlist: {len(changed)} connections changed, written to {args.copy}")


if __name__ == "__main__":
    main()
