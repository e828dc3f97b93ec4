#!/usr/bin/env python3
"""Write small abstracts and DEFs of the released outline and of a shorter one, for the abutment check's self-test.

The shorter outline (compact) keeps the height, rows and pins, with the east pins on its new east edge.
Its faulty copies move one west pin along the edge (pin_moved), add a row on top (taller), leave an
east pin at the old east edge (east_stayed) or add a pin on the north edge (north_pin).
"""

import os
import sys

HEIGHT = 58050
ROW_HEIGHT, SITE_WIDTH = 270, 54
CORE = 1080
WEST_PINS = {"apb_paddr[3]": 31968, "clk_dpd": 28032, "scan_en": 24672, "cfr_i0[0]": 12000}
EAST_PINS = {"dac_valid": 30144, "dac_i0[0]": 12096}
PIN_DEPTH, PIN_WIDTH = 84, 24

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def microns(value):
    return f"{value / 1000:g}"


def abstract(width, height=HEIGHT, moved=None, stayed=None, north=False):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO raffia_dpd", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN raffia_dpd 0 0 ;",
             f"  SIZE {microns(width)} BY {microns(height)} ;"]
    pins = []
    for name, y in WEST_PINS.items():
        y += 192 if name == moved else 0
        pins.append((name, "INPUT", "SIGNAL", "M4", (0, y, PIN_DEPTH, y + PIN_WIDTH)))
    for name, y in EAST_PINS.items():
        east = 232200 if name == stayed else width
        pins.append((name, "OUTPUT", "SIGNAL", "M4", (east - PIN_DEPTH, y, east, y + PIN_WIDTH)))
    if north:
        pins.append(("apb_pslverr", "OUTPUT", "SIGNAL", "M5", (100008, height - PIN_DEPTH, 100032, height)))
    for name, use, offset in (("VDD", "POWER", 9680), ("VSS", "GROUND", 4280)):
        straps = [(x, 0, x + 1600, height) for x in range(offset, width - 1600, 10800)]
        pins.append((name, "INOUT", use, "M9", *straps))
    for name, direction, use, layer, *rectangles in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;"]
        lines += [f"        RECT {' '.join(microns(value) for value in rectangle)} ;" for rectangle in rectangles]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"      RECT 0 0 {microns(width)} {microns(height)} ;", "  END",
              "END raffia_dpd", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def rows(width, height=HEIGHT):
    """Rows cut in two around a macro column, as the floorplan leaves them."""
    sites = (width - 2 * CORE) // SITE_WIDTH
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN raffia_dpd ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for index in range((height - 2 * CORE) // ROW_HEIGHT):
        y = CORE + index * ROW_HEIGHT
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index}_0 asap7sc7p5t {CORE} {y} {orient} DO 400 BY 1 STEP {SITE_WIDTH} 0 ;")
        lines.append(f"ROW ROW_{index}_1 asap7sc7p5t {CORE + 600 * SITE_WIDTH} {y} {orient} DO {sites - 600} BY 1 "
                     f"STEP {SITE_WIDTH} 0 ;")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


files = {"reference.lef": abstract(232200), "reference.def": rows(232200),
         "compact.lef": abstract(208926), "compact.def": rows(208926),
         "pin_moved.lef": abstract(208926, moved="apb_paddr[3]"),
         "east_stayed.lef": abstract(208926, stayed="dac_valid"), "north_pin.lef": abstract(208926, north=True),
         "taller.lef": abstract(208926, HEIGHT + ROW_HEIGHT), "taller.def": rows(208926, HEIGHT + ROW_HEIGHT)}
for name, text in files.items():
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)
