"""Group the worst setup path of each endpoint by path class, and split
each path's delay into clock skew, wire and repeaters, and logic."""
import argparse
import collections
import json
import re
import sys

# first match wins
CLASSES = [
    ("port", lambda s, e: "/" not in s or "/" not in e),
    ("tap", lambda s, e: s.startswith("u_tap.") or e.startswith("u_tap.")),
    ("bist", lambda s, e: ".u_collar." in s or ".u_collar." in e or s.startswith("u_mbist.") or e.startswith("u_mbist.")),
    ("sram_out", lambda s, e: "u_sram.u_macro" in s or "u_sram.g_macro" in s or s.split("/")[0].endswith("u_mem")),
    ("sram_in", lambda s, e: "u_sram.u_macro" in e or "u_sram.g_macro" in e or e.split("/")[0].endswith("u_mem")),
    ("tile_to_band", lambda s, e: ".u_sram." in s and ".u_window." in e),
    ("pick_loop", lambda s, e: "u_pick." in s or "u_pick." in e or ".u_timing." in e),
    ("other", lambda s, e: True),
]
REPEATER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")


def path_class(start, end, macros):
    start_inst = start.rsplit("/", 1)[0]
    end_inst = end.rsplit("/", 1)[0]
    if start_inst in macros:
        return "sram_out"
    if end_inst in macros:
        return "sram_in"
    for name, match in CLASSES:
        if name in ("sram_out", "sram_in"):
            continue
        if match(start, end):
            return name
    return "other"


def split(check):
    """clock skew, wire, repeaters, logic and setup, in ns"""
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    wire = repeaters = logic = 0.0
    hops = 0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if before.get("instance") == after.get("instance") and before.get("instance"):
            if REPEATER.match(after.get("cell", "")):
                repeaters += step
                hops += 1
            else:
                logic += step
        else:
            wire += step
    # the first step is the launch register's clock to output
    return {
        "skew": (launch - capture - check.get("crpr", 0.0)) * 1e9,
        "wire": wire * 1e9,
        "repeaters": repeaters * 1e9,
        "hops": hops,
        "logic": logic * 1e9,
        "slack": check["slack"] * 1e9,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--macro-cell", default="RM_IHPSG13_1P_64x64_c2_bm_bist")
    parser.add_argument("--margin", type=float, default=0.1)
    parser.add_argument("--classes", nargs="*", default=[], help="worst paths of named classes, by mode")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    rows = []
    for report in args.reports:
        with open(report) as handle:
            checks = json.load(handle).get("checks")
        if checks is None:
            print(f"study_paths FAIL: no checks in {report}")
            return 1
        mode = report.rsplit("/", 1)[-1].split("_")[0]
        macros = set()
        for check in checks:
            for point in check["source_path"]:
                if point.get("cell") == args.macro_cell:
                    macros.add(point["instance"])
        for check in checks:
            row = split(check)
            row.update(mode=mode, start=check["startpoint"], end=check["endpoint"],
                       cls=path_class(check["startpoint"], check["endpoint"], macros))
            rows.append(row)

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("mode\tclass\tslack\tskew\twire\trepeaters\thops\tlogic\tstart\tend\n")
            for row in sorted(rows, key=lambda r: r["slack"]):
                out.write("{mode}\t{cls}\t{slack:.3f}\t{skew:.3f}\t{wire:.3f}\t{repeaters:.3f}\t{hops}\t"
                          "{logic:.3f}\t{start}\t{end}\n".format(**row))

    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["mode"], row["cls"])].append(row)
    print("mode\tclass\tends\tbelow_margin\tworst\tskew\twire\trepeaters\thops\tlogic")
    for key in sorted(groups, key=lambda k: (k[0], min(r["slack"] for r in groups[k]))):
        worst = min(groups[key], key=lambda r: r["slack"])
        below = sum(1 for r in groups[key] if r["slack"] < args.margin)
        print(f"{key[0]}\t{key[1]}\t{len(groups[key])}\t{below}\t{worst['slack']:.3f}\t{worst['skew']:.3f}\t"
              f"{worst['wire']:.3f}\t{worst['repeaters']:.3f}\t{worst['hops']}\t{worst['logic']:.3f}")

    if args.classes:
        print("mode\tclass\tworst\tskew\twire\trepeaters\thops\tlogic\tstart\tend")
    for report in args.classes:
        mode = report.rsplit("/", 1)[-1].split("_")[0]
        with open(report) as handle:
            named = json.load(handle)
        for name, found in named.items():
            checks = found.get("checks")
            if not checks:
                print(f"study_paths FAIL: no path of {name} in {report}")
                return 1
            row = split(checks[0])
            print(f"{mode}\t{name}\t{row['slack']:.3f}\t{row['skew']:.3f}\t{row['wire']:.3f}\t{row['repeaters']:.3f}\t"
                  f"{row['hops']}\t{row['logic']:.3f}\t{checks[0]['startpoint']}\t{checks[0]['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
