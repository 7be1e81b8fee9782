#!/usr/bin/env python3
"""Layers whose wiring differs between two DEFs of one design: the masks that a metal-only change touches."""

import argparse
import re
import sys


def read_vias(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            layers[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if vias:
        for name, stack in re.findall(r"-\s+(\S+).*?\+\s*LAYERS\s+(\S+\s+\S+\s+\S+)", vias.group(1), re.S):
            layers[name] = stack.split()
    return layers


def read_wiring(path):
    with open(path) as stream:
        text = stream.read()
    wiring = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            sys.exit(f"def_layer_diff FAIL: {path} has no {section} section")
        statements = [statement for statement in match.group(2).split(";") if statement.strip()]
        if len(statements) != int(match.group(1)):
            sys.exit(f"def_layer_diff FAIL: {path}: {section} declares {match.group(1)} and holds {len(statements)}")
        for statement in statements:
            name = statement.split()[1]
            wiring[(section, name)] = statement
    return text, wiring


def segments(statement, vias):
    used = {}
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", statement)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        used.setdefault(layer, []).append(" ".join(words[1:]))
        for word in words[1:]:
            if word in vias:
                for via_layer in vias[word]:
                    used.setdefault(via_layer, []).append(word + " " + " ".join(words[1:]))
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must not change")
    options = parser.parse_args()

    before_text, before = read_wiring(options.before)
    after_text, after = read_wiring(options.after)
    vias = read_vias(options.lef, after_text)
    vias.update(read_vias([], before_text))

    changed, nets = {}, {}
    for key in sorted(set(before) | set(after)):
        old = segments(before.get(key, ""), vias)
        new = segments(after.get(key, ""), vias)
        for layer in set(old) | set(new):
            if sorted(old.get(layer, [])) != sorted(new.get(layer, [])):
                changed[layer] = changed.get(layer, 0) + 1
                nets.setdefault(key[1], set()).add(layer)

    print(f"{'layer':10} {'nets changed':>12}")
    for layer in sorted(changed, key=lambda name: (re.sub(r"\d", "", name), name)):
        print(f"{layer:10} {changed[layer]:12d}")
    print(f"def_layer_diff: {len(nets)} nets with changed wiring on {len(changed)} layers")
    touched = [layer for layer in options.frozen if layer in changed]
    if touched:
        print(f"def_layer_diff FAIL: frozen layers changed: {' '.join(touched)}")
        sys.exit(1)
    print(f"def_layer_diff PASS: no wiring changed on {' '.join(options.frozen) or 'any frozen layer'}")


if __name__ == "__main__":
    main()
