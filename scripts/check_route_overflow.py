#!/usr/bin/env python3
"""Overflow of every global route that detailed routing follows, from the flow's logs.

The global route stage reports its first route after the clock tree and its
last route, and the repair stage reports the route of each of its rounds, in
lines of the flow's own form (flow/route_overflow.tcl):

    route overflow: LABEL: N gcell edges

The check passes only if every one of those routes is reported, once, with
no gcell edge over. A missing log, a missing or repeated report, or a line of
that form that can't be read fails it.
"""
import argparse
import re
import sys

FINAL = re.compile(r"^route overflow: (?P<label>[^,]+): (?P<edges>\d+) gcell edges$")
UPDATE = re.compile(r"^route overflow: (?P<label>[^,]+), before update \d+, \d+ gcell edges; .*$")
ROUND = re.compile(r"^eco: round (?P<round>\d+), \d+ cells added$")
STAGE_ROUTES = ["first route after the clock tree", "last route before detailed routing"]


def read_lines(path, problems):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: can't be read ({error.strerror})")
        return []


def reports(lines, path, problems):
    found = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("route overflow:"):
            continue
        final = FINAL.match(line)
        if final:
            label = final.group("label")
            if label in found:
                problems.append(f"{path}:{number}: '{label}' reported twice")
            found[label] = int(final.group("edges"))
        elif not UPDATE.match(line):
            problems.append(f"{path}:{number}: unread line: {line}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--groute-log", required=True, help="log of the global route stage")
    parser.add_argument("--eco-log", required=True, help="log of the repair stage")
    args = parser.parse_args()

    problems = []
    rows = []
    stage = reports(read_lines(args.groute_log, problems), args.groute_log, problems)
    for label in STAGE_ROUTES:
        if label not in stage:
            problems.append(f"{args.groute_log}: no report of the {label}")
        else:
            rows.append((label, stage.pop(label)))
    for label in stage:
        problems.append(f"{args.groute_log}: unexpected route '{label}'")

    eco_lines = read_lines(args.eco_log, problems)
    eco = reports(eco_lines, args.eco_log, problems)
    rounds = [int(m.group("round")) for m in map(ROUND.match, eco_lines) if m]
    if eco_lines and not rounds:
        problems.append(f"{args.eco_log}: no repair round")
    for number in rounds:
        label = f"repair round {number}"
        if label not in eco:
            problems.append(f"{args.eco_log}: no report of the route of {label}")
        else:
            rows.append((label, eco.pop(label)))
    for label in eco:
        problems.append(f"{args.eco_log}: '{label}' has no round")

    print(f"{'global route':40s} {'edges over':>10s}")
    for label, edges in rows:
        print(f"{label:40s} {edges:10d}")
    over = [label for label, edges in rows if edges]
    for label in over:
        problems.append(f"the {label} leaves gcell edges over")
    for problem in problems:
        print(f"route overflow: {problem}")
    if problems:
        print(f"route overflow: FAIL, {len(problems)} problems")
        return 1
    print(f"route overflow: PASS, {len(rows)} routes with no gcell edge over")
    return 0


if __name__ == "__main__":
    sys.exit(main())
