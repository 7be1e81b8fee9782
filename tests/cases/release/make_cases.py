#!/usr/bin/env python3
"""Write the small build folders that release_manifest.py is tried on.

make_cases.py OUTPUT_FOLDER
"""

import os
import struct
import sys

LAYOUT = "flow/results/ihp-sg13g2/hailstone_sched/eco"

DEF = """VERSION 5.8 ;
DESIGN hailstone_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - u_inv sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;
END COMPONENTS
END DESIGN
"""

NETLIST = """module hailstone_sched (a, y);
  input a;
  output y;
  sg13g2_inv_1 u_inv (.A(a), .Y(y));
endmodule
"""

LEF = """VERSION 5.8 ;
MACRO hailstone_sched
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
END hailstone_sched
END LIBRARY
"""


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def text(string):
    data = string.encode()
    return data + b"\0" * (len(data) % 2)


def real8(value):
    # GDSII eight-byte real: sign, excess-64 base-16 exponent, 56-bit mantissa
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return struct.pack(">Q", (exponent << 56) | int(round(value * (1 << 56))))


def gds(date, corner):
    stamp = struct.pack(">12h", *(date * 2))
    box = [0, 0, corner, 0, corner, 10000, 0, 10000, 0, 0]
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, stamp),
        record(0x0206, text("hailstone")),
        record(0x0305, real8(0.001) + real8(1e-9)),
        record(0x0502, stamp),
        record(0x0606, text("hailstone_sched")),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 8)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, struct.pack(">10i", *box)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


FIRST = (2026, 12, 25, 17, 16, 54)
LATER = (2027, 1, 4, 9, 30, 2)

# each case is a build folder: DEF, netlist, GDS and LEF, or None to leave one out
CASES = {
    "good": (DEF, NETLIST, gds(FIRST, 20000), LEF),
    # written again at another time: only the dates differ
    "redated": (DEF, NETLIST, gds(LATER, 20000), LEF),
    # one byte of a placement changed
    "def_byte": (DEF.replace("3780", "3790"), NETLIST, gds(FIRST, 20000), LEF),
    # one corner of the boundary moved
    "gds_shape": (DEF, NETLIST, gds(FIRST, 20010), LEF),
    # the GDS cut off before its end
    "gds_cut": (DEF, NETLIST, gds(FIRST, 20000)[:-4], LEF),
    "no_lef": (DEF, NETLIST, gds(FIRST, 20000), None),
}


def put(path, content):
    if content is None:
        return
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "wb") as stream:
        stream.write(content if isinstance(content, bytes) else content.encode())


def main():
    folder = sys.argv[1]
    for name, (def_text, netlist, layout, lef) in CASES.items():
        put(os.path.join(folder, name, LAYOUT, "6_final.def"), def_text)
        put(os.path.join(folder, name, LAYOUT, "6_final.v"), netlist)
        put(os.path.join(folder, name, LAYOUT, "6_final.gds"), layout)
        put(os.path.join(folder, name, "flow/views/hailstone_sched.lef"), lef)
    print(f"make_cases: {', '.join(CASES)} written to {folder}")


if __name__ == "__main__":
    main()
