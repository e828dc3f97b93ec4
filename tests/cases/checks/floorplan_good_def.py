#!/usr/bin/env python3
"""Write a placed DEF that meets every floorplan and scan target, for the floorplan check's self-test.

The options add tied spare groups, and the faults around them that the checks must still find, or
give the compact outline of release 1.5 with a band that can be filled past its limit.
"""

import argparse
import sys

SITE_WIDTH = 54
ROW_HEIGHT = 270
CORE_X0, CORE_Y0 = 1080, 1080
MACRO_WIDTH, MACRO_HEIGHT = 8360, 28000
CHAINS, CHAIN_LENGTH = 16, 30

# spare group: kind, master, count and input pins
SPARE_KINDS = [("nand2", "NAND2x1_ASAP7_75t_R", 4, "A B"), ("nor2", "NOR2x1_ASAP7_75t_R", 4, "A B"),
               ("aoi22", "AOI22x1_ASAP7_75t_R", 1, "A1 A2 B1 B2"), ("oai22", "OAI22x1_ASAP7_75t_R", 1, "A1 A2 B1 B2"),
               ("inv", "INVx1_ASAP7_75t_R", 2, "A"), ("xor2", "XOR2x2_ASAP7_75t_R", 1, "A B"),
               ("buf", "BUFx4_ASAP7_75t_R", 1, "A"), ("sdfh", "SDFHx1_ASAP7_75t_R", 1, "CLK D SE SI")]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--spare-groups", type=int, default=0, help="tied spare groups on a row across the middle")
parser.add_argument("--used", action="store_true",
                    help="wire group 0's first NAND2 to ports and its flop onto clk_dpd at the end of chain 0")
parser.add_argument("--hung-spare-flop", action="store_true", help="group 0's flop on clk_dpd but in no chain")
parser.add_argument("--loose-flop", action="store_true", help="one more flop on clk_dpd, in no chain")
parser.add_argument("--drop", action="append", default=[], help="spare cell to leave out")
parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                    help="spare cell to give another name")
parser.add_argument("--compact", action="store_true",
                    help="release 1.5's outline of 3,829 sites by 207 rows, with 2 um halos on the macros")
parser.add_argument("--datapath-density", type=float, help="cell density from 40 to 95%% of the core width")
args = parser.parse_args()
renamed = dict(args.rename)

# cell density per band from the west edge, tuned so each band stays under 60%, or in the compact
# outline under 68% of the area that the macros and their halos leave
if args.compact:
    SITES, ROWS, DIE_MARGIN = 3829, 207, 1080
    DENSITY = [(0.15, 0.64), (0.40, 0.50), (0.95, 0.64), (1.00, 0.56)]
else:
    SITES, ROWS, DIE_MARGIN = 4592, 224, 972
    DENSITY = [(0.15, 0.62), (0.40, 0.28), (0.95, 0.56), (1.00, 0.50)]
if args.datapath_density:
    DENSITY[2] = (0.95, args.datapath_density)
CORE_X1, CORE_Y1 = CORE_X0 + SITES * SITE_WIDTH, CORE_Y0 + ROWS * ROW_HEIGHT
DIE = (0, 0, CORE_X1 + DIE_MARGIN, CORE_Y1 + 1080)
HALO = " + HALO 2000 2000 2000 2000" if args.compact else ""

components = []
nets = {}
pins = []


def connect(net, owner, pin):
    nets.setdefault(net, []).append(f"( {owner} {pin} )")


def west_pin(name, direction, index):
    y = CORE_Y0 + 2000 + index * 720
    pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                f"  + PORT + LAYER M4 ( -12 -36 ) ( 12 36 ) + PLACED ( 12 {y} ) N ;")


def east_pin(name, index):
    y = CORE_Y0 + 2000 + index * 720
    pins.append(f"- {name} + NET {name} + DIRECTION OUTPUT + USE SIGNAL\n"
                f"  + PORT + LAYER M4 ( -12 -36 ) ( 12 36 ) + PLACED ( {DIE[2] - 12} {y} ) N ;")


# macros: lane 0 on the north edge in R0, lane 1 on the south edge in MX, columns apart
macros = []
for branch in range(3):
    for lane in range(2):
        x = 40000 + branch * 20000 + lane * 10000
        y = CORE_Y1 - MACRO_HEIGHT if lane == 0 else CORE_Y0
        orient = "N" if lane == 0 else "FS"
        name = f"u_datapath.u_table_b{branch}_l{lane}.u_macro"
        components.append(f"- {name} fakeregfile_64x64 + FIXED ( {x} {y} ) {orient}{HALO} ;")
        macros.append((name, x, y))
blockages = [f"- PLACEMENT + COMPONENT {name} RECT ( {x - 2000} {y - 2000} ) "
             f"( {x + MACRO_WIDTH + 2000} {y + MACRO_HEIGHT + 2000} ) ;" for name, x, y in macros]


def in_macro_ring(x, y, width):
    return any(mx - 2000 < x + width and x < mx + MACRO_WIDTH + 2000 and my - 2000 < y + ROW_HEIGHT
               and y < my + MACRO_HEIGHT + 2000 for _, mx, my in macros)


# clock roots and scan chains, pclk flops on the last chain
ports = ["clk_dpd", "pclk", "scan_clk", "test_mode", "scan_en", "rst_dpd_n", "presetn", "cfr_valid", "apb_psel"]
for index, port in enumerate(ports):
    west_pin(port, "INPUT", index)
for root, clock in (("u_clk_dpd_mux", "clk_dpd"), ("u_pclk_mux", "pclk")):
    components.append(f"- {root}.u_cell AO22x1_ASAP7_75t_R + PLACED ( 2160 {CORE_Y0 + 8100} ) N ;")
    connect(clock, f"{root}.u_cell", "A1")
    connect("scan_clk", f"{root}.u_cell", "B1")
    connect(f"{root}.clk_out", f"{root}.u_cell", "Y")
flop_slots = iter((CORE_X0 + 2160 + (i % 24) * 1620, CORE_Y0 + 10800 + (i // 24) * 1080) for i in range(1000))
for chain in range(CHAINS):
    west_pin(f"scan_in[{chain}]", "INPUT", len(ports) + chain)
    west_pin(f"scan_out[{chain}]", "OUTPUT", len(ports) + CHAINS + chain)
    clock_net = "u_pclk_mux.clk_out" if chain == CHAINS - 1 else "u_clk_dpd_mux.clk_out"
    previous = ("PIN", f"scan_in[{chain}]")
    for position in range(CHAIN_LENGTH):
        name = f"u_datapath.stage{chain}_reg\\[{position}\\]"
        if chain == CHAINS - 1 and position == 5:
            name = "u_prst_sync.stage_reg\\[0\\]"
        x, y = next(flop_slots)
        components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
        connect(f"chain{chain}_{position}", *previous)
        connect(f"chain{chain}_{position}", name, "SI")
        connect(clock_net, name, "CLK")
        previous = (name, "QN")
    if chain == 0 and args.used:
        name = renamed.get("spare_g00_sdfh_0", "spare_g00_sdfh_0")
        connect(f"chain{chain}_spare", *previous)
        connect(f"chain{chain}_spare", name, "SI")
        connect(clock_net, name, "CLK")
        connect("cfr_valid", name, "D")
        connect("scan_en", name, "SE")
        previous = (name, "QN")
    if chain % 2:
        buffer = f"hold_chain{chain}"
        x, y = next(flop_slots)
        components.append(f"- {buffer} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
        connect(f"chain{chain}_end", *previous)
        connect(f"chain{chain}_end", buffer, "A")
        previous = (buffer, "Y")
    connect(f"scan_out[{chain}]", *previous)
    connect(f"scan_out[{chain}]", "PIN", f"scan_out[{chain}]")

# spare groups, every input on the group's tie cells
# The tie cells come first, with their output pin in place of the inputs.
ties = [("tielo", "TIELOx1_ASAP7_75t_R", 1, "L"), ("tiehi", "TIEHIx1_ASAP7_75t_R", 1, "H")]
for group in range(args.spare_groups):
    prefix = f"spare_g{group:02d}"
    slot = 0
    for kind, master, count, inputs in ties + SPARE_KINDS:
        for index in range(count):
            name = f"{prefix}_{kind}_{index}"
            cell = renamed.get(name, name)
            slot += 1
            if name in args.drop:
                continue
            row = 112 + slot // 9
            x = CORE_X0 + 100000 + group * 15000 + (slot % 9) * 1080
            components.append(f"- {cell} {master} + PLACED ( {x} {CORE_Y0 + row * ROW_HEIGHT} ) "
                              f"{'N' if row % 2 == 0 else 'FS'} ;")
            if kind in ("tielo", "tiehi"):
                connect(f"{prefix}_{'low' if kind == 'tielo' else 'high'}", cell, inputs)
                continue
            if args.used and name == "spare_g00_sdfh_0":
                continue
            if args.used and name == "spare_g00_nand2_0":
                connect("cfr_valid", cell, "A")
                connect("apb_psel", cell, "B")
                continue
            for pin in inputs.split():
                if args.hung_spare_flop and name == "spare_g00_sdfh_0" and pin == "CLK":
                    connect("u_clk_dpd_mux.clk_out", cell, pin)
                else:
                    connect(f"{prefix}_{'high' if kind in ('nor2', 'oai22', 'xor2') else 'low'}", cell, pin)

# a flop that stitching missed
if args.loose_flop:
    x, y = next(flop_slots)
    components.append(f"- u_datapath.missed_reg SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
    connect("u_clk_dpd_mux.clk_out", "u_datapath.missed_reg", "CLK")
    connect("cfr_valid", "u_datapath.missed_reg", "D")
    connect("cfr_valid", "u_datapath.missed_reg", "SI")
    connect("scan_en", "u_datapath.missed_reg", "SE")

for port in ports:
    nets.setdefault(port, []).insert(0, f"( PIN {port} )")
for index, name in enumerate(["dac_valid", "dac_i0[0]", "dac_q1[15]"]):
    east_pin(name, index)

# logic filling each band to its density
count = 0
for row in range(ROWS):
    y = CORE_Y0 + row * ROW_HEIGHT
    x = CORE_X0
    while x < CORE_X1 - 1620:
        share = (x - CORE_X0) / (CORE_X1 - CORE_X0)
        density = next(value for end, value in DENSITY if share < end)
        pitch = int(1620 / density) // SITE_WIDTH * SITE_WIDTH
        busy = CORE_Y0 + 10800 - ROW_HEIGHT <= y < CORE_Y0 + 10800 + 22 * 1080 and x < CORE_X0 + 2160 + 24 * 1620
        if not busy and not in_macro_ring(x, y, 1620):
            components.append(f"- u_datapath.fill_{count} BUFx24_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            count += 1
        x += pitch

out = sys.stdout
out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN raffia_dpd ;\n")
out.write("UNITS DISTANCE MICRONS 1000 ;\n")
out.write(f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;\n")
for row in range(ROWS):
    orient = "N" if row % 2 == 0 else "FS"
    out.write(f"ROW ROW_{row} asap7sc7p5t {CORE_X0} {CORE_Y0 + row * ROW_HEIGHT} {orient} "
              f"DO {SITES} BY 1 STEP {SITE_WIDTH} 0 ;\n")
out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
out.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
out.write(f"BLOCKAGES {len(blockages)} ;\n" + "\n".join(blockages) + "\nEND BLOCKAGES\n")
out.write(f"NETS {len(nets)} ;\n")
for net, members in nets.items():
    out.write(f"- {net} {' '.join(members)} + USE SIGNAL ;\n")
out.write("END NETS\nEND DESIGN\n")
