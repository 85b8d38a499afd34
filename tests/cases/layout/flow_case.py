import sys

DBU = 1000
SITE = 54
ROW = 270
CORE = (2160, 2160)
ROWS = 260
SITES = 1300

# CELLS
# Two macros overlap, one reaches past the core's east edge, one is unplaced,
# and a buffer sits on top of a macro.
components = [
    ("mem_ok", "fakeregfile_128x64", "FIXED ( 4320 4320 ) N"),
    ("mem_overlap", "fakeregfile_128x64", "FIXED ( 8000 10000 ) N"),
    ("mem_outside", "fakeregfile_128x64", "FIXED ( 70000 40000 ) N"),
    ("mem_unplaced", "fakeregfile_128x64", "UNPLACED"),
    ("flop_a", "DFFHQNx1_ASAP7_75t_R", "PLACED ( 30024 50220 ) N"),
    ("flop_b", "DFFHQNx1_ASAP7_75t_R", "PLACED ( 35010 50220 ) N"),
    ("buf_a", "BUFx2_ASAP7_75t_R", "PLACED ( 32400 50220 ) N"),
    ("cell_over", "BUFx2_ASAP7_75t_R", "PLACED ( 6048 20250 ) N"),
]

# Hold buffers and SLVT cells well past their limits.
components += [(f"hold{index}", "BUFx4_ASAP7_75t_R", f"PLACED ( {40014 + 540 * index} 30240 ) N") for index in range(1, 4)]
components += [(f"slvt_{index}", "BUFx2_ASAP7_75t_SL", f"PLACED ( {40014 + 540 * index} 30510 ) FS") for index in range(1, 6)]

# NETS
# n1 is routed; n2 has two pins and no wire.
nets = [
    ("clk", ["( PIN clk )", "( flop_a CLK )", "( flop_b CLK )"], "+ ROUTED M2 ( 30100 50300 ) ( 35100 * )"),
    ("in", ["( PIN in )", "( flop_a D )"], "+ ROUTED M2 ( 30200 50400 ) ( 2000 * )"),
    ("n1", ["( flop_a QN )", "( buf_a A )"], "+ ROUTED M2 ( 31000 50350 ) ( 32420 * )"),
    ("n2", ["( buf_a Y )", "( flop_b D )"], ""),
    ("out", ["( flop_b QN )", "( PIN out )"], "+ ROUTED M2 ( 36000 50300 ) ( 78000 * )"),
]

# buf_a's VDD pin is left off the supply net.
powered = [name for name, _, placement in components if name != "buf_a"]


def main(path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN layout_case ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "DIEAREA ( 0 0 ) ( 80000 80000 ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE[0]} {CORE[1] + row * ROW} {orient} DO {SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"    - {name} {master} + {placement} ;" for name, master, placement in components]
    lines.append("END COMPONENTS")
    pins = [("clk", "INPUT", 30000), ("in", "INPUT", 40000), ("out", "OUTPUT", 50000)]
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, y in pins:
        x = 78000 if direction == "OUTPUT" else 2000
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + LAYER M3 ( -18 -18 ) ( 18 18 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    for supply, use, y in (("VDD", "POWER", 2160), ("VSS", "GROUND", 2430)):
        members = " ".join(f"( {name} {supply} )" for name in powered)
        lines.append(f"    - {supply} {members} + USE {use}")
        lines.append(f"      + ROUTED M1 72 + SHAPE FOLLOWPIN ( {CORE[0]} {y} ) ( {CORE[0] + SITES * SITE} {y} ) ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for name, members, wire in nets:
        lines.append(f"    - {name} {' '.join(members)} {wire} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
