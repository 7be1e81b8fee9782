"""Readers of the final DEF and the abstract LEF, for the hand-off generators."""

import re
from collections import defaultdict

from common import Missing, need


def read_def(path, masters=()):
    """Die, core rows, pins and the placed instances of the named masters, in um."""
    found = {"dbu": None, "die": None, "rows": [], "pins": [], "macros": []}
    section = None
    pin = None
    with open(need(path)) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                found["dbu"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                found["die"] = tuple(value / found["dbu"] for value in numbers[:4])
            elif text.startswith("ROW "):
                parts = text.split()
                x, y = float(parts[3]), float(parts[4])
                count_x, step_x = float(parts[7]), float(parts[11])
                found["rows"].append((x / found["dbu"], y / found["dbu"], (x + count_x * step_x) / found["dbu"]))
            elif re.match(r"(PINS|COMPONENTS) \d+", text):
                section = text.split()[0]
            elif text.startswith("END PINS") or text.startswith("END COMPONENTS"):
                section = None
            elif section == "COMPONENTS" and text.startswith("- ") and masters:
                parts = text.split()
                if parts[2] in masters:
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if placed is None:
                        raise Missing(f"{path}: {parts[1]} is not placed")
                    found["macros"].append({"name": parts[1].replace("\\", ""), "master": parts[2],
                                            "x": int(placed.group(1)) / found["dbu"], "y": int(placed.group(2)) / found["dbu"],
                                            "orient": placed.group(3)})
            elif section == "PINS":
                if text.startswith("- "):
                    parts = text.split()
                    pin = {"name": parts[1], "direction": "", "use": "SIGNAL", "shapes": []}
                    found["pins"].append(pin)
                    layer = None
                for key, value in re.findall(r"\+ (DIRECTION|USE) (\S+)", text):
                    pin[key.lower()] = value
                shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if shape:
                    layer = (shape.group(1), [int(shape.group(index)) for index in range(2, 6)])
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place and layer:
                    x, y = int(place.group(1)), int(place.group(2))
                    x0, y0, x1, y1 = layer[1]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        x0, y0, x1, y1 = y0, x0, y1, x1
                    dbu = found["dbu"]
                    pin["shapes"].append((layer[0], (x + x0) / dbu, (y + y0) / dbu, (x + x1) / dbu, (y + y1) / dbu))
                    layer = None
    if found["die"] is None or not found["rows"] or not found["pins"]:
        raise Missing(f"{path} gives no die area, rows or pins")
    return found


def core(layout, row_height):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)


def read_lef_macro(path):
    """Size, pins and obstructions of the first macro of a LEF."""
    text = need(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if macro is None:
        raise Missing(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin_body, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.append((layer, *map(float, rect)))
        use = re.search(r"USE (\S+) ;", pin_body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = defaultdict(list)
    block = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).split("\n"):
            named = re.match(r"\s*LAYER (\S+)", line)
            if named:
                layer = named.group(1)
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line):
                obstructions[layer].append(tuple(map(float, rect)))
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins,
            "obstructions": obstructions}
