"""Write the small layouts that check_tm2_spacing.py is tried on.

Run with a Python that has the klayout module: make_cases.py OUTPUT_FOLDER
"""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_tm2_spacing import kit_layers  # noqa: E402

LYP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# boxes in um: (left, bottom, right, top)
CASES = {
    # no TopMetal2, only a TopMetal1 strap
    "clean": {"TopMetal1": [(0, 0, 10, 200)]},
    # every pair keeps the rule: wide straps 5 um apart, narrow lines 3 um
    # apart, and wide straps 4 um apart over a run of only 40 um
    "spaced": {"TopMetal2": [(0, 0, 10, 200), (15, 0, 25, 200),
                             (100, 0, 104, 200), (107, 0, 111, 200),
                             (200, 0, 210, 40), (214, 0, 224, 40)]},
    # wide straps 4 um apart over 200 um, and a narrow line 4 um from a wide one
    "close": {"TopMetal2": [(0, 0, 10, 200), (14, 0, 24, 200), (40, 0, 50, 200), (54, 0, 56, 200)]},
}


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    layers = {metal: kit_layers(LYP, metal)["drawing"] for metal in ("TopMetal1", "TopMetal2")}
    for name, shapes in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(f"tm2_{name}")
        for layer_name, boxes in shapes.items():
            index = layout.layer(*layers[layer_name])
            for box in boxes:
                top.shapes(index).insert(db.DBox(*box))
        layout.write(os.path.join(folder, f"{name}.gds"))
    print(f"make_cases: {', '.join(CASES)} written to {folder}")


if __name__ == "__main__":
    main()
