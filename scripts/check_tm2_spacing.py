"""TopMetal2 wide-line spacing (the kit's TM2.bR) and TopMetal2 shape count of a GDS.

Run with a Python that has the klayout module.
"""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
# purposes that are metal on the mask
METAL_PURPOSES = ("drawing", "pin", "filler")


class CannotRun(Exception):
    pass


def kit_layers(properties, metal="TopMetal2"):
    """{purpose: (layer, datatype)} of one metal, from the kit's layer properties."""
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer properties {properties}: {error}") from None
    layers = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or not name.startswith(f"{metal}."):
            continue
        layer, _, datatype = source.strip().partition("/")
        layers[name.split(".", 1)[1]] = (int(layer), int(datatype.split("@")[0]))
    if "drawing" not in layers:
        raise CannotRun(f"{properties} names no {metal}.drawing layer")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file holds more than one")
    parser.add_argument("--layer-properties", help="the kit's .lyp file",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    try:
        layers = kit_layers(args.layer_properties)
        if not os.path.isfile(args.gds):
            raise CannotRun(f"{args.gds} does not exist")
        layout = db.Layout()
        layout.read(args.gds)
        if args.top:
            top = layout.cell(args.top)
            if top is None:
                raise CannotRun(f"{args.gds} has no cell {args.top}")
        else:
            tops = list(layout.top_cells())
            if len(tops) != 1:
                raise CannotRun(f"{args.gds} has {len(tops)} top cells; name one with --top")
            top = tops[0]
    except (CannotRun, RuntimeError) as error:
        print(f"tm2_spacing FAIL: cannot run: {error}")
        return 1

    # shape count on every TopMetal2 layer, texts aside
    counts = {}
    metal = db.Region()
    for purpose, (layer, datatype) in sorted(layers.items()):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if not shapes.shape().is_text():
                count += 1
            shapes.next()
        if count:
            counts[f"{purpose} {layer}/{datatype}"] = count
        if purpose in METAL_PURPOSES:
            metal += db.Region(top.begin_shapes_rec(index))
    total = sum(counts.values())
    detail = ", ".join(f"{key}: {value}" for key, value in counts.items()) or "none"
    print(f"tm2: {args.gds}, top cell {top.name}, {total} TopMetal2 shapes ({detail})")

    # Wide parts come from an undersize and oversize by half the width. They
    # lie on the metal's own edges, which would shield them from the check,
    # so shielding is off and each place is found from both sides.
    to_dbu = 1.0 / layout.dbu
    metal.merge()
    half = round(WIDE_UM / 2 * to_dbu)
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(SPACE_UM * to_dbu), metrics=db.Region.Projection,
                                   min_projection=round(RUN_UM * to_dbu) + 1, shielded=False)
    places = {}
    for pair in pairs.each():
        box = pair.bbox()
        places[(box.left, box.bottom, box.right, box.top)] = pair.distance() * layout.dbu
    print(f"tm2: {wide.count()} wide parts, {len(places)} places closer than {SPACE_UM:g} um over more than {RUN_UM:g} um")
    for (left, bottom, right, top_edge), distance in sorted(places.items())[:10]:
        print(f"tm2: {distance:.3f} um apart at ({left * layout.dbu:.2f}, {bottom * layout.dbu:.2f})"
              f" to ({right * layout.dbu:.2f}, {top_edge * layout.dbu:.2f})")

    failed = 0
    if places:
        print(f"tm2_spacing FAIL: {len(places)} places break the wide-line spacing")
        failed = 1
    else:
        print("tm2_spacing PASS: no wide TopMetal2 line is too close to another")
    if total:
        print(f"tm2_shapes FAIL: {total} TopMetal2 shapes, and the block must leave the layer to the chip")
        failed = 1
    else:
        print("tm2_shapes PASS: no TopMetal2")
    return failed


if __name__ == "__main__":
    sys.exit(main())
