"""Write the spare_cells_broken case: a small partition layout with two
spare clusters and two registers, with four faults planted.

    python3 make_def.py > subcarrier_eq.def

spare_c01 lacks its xor2, the B input of spare_c01_nand2 is left floating,
spare_c00_flop0 is clocked by clk, and reg_far stands 42.5 um from the
nearest cluster. Everything else follows the spare conventions.
"""

KINDS = [
    ("flop0", "SDFHx1", 1350, ["CLK", "D", "SE", "SI"]),
    ("flop1", "SDFHx1", 1350, ["CLK", "D", "SE", "SI"]),
    ("nand2", "NAND2x1", 324, ["A", "B"]),
    ("nor2", "NOR2x1", 324, ["A", "B"]),
    ("and2", "AND2x2", 324, ["A", "B"]),
    ("or2", "OR2x2", 324, ["A", "B"]),
    ("inv", "INVx1", 162, ["A"]),
    ("ao22", "AO22x1", 486, ["A1", "A2", "B1", "B2"]),
    ("oa22", "OA22x2", 540, ["A1", "A2", "B1", "B2"]),
    ("xor2", "XOR2x1", 648, ["A", "B"]),
    ("xnor2", "XNOR2x1", 648, ["A", "B"]),
    ("buf2", "BUFx2", 270, ["A"]),
    ("buf4", "BUFx4", 378, ["A"]),
    ("delay", "HB1xp67", 216, ["A"]),
]
ROW_HEIGHT = 270
FANOUT = 16


def cluster(number, x, y, skip_kinds=(), floating=(), clocked=()):
    name = f"spare_c{number:02d}"
    cells = [(f"{name}_{kind}", f"{master}_ASAP7_75t_L", width, pins)
             for kind, master, width, pins in KINDS if kind not in skip_kinds]
    inputs = [(cell, pin) for cell, _, _, pins in cells for pin in pins
              if (cell, pin) not in floating and (cell, pin) not in clocked]
    ties = []
    nets = []
    for index in range(0, len(inputs), FANOUT):
        tie = f"{name}_tie{len(ties)}"
        ties.append((tie, "TIELOx1_ASAP7_75t_L", 162, []))
        loads = " ".join(f"( {cell} {pin} )" for cell, pin in inputs[index:index + FANOUT])
        nets.append(f"    - {tie} ( {tie} L ) {loads} ;")
    members = cells + ties
    half = (len(members) + 1) // 2
    components = []
    for row, row_cells in enumerate([members[:half], members[half:]]):
        cell_x = x
        for cell, master, width, _ in row_cells:
            orient = "N" if row % 2 == 0 else "FS"
            components.append(f"    - {cell} {master} + PLACED ( {cell_x} {y + row * ROW_HEIGHT} ) {orient} ;")
            cell_x += width
    return components, nets


def main():
    components = []
    nets = []
    for parts in [
        cluster(0, 1080, 1080, clocked=[("spare_c00_flop0", "CLK")]),
        cluster(1, 9720, 1080, skip_kinds=["xor2"], floating=[("spare_c01_nand2", "B")]),
    ]:
        components += parts[0]
        nets += parts[1]
    components.append("    - reg_near SDFHx1_ASAP7_75t_L + PLACED ( 8100 3780 ) N ;")
    components.append("    - reg_far SDFHx1_ASAP7_75t_L + PLACED ( 51300 3780 ) N ;")
    nets.append("    - clk ( PIN clk ) ( reg_near CLK ) ( reg_far CLK ) ( spare_c00_flop0 CLK ) ;")
    rows = [f"ROW ROW_{row} asap7sc7p5t 540 {540 + row * ROW_HEIGHT} {'N' if row % 2 == 0 else 'FS'} "
            f"DO 1000 BY 1 STEP 54 0 ;" for row in range(16)]
    print("\n".join([
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN subcarrier_eq ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 55080 5400 ) ;",
        *rows,
        "PINS 1 ;",
        "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
        "      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2700 ) N ;",
        "END PINS",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        f"NETS {len(nets)} ;",
        *nets,
        "END NETS",
        "END DESIGN",
    ]))


if __name__ == "__main__":
    main()
