#!/usr/bin/env python3
# deliberately bad input: a spare cell taken out of a DEF, one of its pins
# taken off its net, or a spare put to use as a metal change would
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove", help="instance to take out, with its connections")
parser.add_argument("--open", help="INSTANCE/PIN to take off its net")
parser.add_argument("--use", help="SPARE/INPUT/OUTPUT: INPUT leaves its tie for the net given by --on, "
                                  "and OUTPUT takes over that net's first load")
parser.add_argument("--on", help="net of the spare's input, with --use")
args = parser.parse_args()


def connection(instance, pin):
    return rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*"


def count_up(text, section, step):
    count = re.search(rf"^{section} (\d+) ;", text, re.M)
    if not count:
        sys.exit(f"edit_def: no {section} section")
    return text[:count.start(1)] + str(int(count.group(1)) + step) + text[count.end(1):]


text = open(args.source).read()
if args.remove:
    name = re.escape(args.remove)
    text, found = re.subn(rf"^\s*- {name} \S+[^;]*;\s*\n", "", text, count=1, flags=re.M)
    if not found:
        sys.exit(f"edit_def: no component {args.remove}")
    text = count_up(text, "COMPONENTS", -1)
    text = re.sub(rf"\(\s*{name}\s+\S+\s*\)\s*", "", text)
if args.open:
    instance, pin = args.open.split("/")
    text, found = re.subn(connection(instance, pin), "", text, count=1)
    if not found:
        sys.exit(f"edit_def: {args.open} is on no net")
if args.use:
    if not args.on:
        sys.exit("edit_def: --use needs --on")
    spare, input_pin, output_pin = args.use.split("/")
    text, found = re.subn(connection(spare, input_pin), "", text, count=1)
    if not found:
        sys.exit(f"edit_def: {spare}/{input_pin} is on no net")
    if re.search(connection(spare, output_pin), text):
        sys.exit(f"edit_def: {spare}/{output_pin} already drives a net")

    # the net's connections end where its first property starts
    nets = re.search(r"^NETS \d+ ;", text, re.M)
    net = nets and re.compile(rf"^(\s*- {re.escape(args.on)} )([^+;]*)", re.M).search(text, nets.end())
    if not net:
        sys.exit(f"edit_def: no net {args.on}")
    load = next((pair for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(2)) if pair[0] != "PIN"), None)
    if load is None:
        sys.exit(f"edit_def: net {args.on} has no load")
    kept = re.sub(connection(*load), "", net.group(2), count=1)
    text = text[:net.start(2)] + kept.rstrip() + f" ( {spare} {input_pin} ) " + text[net.end(2):]

    end = re.search(r"^END NETS", text, re.M)
    if not end:
        sys.exit("edit_def: no NETS section")
    added = f"    - {spare}_{output_pin} ( {spare} {output_pin} ) ( {load[0]} {load[1]} ) + USE SIGNAL ;\n"
    text = count_up(text[:end.start()] + added + text[end.start():], "NETS", 1)
    print(f"edit_def: {spare} takes {input_pin} from {args.on} and drives {load[0]}/{load[1]} from {output_pin}")
open(args.target, "w").write(text)
