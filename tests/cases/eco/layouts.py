#!/usr/bin/env python3
"""Write small layouts for the self-test of checks/eco_unchanged.py.

start holds the layout of a start, same the same content from another writer on another day,
moved the start with one cell moved in the DEF, and shape the start with one GDS corner moved.
renumbered is the start with other numbers in the SPEF's name map, and parasitic the start with
one net's capacitance changed in the SPEF.
"""

import os
import struct
import sys


def def_text(writer, cell_x):
    return f"""# generated-by: {writer}
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
- u_first BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_second BUFx2_ASAP7_75t_R + PLACED ( {cell_x} 1080 ) N ;
END COMPONENTS
END DESIGN
"""


def verilog_text(writer):
    return f"""// generated-by: {writer}
module tiny (a, y);
  input a;
  output y;
  wire middle;
  BUFx2_ASAP7_75t_R u_first (.A(a), .Y(middle));
  BUFx2_ASAP7_75t_R u_second (.A(middle), .Y(y));
endmodule
"""


def spef_text(writer, date, first=1, load="0.0012"):
    return f"""*SPEF "ieee 1481-1999"
*DESIGN "tiny"
*DATE "{date}"
*VENDOR ""
*PROGRAM "{writer}"
*VERSION "{writer}"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*{first} middle
*{first + 1} u_first
*{first + 2} u_second

*D_NET *{first} {load}
*CONN
*I *{first + 1}:Y O
*I *{first + 2}:A I
*END
"""


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def gds_bytes(date, corner):
    stamp = struct.pack(">12h", *date, *date)
    name = b"tiny"
    box = [0, 0, corner, 0, corner, 500, 0, 500, 0, 0]
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, stamp),
        record(0x02, 0x06, name),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f03944b82fa09b5a54")),
        record(0x05, 0x02, stamp),
        record(0x06, 0x06, name),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 19)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", *box)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def write_layout(folder, writer, date, cell_x, corner, first=1, load="0.0012"):
    os.makedirs(folder, exist_ok=True)
    files = {
        "6_final.def": def_text(writer, cell_x),
        "6_final.v": verilog_text(writer),
        "6_final.spef": spef_text(writer, "-".join(str(part) for part in date[:3]), first, load),
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    with open(os.path.join(folder, "6_final.gds"), "wb") as handle:
        handle.write(gds_bytes(date, corner))


def main():
    if len(sys.argv) != 2:
        print("usage: layouts.py FOLDER", file=sys.stderr)
        return 2
    out = sys.argv[1]
    first_day = (2026, 1, 5, 9, 30, 0)
    later_day = (2026, 3, 17, 16, 2, 41)
    write_layout(os.path.join(out, "start"), "writer 1.0", first_day, 3000, 1000)
    write_layout(os.path.join(out, "same"), "writer 2.1", later_day, 3000, 1000)
    write_layout(os.path.join(out, "moved"), "writer 1.0", first_day, 3054, 1000)
    write_layout(os.path.join(out, "shape"), "writer 1.0", first_day, 3000, 1008)
    write_layout(os.path.join(out, "renumbered"), "writer 1.0", first_day, 3000, 1000, first=85594)
    write_layout(os.path.join(out, "parasitic"), "writer 1.0", first_day, 3000, 1000, load="0.0013")
    return 0


if __name__ == "__main__":
    sys.exit(main())
