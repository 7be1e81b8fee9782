#!/usr/bin/env python3
"""Clock gating coverage of a flat netlist, and the activity of its gates and ungated registers.

The timer that sign-off's power check runs adds a clock pin's unconditional
internal power group to the conditional ones, which about doubles a
register's clock pin power against the Liberty's intent. Both figures are
given, and the first is checked against the registers that never toggle.
"""
import argparse
import functools
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def values_until(end):
        found = []
        while (token := take()) != end:
            if token != ",":
                found.append(token.strip('"'))
        return found

    def group_body(group):
        while (name := take()) != "}":
            token = take()
            if token == ":":
                value = []
                while (token := take()) != ";":
                    value.append(token)
                group.attributes[name] = " ".join(value).strip('"')
            elif token == "(":
                args = values_until(")")
                after = take()
                if after == "{":
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes[name] = args
                else:
                    raise Unreadable(f"{path}: unexpected '{after}' after {name} ({', '.join(args)})")
            else:
                raise Unreadable(f"{path}: unexpected '{token}' after {name}")

    if take() != "library" or take() != "(":
        raise Unreadable(f"{path} does not start with a library group")
    library = Group("library", values_until(")"))
    if take() != "{":
        raise Unreadable(f"{path}: no body after the library name")
    group_body(library)
    return library


@functools.lru_cache(maxsize=None)
def compiled(expression):
    """A Liberty boolean expression as Python: ! or a trailing ' for not, * & or a space for and, + | for or."""
    python = []
    for word in re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression.strip('"')):
        if word == "'":
            start, depth = len(python) - 1, 0
            while True:
                depth += {")": 1, "(": -1}.get(python[start], 0)
                if depth == 0:
                    break
                start -= 1
            python[start:] = ["(", "not", *python[start:], ")"]
            continue
        if python and python[-1] not in ("(", "not", "and", "or", "^") and word not in ")*&+|^":
            python.append("and")
        python.append({"!": "not", "*": "and", "&": "and", "+": "or", "|": "or"}.get(word, word))
    code = " ".join(python)
    try:
        return compile(code, expression, "eval"), set(re.findall(r"[A-Za-z_]\w*", code)) - {"not", "and", "or"}
    except SyntaxError:
        raise Unreadable(f"cannot parse the Liberty expression '{expression}'")


def truth(expression, values):
    code, names = compiled(expression)
    if missing := names - values.keys():
        raise Unreadable(f"'{expression}' names pins without a value: {', '.join(sorted(missing))}")
    return bool(eval(code, {}, {name: bool(values[name]) for name in names}))


def interpolate(table, slew):
    index = [float(value) for value in table.get("index_1", ["0"])[0].split(",")]
    values = [float(value) for row in table.get("values") for value in row.split(",")]
    if len(values) != len(index):
        if len(values) == 1:
            return values[0]
        raise Unreadable(f"a two-dimensional power table in {table.args} is not expected on a clock pin")
    if slew <= index[0]:
        return values[0]
    for (low, low_value), (high, high_value) in zip(zip(index, values), zip(index[1:], values[1:])):
        if slew <= high:
            return low_value + (high_value - low_value) * (slew - low) / (high - low)
    return values[-1]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.pins = {pin.args[0]: pin for pin in group.all("pin")}
        self.direction = {name: pin.get("direction", "").strip('"') for name, pin in self.pins.items()}
        self.outputs = [name for name, way in self.direction.items() if way == "output"]
        self.inputs = [name for name, way in self.direction.items() if way == "input"]
        flops = group.all("ff")
        self.flop = flops[0] if flops else None
        self.clock = self.flop.get("clocked_on").strip('"') if self.flop else None
        self.gate = "clock_gating_integrated_cell" in group.attributes
        role = {attribute: name for name, pin in self.pins.items() for attribute in pin.attributes if attribute.startswith("clock_gate_")}
        self.gate_clock, self.gate_enable, self.gate_out = (role.get(f"clock_gate_{kind}_pin") for kind in ("clock", "enable", "out"))
        self.repeater = None
        if not self.flop and not self.gate and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = re.sub(r"[\s()]", "", self.pins[self.outputs[0]].get("function", ""))
            if function in (self.inputs[0], f"!{self.inputs[0]}", f"{self.inputs[0]}'"):
                self.repeater = (self.inputs[0], self.outputs[0])

    def states(self, high):
        """Every level of the inputs and the stored bit, with its probability if the pins were independent."""
        state = self.flop.args[0]
        others = [pin for pin in self.inputs if pin != self.clock]
        for levels in itertools.product((0, 1), repeat=len(others) + 1):
            values = dict(zip(others, levels)) | {state: levels[-1]} | {output: levels[-1] for output in self.outputs}
            share = 1.0
            for pin, level in zip(others, levels):
                share *= high.get(pin, 0.5) if level else 1 - high.get(pin, 0.5)
            stored = high.get(self.outputs[0], 0.5) if self.outputs else 0.5
            yield values, share * (stored if levels[-1] else 1 - stored)

    def energy(self, power, slew):
        return sum(interpolate(table, slew) for kind in ("rise_power", "fall_power") for table in power.all(kind))

    def holding_energy(self, slew, high):
        """Energy a cycle at the clock pin in the states in which the register holds, one power group to a state."""
        groups = self.pins[self.clock].all("internal_power")
        total = weight = 0.0
        for values, share in self.states(high):
            if truth(self.flop.get("clear", "0"), values) or truth(self.flop.get("preset", "0"), values):
                continue
            if truth(self.flop.get("next_state"), values) != bool(values[self.flop.args[0]]):
                continue
            chosen = next((power for power in groups if power.get("when") and truth(power.get("when"), values)), None)
            chosen = chosen or next((power for power in groups if not power.get("when")), None)
            if chosen is None:
                raise Unreadable(f"{self.name}: no internal power at {self.clock} for the state {values}")
            total += share * self.energy(chosen, slew)
            weight += share
        if weight == 0:
            raise Unreadable(f"{self.name}: no state in which the register holds")
        return total / weight

    def timer_energy(self, slew, high):
        """Energy a cycle at the clock pin as the timer counts it: every group weighted by the chance of its
        condition, and a group without one always."""
        total = 0.0
        for power in self.pins[self.clock].all("internal_power"):
            when = power.get("when")
            chance = sum(share for values, share in self.states(high) if truth(when, values)) if when else 1.0
            total += chance * self.energy(power, slew)
        return total


def read_cells(path):
    library = parse_liberty(path)
    load = library.get("capacitive_load_unit")
    volts = re.match(r"1(\w?)V", library.get("voltage_unit", "1V").strip('"'))
    if not load or not volts or volts[1]:
        raise Unreadable(f"{path}: the capacitance and voltage units are not the expected pF-like and 1V")
    scale = float(load[0]) * {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}[load[1].lower()]
    cells = {group.args[0]: Cell(group) for group in library.all("cell")}
    return cells, scale


# netlist

STATEMENT = re.compile(r"(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path, cells):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise Unreadable(f"{path} holds {len(modules)} modules, not one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances, drivers = {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(wire|input|output|inout|supply0|supply1)\b", statement):
            continue
        if alias := re.fullmatch(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)", statement):
            drivers[plain(alias[1])] = ("assign", plain(alias[2]))
            continue
        found = STATEMENT.fullmatch(statement)
        if not found:
            raise Unreadable(f"{path}: cannot parse the statement '{statement[:80]}'")
        master, name, pins = found.groups()
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
        if CONNECTION.sub("", pins).replace(",", "").strip():
            raise Unreadable(f"{path}: cannot parse the connections of {plain(name)}")
        cell = cells.get(master)
        if cell is None and master.startswith("sg13g2_"):
            raise Unreadable(f"{path}: {plain(name)} is a {master}, which the Liberty lacks")
        instances[plain(name)] = (master, connections)
        for pin in cell.outputs if cell else ():
            if connections.get(pin):
                drivers[connections[pin]] = (plain(name), pin)
    return instances, drivers


def trace(instances, drivers, cells, net, roots, seen):
    """(nearest clock gate or None, clock port) for a clock net; seen caches every net passed."""
    path = []
    while net not in roots and net not in seen:
        if net not in drivers:
            raise Unreadable(f"the clock net {net} has no driver and is no clock port")
        name, pin = drivers[net]
        if name == "assign":
            path.append((net, None))
            net = pin
            continue
        master, connections = instances[name]
        cell = cells[master]
        if cell.repeater and pin == cell.repeater[1]:
            path.append((net, None))
            net = connections.get(cell.repeater[0], "")
        elif cell.gate and pin == cell.gate_out:
            path.append((net, name))
            net = connections.get(cell.gate_clock, "")
        else:
            raise Unreadable(f"the clock net {net} is driven by {name} ({master}), which is neither a repeater nor a clock gate")
        if not net:
            raise Unreadable(f"the clock input of {name} is open")
        if len(path) > len(drivers):
            raise Unreadable(f"the clock net {net} lies on a loop")
    gate, root = seen.get(net, (None, net))
    for step, driver in reversed(path):
        gate = driver or gate
        seen[step] = (gate, root)
    return gate, root


# activity and power

ACTIVITY = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}$')


def read_activity(folder):
    path = Path(folder) / "activity" / "activity.tcl"
    command = Path(folder) / "activity" / "run.log.cmd"
    rates = {}
    try:
        lines = path.read_text().splitlines()
        window = {key: float(value) for key, value in re.findall(r"\+so_(from|to)_ns=(\S+)", command.read_text())}
    except OSError as error:
        raise Unreadable(f"cannot read {error.filename}")
    except ValueError as error:
        raise Unreadable(f"{command}: {error}")
    if window.keys() != {"from", "to"} or window["to"] <= window["from"]:
        raise Unreadable(f"{command} gives no activity window")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        # The file closes with the Tcl that applies the figures.
        if line.startswith("foreach "):
            break
        found = ACTIVITY.match(line)
        if not found:
            raise Unreadable(f"{path}:{number}: cannot parse '{line[:80]}'")
        name = re.sub(r"\\(.)", r"\1", found[1])
        try:
            rates[name] = (float(found[2]), float(found[3]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not rates:
        raise Unreadable(f"{path} holds no activity")
    return rates, (window["to"] - window["from"]) * 1e-9


def read_power(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {error.filename}")
    header = lines[0].split("\t") if lines else []
    if "internal_w" not in header or "total_w" not in header:
        raise Unreadable(f"{path} has no internal_w and total_w columns")
    columns = [header.index("internal_w"), header.index("total_w")]
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = tuple(float(fields[column]) for column in columns)
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot parse '{line[:80]}'")
    return power


# units

SHARED = {"u_core_reset": "reset stages", "u_start_sync": "reset stages", "g_bank[*].u_tile_reset": "reset stages"}


def unit_of(name):
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in name.split(".")]
    # the 256-word level's top wraps the scheduler as u_sched
    if parts[0] == "u_sched" and len(parts) > 1:
        parts = parts[1:]
    unit = ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 2 else parts[0]
    return SHARED.get(unit, unit)


def percent(value):
    return f"{100 * value:5.1f}%"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = []
    for row in [header, *rows]:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="the corner that the power check used")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--activity", action="append", default=[], metavar="LABEL=signoff folder",
                        help="a power run's output; the first is the one whose power is estimated")
    parser.add_argument("--power", required=True, help="per-instance power of the first activity")
    parser.add_argument("--slew", type=float, default=0.15, help="clock slew at the register pins, ns")
    args = parser.parse_args()
    roots = set(args.clock or ["core_clk", "tck"])
    if not args.activity:
        parser.error("at least one --activity is needed")

    try:
        cells, joules = read_cells(args.liberty)
        instances, drivers = read_netlist(args.netlist, cells)
        runs = {}
        for entry in args.activity:
            label, _, folder = entry.partition("=")
            runs[label] = read_activity(folder)
        power = read_power(args.power)

        registers = {name: master for name, (master, _) in instances.items() if master in cells and cells[master].flop}
        gates = {name: master for name, (master, _) in instances.items() if master in cells and cells[master].gate}
        if not registers:
            raise Unreadable(f"no register in {args.netlist}")

        seen = {}
        behind, root = {}, {}
        for name, master in registers.items():
            net = instances[name][1].get(cells[master].clock)
            if not net:
                raise Unreadable(f"the clock pin of the register {name} is open")
            behind[name], root[name] = trace(instances, drivers, cells, net, roots, seen)
        for name, master in gates.items():
            net = instances[name][1].get(cells[master].gate_clock)
            if not net:
                raise Unreadable(f"the clock pin of the clock gate {name} is open")
            root[name] = trace(instances, drivers, cells, net, roots, seen)[1]

        # per workload: clock rate, window cycles, pin figures
        figures = {}
        for label, (rates, seconds) in runs.items():
            for port in roots:
                if port not in rates:
                    raise Unreadable(f"{label}: no activity for the clock port {port}")
            cycles = {port: rates[port][0] * seconds / 2 for port in roots}
            still, clocked, enable, pins = {}, {}, {}, {}
            for name, master in registers.items():
                cell = cells[master]
                wanted = [cell.clock, *[pin for pin in cell.outputs if pin in instances[name][1]]]
                missing = [pin for pin in wanted if f"{name}.{pin}" not in rates]
                if missing:
                    raise Unreadable(f"{label}: no activity for the register {name} at {', '.join(missing)}")
                port_rate = rates[root[name]][0]
                toggles = max(rates[f"{name}.{pin}"][0] for pin in wanted[1:]) if wanted[1:] else 0.0
                still[name] = 1 - 2 * toggles / port_rate if port_rate else 1.0
                clocked[name] = rates[f"{name}.{cell.clock}"][0] / port_rate if port_rate else 0.0
                pins[name] = {pin: rates.get(f"{name}.{pin}", (0, 0.5))[1] for pin in cell.inputs + cell.outputs}
            for name, master in gates.items():
                cell = cells[master]
                for pin in (cell.gate_enable, cell.gate_out):
                    if f"{name}.{pin}" not in rates:
                        raise Unreadable(f"{label}: no activity for the clock gate {name} at {pin}")
                port_rate = rates[root[name]][0]
                enable[name] = rates[f"{name}.{cell.gate_enable}"][1]
                clocked[name] = rates[f"{name}.{cell.gate_out}"][0] / port_rate if port_rate else 0.0
            figures[label] = dict(rates=rates, cycles=cycles, seconds=seconds, still=still, clocked=clocked, enable=enable, pins=pins)

        # clock pin power of the ungated registers, first workload
        first = next(iter(runs))
        ungated = [name for name in registers if behind[name] is None]
        estimate, checked = {}, []
        for name in ungated:
            cell = cells[registers[name]]
            clock_rate = figures[first]["rates"][f"{name}.{cell.clock}"][0]
            high = figures[first]["pins"][name]
            estimate[name] = [energy(args.slew, high) * joules * clock_rate / 2 for energy in (cell.timer_energy, cell.holding_energy)]
            if name not in power:
                raise Unreadable(f"{args.power} lacks the register {name}")
            quiet = all(figures[first]["rates"].get(f"{name}.{pin}", (0, 0))[0] == 0 for pin in cell.inputs + cell.outputs if pin != cell.clock)
            if quiet and clock_rate:
                checked.append(name)
    except Unreadable as error:
        print(f"clock_gating FAIL: {error}")
        return 1
    except (OSError, KeyError) as error:
        print(f"clock_gating FAIL: cannot read an input: {error}")
        return 1

    units = sorted({unit_of(name) for name in registers}, key=lambda unit: (-sum(unit_of(name) == unit for name in registers), unit))
    labels = list(runs)

    print(f"clock_gating: {args.netlist}")
    print(f"clock_gating: {len(registers)} registers, {len(gates)} clock gates")
    for label in labels:
        spans = ", ".join(f"{figures[label]['cycles'][port]:.0f} {port}" for port in sorted(roots))
        print(f"clock_gating: activity {label}: {1e9 * figures[label]['seconds']:.0f} ns window, cycles {spans}")

    print("\ncoverage\n")
    rows = []
    for unit in units:
        members = [name for name in registers if unit_of(name) == unit]
        gated = sum(behind[name] is not None for name in members)
        rows.append([unit, len(members), gated, percent(gated / len(members))])
    gated = sum(behind[name] is not None for name in registers)
    rows.append(["total", len(registers), gated, percent(gated / len(registers))])
    print(table(rows, ["unit", "registers", "gated", "share"]))

    print("\nclock gates: enable high, and cycles in which the gated registers are clocked\n")
    header = ["unit", "gates", "registers"]
    for label in labels:
        header += [f"enable {label}", f"clocked {label}"]
    rows = []
    count = defaultdict(int)
    for name in registers:
        if behind[name]:
            count[behind[name]] += 1
    for unit in units + ["total"]:
        members = [name for name in gates if unit == "total" or unit_of(name) == unit]
        if not members:
            continue
        weight = sum(count[name] for name in members)
        row = [unit, len(members), weight]
        for label in labels:
            row.append(percent(sum(figures[label]["enable"][name] for name in members) / len(members)))
            row.append(percent(sum(count[name] * figures[label]["clocked"][name] for name in members) / weight) if weight else "-")
        rows.append(row)
    print(table(rows, header))
    print("\nenable is the mean over the gates; clocked is weighted by the registers behind each gate")

    print("\nungated registers: cycles in which Q holds, and clock pin power\n")
    header = ["unit", "registers"] + [f"still {label}" for label in labels]
    header += [f"clock pin uW {first}", "one state", "internal"]
    rows = []
    for unit in units + ["total"]:
        members = [name for name in ungated if unit == "total" or unit_of(name) == unit]
        if not members:
            continue
        row = [unit, len(members)]
        row += [percent(sum(figures[label]["still"][name] for name in members) / len(members)) for label in labels]
        row.append(f"{1e6 * sum(estimate[name][0] for name in members):.1f}")
        row.append(f"{1e6 * sum(estimate[name][1] for name in members):.1f}")
        row.append(f"{1e6 * sum(power[name][0] for name in members):.1f}")
        rows.append(row)
    print(table(rows, header))
    print(f"\nclock pin power is the clock pin's internal power from the Liberty's tables at {args.slew} ns slew:"
          "\nas the timer counts it, every power group weighted by the chance of its condition and the group"
          "\nwithout a condition always; under one state, only the group of the state in which the register holds."
          f"\ninternal is the registers' whole internal power in {args.power}")
    if checked:
        liberty = sum(estimate[name][0] for name in checked)
        signoff = sum(power[name][0] for name in checked)
        print(f"registers that never toggle ({len(checked)}): {1e6 * liberty:.2f} uW at the clock pin as the timer"
              f" counts it, against {1e6 * signoff:.2f} uW internal in the report ({100 * (liberty / signoff - 1):+.1f}%)")
    if gates:
        cost = sum(power[name][1] for name in gates if name in power) / len(gates)
        print(f"a clock gate draws {1e6 * cost:.2f} uW on average in {first}, its clock net's switching included")

    print("\nungated registers by name\n")
    header = ["register", "bits"] + [f"still {label}" for label in labels] + [f"busiest bit {first}", f"clock pin uW {first}"]
    named = defaultdict(list)
    for name in ungated:
        named[re.sub(r"\[\d+\]", "[*]", name.split("$")[0]).removesuffix("[*]")].append(name)
    order = {unit: index for index, unit in enumerate(units)}
    rows = []
    for register, members in sorted(named.items(), key=lambda item: (order[unit_of(item[1][0])], -sum(estimate[name][0] for name in item[1]))):
        row = [register, len(members)]
        row += [percent(sum(figures[label]["still"][name] for name in members) / len(members)) for label in labels]
        row.append(percent(1 - min(figures[first]["still"][name] for name in members)))
        row.append(f"{1e6 * sum(estimate[name][0] for name in members):.1f}")
        rows.append(row)
    print(table(rows, header))
    print("\nthe busiest bit changes in that share of cycles, so an enable that covers the register is high at least as often")

    print("\neach clock gate\n")
    header = ["gate", "registers"]
    for label in labels:
        header += [f"enable {label}", f"clocked {label}"]
    rows = []
    for name in sorted(gates):
        row = [name.removesuffix(".u_cell"), count[name]]
        for label in labels:
            row += [percent(figures[label]["enable"][name]), percent(figures[label]["clocked"][name])]
        rows.append(row)
    print(table(rows, header))
    return 0


if __name__ == "__main__":
    sys.exit(main())
