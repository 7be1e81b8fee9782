"""Electromigration of signal and clock wires at a peak workload's toggle rates.

Every segment and via of a net is given the net's whole switching current,
C * V times its transitions per second, and the magnitude is judged against
the technology's DC average limit. That limit holds for current in one
direction, so it is the strictest the kit gives for a wire whose current
reverses at every transition.

Run in OpenROAD's Python: openroad -python -exit check_signal_em.py ...
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

from check_current_density import CannotRun, current_limits

SET_LINE = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^;"]*)"?\s*;')


def plain(name):
    return name.replace("\\", "")


def pin_key(iterm):
    return plain(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}").replace("/", ".")


def read_activity(path):
    """{pin or port: transitions per second}, as sign-off's power run set them.

    Each line holds a pin (instance.pin) or port with its transitions per
    second and the share of time it is high. The lines end with the loop that
    hands them to the power analysis, which is not read here.
    """
    lines = Path(path).read_text().splitlines()
    end = next((number for number, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    if "set_power_pin_activity" not in "\n".join(lines[end:]):
        raise CannotRun(f"{path} does not end with the loop that sets the pins' activity")
    rates = {}
    for number, line in enumerate(lines[:end], start=1):
        if not line.strip():
            continue
        found = SET_LINE.match(line.strip())
        try:
            if not found:
                raise ValueError
            rate, duty = float(found[2]), float(found[3])
            if rate < 0 or not 0 <= duty <= 1:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path} line {number} cannot be read: {line[:100]}") from None
        rates[TCL_ESCAPE.sub(r"\1", found[1])] = rate
    if not rates:
        raise CannotRun(f"{path} holds no activity")
    return rates


def read_spef(path):
    """{net: capacitance in pF} from each D_NET line, names unescaped."""
    names, caps, scale, in_map = {}, {}, None, False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}.get(unit.upper(), float("nan"))
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                try:
                    caps[plain(names.get(parts[1], parts[1]))] = float(parts[2]) * scale
                except (IndexError, ValueError, TypeError):
                    raise CannotRun(f"{path} line {number} cannot be read: {line.strip()[:100]}") from None
    if scale is None or scale != scale:
        raise CannotRun(f"{path} gives no capacitance unit in PF or FF")
    if not caps:
        raise CannotRun(f"{path} holds no net")
    return caps


def pin_caps(paths):
    """{(cell, pin): largest capacitance in pF}, with a bus's own under (cell, bus + "[]")."""
    caps = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit[2].lower() not in ("pf", "ff"):
            raise CannotRun(f"{path} gives no capacitive_load_unit in pf or ff")
        scale = float(unit[1]) * (1.0 if unit[2].lower() == "pf" else 1e-3)
        stack = []
        for group, argument, close, attribute, value in LIBERTY_TOKEN.findall(text):
            if group:
                stack.append((group, argument.replace('"', "").strip()))
            elif close:
                if not stack:
                    raise CannotRun(f"{path} closes more groups than it opens")
                stack.pop()
            elif attribute in CAPACITANCES and stack and stack[-1][0] in ("pin", "bus"):
                cell = next((name for kind, name in stack if kind == "cell"), None)
                for pin in stack[-1][1].split(","):
                    key = (cell, pin.strip() + ("[]" if stack[-1][0] == "bus" else ""))
                    caps[key] = max(caps.get(key, 0.0), float(value) * scale)
    return caps


def pin_cap(caps, cell, pin):
    if (cell, pin) in caps:
        return caps[(cell, pin)]
    bus = re.fullmatch(r"(.*)\[\d+\]", pin)
    return caps.get((cell, bus[1] + "[]")) if bus else None


def port_loads(path):
    loads = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.startswith("set_load"):
            continue
        found = re.fullmatch(r"set_load\s+(?:-pin_load\s+)?([\d.eE+-]+)\s+\[get_ports\s+(\{[^{}]+\}|[^\s{}]+)\]\s*", line)
        if not found:
            raise CannotRun(f"{path} line {number} cannot be read: {line[:100]}")
        loads[found[2].strip("{}")] = float(found[1])
    return loads


def wire_items(wire, dbu):
    """(layer, kind, width or cuts, where) for each segment and via of a routed net."""
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path, path_shape = odb.dbWirePath(), odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                cuts = [box for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
                if not cuts:
                    raise CannotRun(f"via {via.getName()} has no cut")
                x, y = shape.getViaXY()
                yield cuts[0].getTechLayer().getName(), "via", len(cuts), f"({x / dbu:g}, {y / dbu:g}), {len(cuts)} cuts"
                continue
            width = min(shape.getDX(), shape.getDY())
            x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            if shape.getDX() >= shape.getDY():
                ends = (x0 + width / 2, (y0 + y1) / 2, x1 - width / 2, (y0 + y1) / 2)
            else:
                ends = ((x0 + x1) / 2, y0 + width / 2, (x0 + x1) / 2, y1 - width / 2)
            x0, y0, x1, y1 = (value / dbu for value in ends)
            where = f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width / dbu:g} um wide"
            yield shape.getTechLayer().getName(), "wire", width / dbu, where


def patches(wire):
    """Number of RECT patches, which the path iterator leaves out."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        count += opcode == odb.dbWireDecoder.RECT
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF files to read the layout, technology first")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF that gives DCCURRENTDENSITY")
    parser.add_argument("--spef", required=True, help="the extraction of the layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files for the input pins' capacitance")
    parser.add_argument("--ports", required=True, help="SDC with the output ports' set_load")
    parser.add_argument("--activity", required=True, help="activity.tcl of sign-off's power run")
    parser.add_argument("--label", default="", help="name of the workload in the output")
    parser.add_argument("--clock", default="core_clk", help="port whose rate gives the activity's clock period")
    parser.add_argument("--period", type=float, help="clock period in ns to judge at (default: the activity's own)")
    parser.add_argument("--voltage", type=float, default=1.2, help="supply in V")
    parser.add_argument("--scale", type=float, default=1.25, help="current at which the limit applies, over the workload's")
    parser.add_argument("--share", type=float, default=0.7, help="share of the technology limit allowed")
    parser.add_argument("--top", type=int, default=10, help="nets of each kind, clock and signal, to list")
    args = parser.parse_args()
    label = f"{args.label}: " if args.label else ""

    try:
        for path in args.lef + [args.def_file, args.tech_lef, args.spef, args.ports, args.activity] + args.liberty:
            if not Path(path).is_file():
                raise CannotRun(f"{path} does not exist")
        limits = current_limits(args.tech_lef)
        rates = read_activity(args.activity)
        if not rates.get(args.clock):
            raise CannotRun(f"{args.activity} gives no rate for {args.clock}, so its clock period is not known")
        own_period = 2e9 / rates[args.clock]
        period = args.period or own_period
        speedup = own_period / period
        wire_caps = read_spef(args.spef)
        caps = pin_caps(args.liberty)
        loads = port_loads(args.ports)

        tech = Tech()
        for path in args.lef:
            tech.readLef(path)
        design = Design(tech)
        design.readDef(args.def_file)
        block = design.getBlock()
        dbu = block.getDbUnitsPerMicron()

        # layout against activity and extraction
        pins = {plain(bterm.getName()) for bterm in block.getBTerms()}
        layout_nets = {}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            layout_nets[plain(net.getName())] = net
            pins.update(pin_key(iterm) for iterm in net.getITerms())
        stray = sorted(set(rates) - pins)
        if stray:
            open_pins = {pin_key(iterm) for inst in block.getInsts() for iterm in inst.getITerms() if iterm.getNet() is None}
            unknown = [pin for pin in stray if pin not in open_pins]
            if unknown:
                raise CannotRun(f"{len(unknown)} pins of the activity are not in the layout, first {unknown[0]}")
        missing = sorted(name for name, net in layout_nets.items() if net.getWire() and name not in wire_caps)
        extra = sorted(set(wire_caps) - set(layout_nets))
        if missing or extra:
            raise CannotRun(f"the extraction does not match the layout: {len(missing)} routed nets missing from it"
                            + (f" (first {missing[0]})" if missing else "")
                            + f", {len(extra)} of its nets not in the layout" + (f" (first {extra[0]})" if extra else ""))

        # every segment and via of every routed net
        judged, worst_layer, overs, nets, unrouted, skipped_patches = defaultdict(int), {}, [], [], [], 0
        for name, net in sorted(layout_nets.items()):
            wire = net.getWire()
            if wire is None:
                unrouted.append(f"{name} ({net.getITermCount() + net.getBTermCount()} pins)")
                continue
            drivers, load, fanout = [], 0.0, 0
            for iterm in net.getITerms():
                if iterm.getIoType() == "OUTPUT":
                    drivers.append(pin_key(iterm))
                    continue
                cell, pin = iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()
                cap = pin_cap(caps, cell, pin)
                if cap is None:
                    raise CannotRun(f"no Liberty file gives the capacitance of {cell} pin {pin}")
                load += cap
                fanout += 1
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    drivers.append(plain(bterm.getName()))
                else:
                    load += loads.get(plain(bterm.getName()), 0.0)
                    fanout += 1
            if len(drivers) != 1:
                raise CannotRun(f"net {name} has {len(drivers)} drivers")
            if drivers[0] not in rates:
                raise CannotRun(f"the activity gives no rate for {drivers[0]}, which drives {name}")
            capacitance = wire_caps[name] + load
            rate = rates[drivers[0]] * speedup
            milliamps = 1e-9 * capacitance * args.voltage * rate
            worst = None
            for layer, kind, size, where in wire_items(wire, dbu):
                if layer not in limits:
                    raise CannotRun(f"the technology LEF gives no current limit for {layer}")
                density = milliamps * args.scale / size
                allowed = args.share * limits[layer]
                item = (density / allowed, name, layer, density, allowed, "mA/cut" if kind == "via" else "mA/um", where)
                judged[layer] += 1
                if worst is None or item[0] > worst[0]:
                    worst = item
                if layer not in worst_layer or item[0] > worst_layer[layer][0]:
                    worst_layer[layer] = item
                if item[0] > 1.0:
                    overs.append(item)
            skipped_patches += patches(wire)
            # Data changes at most once a cycle, so a net that toggles faster
            # is a clock even where the layout marks it as a signal.
            clock = net.getSigType() == "CLOCK" or rates[drivers[0]] > rates[args.clock] / 2
            if worst:
                nets.append((worst, "clock" if clock else "signal", fanout, capacitance, rate, milliamps))
    except (CannotRun, OSError, RuntimeError, ValueError) as error:
        print(f"signal_em FAIL: {label}cannot run: {error}")
        return 1
    if not nets:
        print(f"signal_em FAIL: {label}cannot run: the layout has no routed signal net")
        return 1

    # report
    print(f"signal_em: {label}{len(nets)} routed nets, {sum(judged.values())} segments and vias; "
          f"activity at {own_period:.4g} ns, judged at {period:.4g} ns (rates times {speedup:.4g})")
    print(f"signal_em: {label}each item carries its whole net's C * {args.voltage:g} V * toggle rate, times {args.scale:g}, "
          f"against {100 * args.share:g}% of the DC average limit, which is conservative because signal current reverses")
    if stray:
        print(f"signal_em: {label}{len(stray)} pins of the activity are open in the layout, first {stray[0]}")
    for name in unrouted:
        print(f"signal_em: {label}{name} has no routing, so no wire to judge")
    if skipped_patches:
        print(f"signal_em: {label}{skipped_patches} patches left out, since no current runs along a patch")
    print(f"signal_em: {label}{'ratio':>6s} {'net':40s} {'kind':6s} {'fanout':>6s} {'C pF':>8s} {'toggles/ns':>10s} "
          f"{'mA':>8s}  worst item")
    listed = [entry for kind in ("clock", "signal") for entry in
              sorted((entry for entry in nets if entry[1] == kind), key=lambda entry: -entry[0][0])[:args.top]]
    for (ratio, name, layer, density, allowed, unit, where), kind, fanout, capacitance, rate, milliamps in listed:
        print(f"signal_em: {label}{ratio:6.3f} {name:40s} {kind:6s} {fanout:6d} {capacitance:8.4f} {rate * 1e-9:10.4f} "
              f"{milliamps:8.5f}  {layer} {density:.4g} of {allowed:.4g} {unit} at {where}")
    for layer, (ratio, name, _, density, allowed, unit, where) in sorted(worst_layer.items(), key=lambda item: -item[1][0]):
        print(f"signal_em: {label}{layer:10s} worst {ratio:.3f} ({density:.4g} of {allowed:.4g} {unit}) on {name} "
              f"at {where}, {judged[layer]} judged")
    if overs:
        print(f"signal_em FAIL: {label}{len(overs)} items over the limit on {len({item[1] for item in overs})} nets")
        return 1
    ratio, name, layer = max(worst_layer.values())[:3]
    print(f"signal_em PASS: {label}worst {ratio:.3f} of the limit ({name} on {layer})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
