#!/usr/bin/env python3
"""Small DEFs for the strip and rerouted-net checks (generated; run by make test-eco-checks)

clean.def: the two south banks with their four tie nets in the strip and one net above it.
strip_bad.def: the same with one more net run along the strip.
final_same.def / final_moved.def: clean.def with the net above the strip unchanged, or moved."""
import sys
from pathlib import Path

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1842300 930240 ) ;
COMPONENTS 6 ;
    - u_survivor/u_bank2.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 372600 17300 ) FS ;
    - u_survivor/u_bank3.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 862500 17300 ) S ;
    - tie_a sky130_fd_sc_hd__conb_1 + PLACED ( 847380 419380 ) N ;
    - tie_b sky130_fd_sc_hd__conb_1 + PLACED ( 867500 419380 ) N ;
    - buf_a sky130_fd_sc_hd__buf_4 + PLACED ( 400000 430000 ) N ;
    - buf_b sky130_fd_sc_hd__buf_4 + PLACED ( 1300000 430000 ) N ;
END COMPONENTS
"""

TIES = [
    ("net41", "u_survivor/u_bank2.u_sram addr1[0]", "tie_a LO", "met3 ( 769580 12580 ) ( 852000 * )"),
    ("net49", "u_survivor/u_bank2.u_sram clk1", "tie_a LO", "met3 ( 822950 16660 ) ( 855830 * )"),
    ("net50", "u_survivor/u_bank3.u_sram addr1[0]", "tie_b LO", "met3 ( 866000 9860 ) ( 945000 * )"),
    ("net58", "u_survivor/u_bank3.u_sram clk1", "tie_b LO", "met3 ( 866000 12580 ) ( 892000 * )"),
]


def nets(extra):
    lines = []
    for name, a, b, route in TIES:
        lines.append(f"    - {name} ( {a} ) ( {b} ) + USE SIGNAL\n      + ROUTED {route} ;\n")
    lines.extend(extra)
    return f"NETS {len(lines)} ;\n" + "".join(lines) + "END NETS\nEND DESIGN\n"


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    above = "    - data ( buf_a X ) ( buf_b A ) + USE SIGNAL\n      + ROUTED met3 ( 400000 430000 ) ( 1300000 * ) ;\n"
    moved = "    - data ( buf_a X ) ( buf_b A ) + USE SIGNAL\n      + ROUTED met3 ( 400000 431360 ) ( 1300000 * ) ;\n"
    strip = "    - bypass ( buf_a X ) ( buf_b A ) + USE SIGNAL\n      + ROUTED met1 ( 380000 12000 ) ( 1330000 * ) ;\n"
    (out / "clean.def").write_text(HEAD + nets([above]))
    (out / "strip_bad.def").write_text(HEAD + nets([above, strip]))
    (out / "final_same.def").write_text(HEAD + nets([above]))
    (out / "final_moved.def").write_text(HEAD + nets([moved]))
    (out / "listed_data.txt").write_text("data\n")
    (out / "listed_none.txt").write_text("")


if __name__ == "__main__":
    main()
