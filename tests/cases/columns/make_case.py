#!/usr/bin/env python3
"""Write a small layout with two macro columns and its guides, for the column check's self-test.

Each column is crossed by 100 nets on each of M2, M4 and M6. The crowded guides add 400 nets on M4
across the first column, more than its capacity, and the unparsed guides lose their last bracket.
"""

import os
import sys

GCELL = 570
DIE = (0, 0, 39900, 58050)
CORE_Y0, CORE_Y1 = 1080, 56970
MACROS = [("u_datapath.g_branch[0].g_lane[1].u_table.u_macro", 10000, 1112, "FS"),
          ("u_datapath.g_branch[0].g_lane[0].u_table.u_macro", 22000, 28944, "N")]

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN raffia_dpd ;",
         "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;"]
lines += [f"TRACKS Y {start} DO 215 STEP 270 LAYER M2 ;" for start in (45, 81, 117, 153, 189, 225)]
lines += ["TRACKS Y 270 DO 214 STEP 270 LAYER M2 ;", "TRACKS Y 12 DO 1209 STEP 48 LAYER M4 ;",
          "TRACKS Y 16 DO 907 STEP 64 LAYER M6 ;", f"COMPONENTS {len(MACROS)} ;"]
lines += [f"- {name} fakeregfile_64x64 + FIXED ( {x} {y} ) {orient} + HALO 2000 2000 2000 2000 ;"
          for name, x, y, orient in MACROS]
lines.append("END COMPONENTS")

# M2 rails on every row edge and two M6 straps, across the whole core
wires = [f"NEW M2 18 + SHAPE FOLLOWPIN ( 1080 {y} ) ( 38880 {y} )" for y in range(CORE_Y0, CORE_Y1 + 1, 270)]
wires += [f"NEW M6 288 + SHAPE STRIPE ( 1080 {y} ) ( 38880 {y} )" for y in (12177, 45177)]
wires[0] = wires[0].replace("NEW", "+ ROUTED", 1)
lines += ["SPECIALNETS 1 ;", "- VSS ( * VSS ) + USE GROUND"] + [f"  {wire}" for wire in wires]
lines += ["  ;", "END SPECIALNETS", "END DESIGN"]
with open(os.path.join(folder, "layout.def"), "w") as handle:
    handle.write("\n".join(lines) + "\n")


def route(net, layer, west, east, row):
    """A net's guides: a run on the layer from gcell west to gcell east in one row, and a via stack."""
    y = GCELL * row
    return [net, "(", f"{GCELL * west} {y} {GCELL * east} {y + GCELL} {layer}",
            f"{GCELL * west} {y} {GCELL * (west + 1)} {y + GCELL} M3", ")"]


# On M2 and M4 the first column is free north of its macro and the second south of it.
routes = []
for index in range(100):
    routes += route(f"west_m2_{index}", "M2", 14, 34, 52 + index % 49)
    routes += route(f"west_m4_{index}", "M4", 14, 34, 52 + index % 49)
    routes += route(f"east_m2_{index}", "M2", 36, 56, index % 49)
    routes += route(f"east_m4_{index}", "M4", 36, 56, index % 49)
    routes += route(f"both_m6_{index}", "M6", 14, 56, index)
crowded = list(routes)
for index in range(400):
    crowded += route(f"extra_m4_{index}", "M4", 14, 34, 52 + index % 49)

for name, text in (("route.guide", routes), ("crowded.guide", crowded), ("unparsed.guide", routes[:-1])):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(text) + "\n")
