#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="turn output ports of a flat netlist into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"strip_ports: output {port} declared {count} times")
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\)\s*;)", re.S)
        match = header.search(text)
        if not match:
            sys.exit("strip_ports: no module header")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {port} is not in the port list")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
