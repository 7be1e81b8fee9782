"""Hand-off timing tables: every mode at the slow and fast corners, clocks, and the Liberty views against flat timing."""

import argparse
import csv
import json
import re
from collections import defaultdict
from pathlib import Path

from common import Missing, header, literal, need, run, signed, substitution, table

MODES = ["func", "shift", "capture", "bist"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LATE = {"setup", "output setup", "recovery"}
EARLY = {"hold", "output hold", "removal"}
GROUPS = [("req_", "input", "request inputs"), ("req_", "output", "req_ready"),
          ("cmd_", "input", "cmd_ready"), ("cmd_", "output", "command outputs"),
          ("sts_", "input", "sts_ready"), ("sts_", "output", "status outputs")]
SIDES = {"max": "setup", "min": "hold"}
# differences beyond this are explained in the integration notes
NOTED = 0.020


def read_tsv(path):
    with open(need(path), newline="") as stream:
        return [row for row in csv.reader(stream, delimiter="\t")]


def mode_figures(rows):
    """Worst slack, its endpoint and TNS, late and early, from sign-off's table of endpoints."""
    found = {}
    for side, kinds in (("late", LATE), ("early", EARLY)):
        slacks = [(float(row[4]), row[2], row[5], row[6]) for row in rows if row[0] == "slack" and row[2] in kinds]
        if not slacks:
            raise Missing(f"no {side} slack in sign-off's timing table")
        worst = min(slacks)
        found[side] = {"wns": worst[0], "kind": worst[1], "end": worst[2], "start": worst[3],
                       "tns": sum(slack for slack, *_ in slacks if slack < 0), "failing": sum(1 for slack, *_ in slacks if slack < 0),
                       "count": len(slacks)}
    return found


def excerpt(report, endpoint, slack):
    """The path of the report that ends at endpoint with this slack, with its clock trees folded."""
    text = need(report).read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    target = f"{slack:.4f}"
    cell = endpoint.rsplit("/", 1)[0]
    for block in blocks:
        if not block.startswith("Startpoint:") or f"Endpoint: {cell}" not in block and f"Endpoint: {endpoint}" not in block:
            continue
        if not re.search(rf"^\s+{re.escape(target)}\s+slack", block, re.M):
            continue
        kept, tree = [], 0
        in_tree = False
        for line in block.rstrip().split("\n"):
            if re.search(r"clock (core_clk|tck) \((rise|fall) edge\)", line):
                kept.append(line)
                in_tree, tree = True, 0
                continue
            if in_tree:
                if re.search(r"/(CLK|A_CLK|GATE)\b|\(in\)$", line) and not re.search(r"\(in\)$", line):
                    kept.append(f"{'':>50}... {tree} clock tree stages")
                    kept.append(line)
                    in_tree = False
                elif "source latency" in line or "(in)" in line:
                    kept.append(line)
                else:
                    tree += 1
                continue
            if line.startswith(("Fanout", "----", "Path Group", "Path Type")) or not line.strip():
                continue
            kept.append(line)
        return "\n".join(kept)
    raise Missing(f"{report} holds no path to {endpoint} with slack {target}")


def timing_modes(signoff, run_name):
    report = json.loads(need(signoff / "report.json").read_text())
    figures = report["figures"]
    rows, paths, recovery = [], [], []
    for mode in MODES:
        for corner, full in CORNERS.items():
            found = mode_figures(read_tsv(signoff / "timing" / mode / full / "sta.tsv"))
            for side, name in (("late", "setup"), ("early", "hold")):
                key = f"{name}_slack_{mode}_{full}_ns"
                if key in figures and abs(figures[key] - found[side]["wns"]) > 1e-5:
                    raise ValueError(f"{mode} {corner}: {found[side]['wns']} ns read from the table, {figures[key]} in the report")
            late, early = found["late"], found["early"]
            rows.append([mode, corner, signed(late["wns"]), f"{late['tns']:.3f}", f"``{late['end']}`` ({late['kind']})",
                         signed(early["wns"]), f"{early['tns']:.3f}", f"``{early['end']}`` ({early['kind']})"])
            folder = signoff / "timing" / mode / full
            if corner == "slow":
                paths.append((f"{mode}, slow corner, worst late check", excerpt(folder / "setup.rpt", late["end"], late["wns"])))
            if corner == "fast":
                paths.append((f"{mode}, fast corner, worst early check", excerpt(folder / "hold.rpt", early["end"], early["wns"])))
    text = header("timing.py", [signoff / "report.json", signoff / "timing"])
    text += f"Setup and hold in every mode, {run_name}, sign-off's timing with its own extraction. Late checks are setup, "
    text += "output setup and recovery; early checks are hold, output hold and removal. TNS is the sum of negative slack.\n\n"
    text += table(["mode", "corner", "setup (ns)", "setup TNS", "worst setup endpoint", "hold (ns)", "hold TNS", "worst hold endpoint"],
                  rows, [8, 7, 8, 7, 27, 8, 7, 28])
    setup = min(float(row[2]) for row in rows)
    hold = min(float(row[5]) for row in rows)
    text += substitution("setup_slack", f"{setup:+.3f} ns")
    text += substitution("hold_slack", f"{hold:+.3f} ns")
    text += substitution("timing_run", run_name) + "\n"
    excerpts = header("timing.py", [signoff / "timing"])
    excerpts += f"Worst paths of each mode, {run_name}, from sign-off's reports. Clock tree stages are folded.\n\n"
    shown = {}
    for title, body in paths:
        if body in shown:
            excerpts += f"{title}: the same path as {shown[body]}.\n\n"
            continue
        shown[body] = title.split(",")[0]
        excerpts += f"{title}\n\n" + literal(body)
    return text, excerpts


def signoff_port_registers(signoff, full):
    """Sign-off's port-register skew at one corner: every register on a path from or to a port, against the mean
    arrival of all core_clk registers. Clock gates are not among sign-off's registers and do not count."""
    folder = signoff / "timing" / "func" / full
    sinks = {row[2]: float(row[3]) for row in read_tsv(folder / "sta.tsv") if row[0] == "sink" and row[1] == "core_clk"}
    if not sinks:
        raise Missing(f"no core_clk register in sign-off's timing table at {full}")
    mean = sum(sinks.values()) / len(sinks)
    pins = [row[1] for row in read_tsv(folder / "audit.tsv") if row[0] == "port_register"]
    registers = {pin: sinks[pin] for pin in pins if pin in sinks}
    if not registers:
        raise Missing(f"no port register in sign-off's audit table at {full}")
    worst = max(registers, key=lambda pin: abs(registers[pin] - mean))
    return mean, len(registers), len(pins) - len(registers), worst, abs(registers[worst] - mean)


def is_clock_gate(pin):
    """A clock gate's enable or test enable pin, the end of some port paths."""
    return pin.rsplit("/", 1)[-1] in ("GATE", "SCE")


def path_registers(work, corner):
    """The register at the other end of each port's worst setup and hold path, with its distance from the mean
    arrival of the flat session. Every row counts; a path that ends on a clock gate has no register."""
    data = read_tsv(work / f"flat_{corner}.tsv")
    mean = next(float(row[2]) for row in data if row[0] == "mean")
    found = []
    for row in data:
        if row[0] == "port" and len(row) > 7 and row[7] and not is_clock_gate(row[6]):
            found.append({"port": row[1], "side": row[3], "register": row[6], "distance": abs(float(row[7]) - mean)})
    if not found:
        raise Missing(f"no port register in flat_{corner}.tsv")
    return found


def clocks(signoff, flat, run_name):
    report = json.loads(need(signoff / "report.json").read_text())
    figures = report["figures"]
    rows = []
    for corner, full in list(CORNERS.items())[:1] + [("typical", "typ_1p20V_25C")] + list(CORNERS.items())[1:]:
        sinks = defaultdict(list)
        for row in read_tsv(signoff / "timing" / "func" / full / "sta.tsv"):
            if row[0] == "sink":
                sinks[row[1]].append(float(row[3]))
        for clock in ("core_clk", "tck"):
            if not sinks[clock]:
                raise Missing(f"no register latency of {clock} at {full}")
            values = sinks[clock]
            rows.append([f"``{clock}``", corner, f"{sum(values) / len(values):.3f}", f"{min(values):.3f}", f"{max(values):.3f}",
                         f"{max(values) - min(values):.3f}", len(values)])
    text = header("timing.py", [signoff / "timing", flat])
    text += f"Clock arrival at the registers, from the clock port, in func, {run_name}, sign-off's timing. "
    text += "The spread is the latest register less the earliest.\n\n"
    text += table(["clock", "corner", "mean (ns)", "earliest (ns)", "latest (ns)", "spread (ns)", "registers"], rows)
    edges = []
    for corner, full in CORNERS.items():
        for clock in ("core_clk", "tck"):
            for name in ("setup.rpt", "hold.rpt"):
                found = re.search(rf"^\s+\d+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+ \^ {clock} \(in\)$",
                                  need(signoff / "timing" / "func" / full / name).read_text(), re.M)
                if found:
                    edges.append([f"``{clock}``", corner, f"{float(found.group(1)):.1f}", f"{1000 * float(found.group(2)):.0f}"])
                    break
            else:
                edges.append([f"``{clock}``", corner, "not in the reports", ""])
    text += "Clock edge at the block's clock ports, as sign-off timed it: the port driven by ``sg13g2_buf_4``.\n\n"
    text += table(["clock", "corner", "port load (fF)", "rising slew (ps)"], edges)
    text += substitution("core_clk_slew", f"{edges[0][3]} ps")
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    for corner, full in CORNERS.items():
        pulse = items.get(f"pulse_width/func/{full}")
        if pulse is None:
            raise Missing(f"sign-off's report gives no pulse width check at {full}")
        text += substitution(f"pulse_slack_{corner}", f"{float(pulse.split()[0]):+.2f} ns")
    text += substitution("core_latency_slow", f"{float(rows[0][2]):.2f} ns")
    text += substitution("core_latency_fast", f"{float(rows[4][2]):.2f} ns")
    text += substitution("clock_skew", f"{figures['clock_skew_ns']:.3f} ns")
    text += substitution("port_skew", f"{figures['port_skew_ns']:.3f} ns")

    leads, skews = [], []
    for corner, full in CORNERS.items():
        data = read_tsv(flat / f"flat_{corner}.tsv")
        lead = [(float(row[4]), row[1], float(row[2]), float(row[3])) for row in data if row[0] == "lead"]
        if len(lead) != 16:
            raise Missing(f"{len(lead)} SRAM leads in flat_{corner}.tsv, 16 expected")
        least = min(lead)
        leads.append([corner, f"{least[0]:.3f}", f"``{least[1]}``", f"{max(lead)[0]:.3f}", f"{least[3]:.3f}", f"{least[2]:.3f}"])
        # sign-off audits the port registers at the slow corner only
        if corner == "slow":
            mean, count, gates, worst, distance = signoff_port_registers(signoff, full)
            skews.append([corner, f"{distance:.3f}", f"``{worst}``", f"{mean:.3f}", count, gates])
    if abs(float(skews[0][1]) - figures["port_skew_ns"]) > 0.0005:
        raise ValueError(f"port-register skew {skews[0][1]} ns read from the tables, {figures['port_skew_ns']} in the report")
    text += "\nSRAM clock lead over the mean arrival at the registers of its own tile, on the flat layout with sign-off's extraction "
    text += f"({run_name}).\n\n"
    text += table(["corner", "least lead (ns)", "SRAM", "largest lead (ns)", "its SRAM clock (ns)", "its tile (ns)"], leads)
    text += substitution("sram_lead_slow", f"{float(leads[0][1]):.2f} ns")
    text += substitution("sram_lead_fast", f"{float(leads[1][1]):.2f} ns")
    text += "\nPort-register skew, sign-off's, at the slow corner: the largest distance from the mean arrival of every "
    text += "``core_clk`` register of a register on a path from or to a port, the scan and TAP ports included. The clock "
    text += "gates on port paths are not registers and do not count.\n\n"
    text += table(["corner", "largest (ns)", "register", "mean (ns)", "registers", "clock gates left out"], skews)
    return text


def port_rows(path):
    rows = {}
    for row in read_tsv(path):
        if row[0] == "port":
            if row[4] == "unconstrained":
                raise ValueError(f"{path}: {row[1]} has no {row[3]} path")
            rows[(row[1], row[3])] = {"direction": row[2], "slack": float(row[4]), "arrival": float(row[5])}
    return rows


def compare(work, flat_name, corner):
    """Rows of one corner: the view against one flat session, with the largest difference per check."""
    flat_rows = read_tsv(work / f"{flat_name}_{corner}.tsv")
    reference = next(row for row in flat_rows if row[0] == "reference")
    early, late = float(reference[3]), float(reference[4])
    flat = port_rows(work / f"{flat_name}_{corner}.tsv")
    model = port_rows(work / f"model_{corner}.tsv")
    if set(flat) != set(model):
        raise ValueError(f"the {flat_name} and the view sessions at {corner} timed different ports")
    found = []
    for prefix, direction, label in GROUPS:
        for side, check in (("max", "setup"), ("min", "hold")):
            keys = [key for key in flat if key[0].startswith(prefix) and key[1] == side and flat[key]["direction"] == direction]
            if not keys:
                continue
            # the view's budgets count from the clock port, the block's from its mean register arrival
            shift = {("input", "max"): -late, ("input", "min"): early,
                     ("output", "max"): late, ("output", "min"): -early}[(direction, side)]
            pairs = [(key[0], flat[key]["slack"], model[key]["slack"] + shift) for key in keys]
            found.append((label, check, pairs, min))
        if prefix == "cmd_" and direction == "output":
            for side, name in (("max", "latest"), ("min", "earliest")):
                pairs = [(key[0], flat[key]["arrival"], model[key]["arrival"]) for key in flat
                         if key[0].startswith(prefix) and key[1] == side and flat[key]["direction"] == "output"]
                found.append((label, f"clock to output, {name}", pairs, max if side == "max" else min))
    rows = []
    for label, check, pairs, pick in found:
        worst_flat = pick(pairs, key=lambda pair: pair[1])
        worst_model = pick(pairs, key=lambda pair: pair[2])
        widest = max(pairs, key=lambda pair: abs(pair[2] - pair[1]))
        rows.append({"label": label, "check": check, "flat": worst_flat[1], "view": worst_model[2],
                     "difference": widest[2] - widest[1], "port": widest[0]})
    return rows


def correlation(work, run_name):
    lines, everything = [], []
    for corner in CORNERS:
        for row in compare(work, "flat", corner):
            slack = not row["check"].startswith("clock")
            lines.append([row["label"], corner, row["check"], signed(row["flat"]) if slack else f"{row['flat']:.3f}",
                          signed(row["view"]) if slack else f"{row['view']:.3f}",
                          f"{1000 * row['difference']:+.0f} (``{row['port']}``)"])
            everything.append((corner, row))
    own = [abs(row["difference"]) for corner in CORNERS for row in compare(work, "flatview", corner)]
    text = header("timing.py", [work])
    text += f"Liberty views against flat timing at the channel ports, {run_name}. Both are timed in one session for each corner "
    text += "with the functional constraints' clocks, derates, drivers, loads and port budgets. Flat timing reads sign-off's "
    text += "extraction. The view's slacks are moved from its clock port to the block's mean register arrival, at which the "
    text += "budgets count. Slack and clock to output are in ns, the difference (view less flat) in ps, at the port where "
    text += "it is largest.\n\n"
    text += table(["ports", "corner", "check", "flat (ns)", "view (ns)", "largest difference (ps)"], lines, [16, 7, 18, 10, 10, 30])
    over = [row for corner, row in everything if abs(row["difference"]) > NOTED]
    text += substitution("view_difference", f"{1000 * max(abs(row['difference']) for _, row in everything):.0f} ps")
    text += substitution("view_differences_over", f"{len(over)} of {len(everything)}")
    text += substitution("view_own_difference", f"{1000 * max(own):.0f} ps")
    slow = [row for corner, row in everything if corner == "slow"]
    fast = [row for corner, row in everything if corner == "fast"]
    text += substitution("view_output_slow", f"{1000 * max(row['difference'] for row in slow if row['check'].startswith('clock')):.0f} ps")
    hold = max(row["difference"] for row in slow if row["check"] == "hold")
    text += substitution("view_hold_slow", f"{1000 * max(0.0, hold):.0f} ps")
    text += substitution("view_difference_fast", f"{1000 * max(abs(row['difference']) for row in fast):.0f} ps")
    return text


# the specification's figures, in ns before the block's clock edge
REQUIRED = {"request inputs": "3.2 (requests), 3.6 (configuration)", "req_ready": "3.6", "cmd_ready": "2.9",
            "command outputs": "2.9", "sts_ready": "3.6", "status outputs": "3.6"}


def pin_capacitance(liberty):
    text = need(liberty).read_text()
    found = {}
    for name, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\(|\Z)', text, re.S):
        value = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", body, re.M)
        if value:
            found[name] = 1000 * float(value.group(1))
    if not found:
        raise Missing(f"{liberty} gives no pin capacitance")
    return found


def budgets(signoff, work, liberty, run_name):
    delays = defaultdict(set)
    for row in read_tsv(signoff / "timing" / "func" / CORNERS["slow"] / "sta.tsv"):
        if row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay") and "-max" in row:
            port = row[-1].removeprefix("ports:")
            delays[port].add(float(row[2]))
    flat = {corner: port_rows(work / f"flat_{corner}.tsv") for corner in CORNERS}
    capacitance = pin_capacitance(liberty)
    registers = defaultdict(list)
    for found in path_registers(work, "slow"):
        registers[found["port"]].append(found)
    rows = []
    for prefix, direction, label in GROUPS:
        ports = sorted({key[0] for key in flat["slow"] if key[0].startswith(prefix) and flat["slow"][key]["direction"] == direction})
        used = sorted({value for port in ports for value in delays.get(port, ())})
        if not used:
            raise Missing(f"sign-off's constraints give no delay at {label}")
        setup = min(flat["slow"][(port, "max")]["slack"] for port in ports)
        hold = min(flat[corner][(port, "min")]["slack"] for port in ports for corner in CORNERS)
        ends = [found for port in ports for found in registers[port]]
        if ends:
            worst = max(ends, key=lambda found: found["distance"])
            skew = f"{worst['distance']:.3f} (``{worst['register'].rsplit('/', 1)[0]}``, {SIDES[worst['side']]})"
        else:
            skew = "no register"
        load = max(capacitance.get(port, 0.0) for port in ports) if direction == "input" else None
        rows.append([label, len(ports), REQUIRED[label], ", ".join(f"{value:g}" for value in used), signed(setup), signed(hold),
                     skew, f"{load:.1f}" if load is not None else ""])
    text = header("timing.py", [signoff / "timing", work])
    text += f"Channel port budgets in func, {run_name}, on the flat layout with sign-off's extraction. Delays count from the "
    text += "mean clock arrival at the block's registers. Setup is at the slow corner, hold the worse of slow and fast. "
    text += "The path register column gives, at the slow corner, the largest distance from that mean of the registers at "
    text += "the other end of each port's worst setup and hold paths, and names it. A path that ends on a clock gate has "
    text += "no register there and does not count. The capacitance is the largest that the slow Liberty view gives an "
    text += "input pin of the group.\n\n"
    text += table(["ports", "count", "specification (ns)", "constraint (ns)", "setup (ns)", "hold (ns)", "path register (ns)",
                   "pin capacitance (fF)"], rows, [14, 5, 15, 10, 8, 8, 30, 10])
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run's output folder")
    parser.add_argument("--work", required=True, type=Path, help="folder of the flat and view port timing sessions")
    parser.add_argument("--out", required=True, type=Path, help="folder of the generated tables")
    parser.add_argument("--views", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--top", default="hailstone_sched")
    parser.add_argument("--run", required=True, help="name of the run that made the layout, as the tables cite it")
    args = parser.parse_args()
    modes, paths = timing_modes(args.signoff, args.run)
    outputs = {"timing_modes.rst": modes, "timing_paths.rst": paths,
               "clocks.rst": clocks(args.signoff, args.work, args.run), "correlation.rst": correlation(args.work, args.run),
               "budgets.rst": budgets(args.signoff, args.work, args.views / f"{args.top}_slow.lib", args.run)}
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in outputs.items():
        (args.out / name).write_text(text)
    print(f"handoff timing: {', '.join(outputs)} written to {args.out}")
    return 0


if __name__ == "__main__":
    run(main)
