#!/usr/bin/env python3
# Cell-check test netlists
import os
import sys

KIT = "sky130_fd_sc_hd__"

# Kept cells and their pins
CLEAN = [
    ("nand2_2", "u_nand", {"A": "a", "B": "b", "Y": "n1"}),
    ("inv_1", "u_inv", {"A": "n1", "Y": "n2"}),
    ("dfxtp_2", "u_flop", {"CLK": "clk", "D": "n2", "Q": "q0"}),
    ("mux2_2", "u_mux", {"A0": "q0", "A1": "c", "S": "d", "X": "n3"}),
    ("dfxtp_2", "u_out", {"CLK": "clk", "D": "n3", "Q": "y"}),
]

# One removed cell planted beside them
PLANTED = ("mux4_2", "u_planted_mux4",
           {"A0": "a", "A1": "b", "A2": "c", "A3": "d", "S0": "q0", "S1": "n2", "X": "z"})


def netlist(module, cells):
    lines = [f"module {module} (clk, a, b, c, d, y, z);",
             "  input clk, a, b, c, d;",
             "  output y, z;",
             "  wire n1, n2, n3, q0;"]
    for cell, name, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {KIT}{cell} {name} ({connections});")
    if not any(name == PLANTED[1] for _, name, _ in cells):
        lines.append(f"  {KIT}conb_1 u_tie (.LO(z));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def gds(path, cells):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cell_check")
    for index, (cell, _, _) in enumerate(cells):
        child = layout.cell(layout.cell_by_name(KIT + cell)) if layout.has_cell(KIT + cell) \
            else layout.create_cell(KIT + cell)
        top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(kdb.Point(index * 5000, 0))))
    layout.write(path)


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/tests/cell_check"
    os.makedirs(out, exist_ok=True)
    cases = {"clean": CLEAN, "planted": CLEAN + [PLANTED]}

    # Write the netlists
    for name, cells in cases.items():
        path = os.path.join(out, f"{name}.v")
        with open(path, "w") as handle:
            handle.write(netlist("cell_check", cells))
        print(f"wrote {path}")

    # Write the GDS files where klayout is present
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        print("no klayout module here, GDS cases skipped")
        return
    for name, cells in cases.items():
        path = os.path.join(out, f"{name}.gds")
        gds(path, cells)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
