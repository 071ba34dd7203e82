#!/usr/bin/env python3
# Broken copies of the hand-off views
import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    if os.path.islink(path):
        os.unlink(path)
    with open(path, "w") as handle:
        handle.write(text)


def replace_once(text, old, new, what):
    if old not in text:
        sys.exit(f"break_views: {what} not found")
    return text.replace(old, new, 1)


def cut_block(text, start, what):
    """Remove the brace block that begins at the first line matching start."""
    match = re.search(start, text, re.M)
    if not match:
        sys.exit(f"break_views: {what} not found")
    depth = 0
    for index in range(match.start(), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:match.start()] + text[index + 1:]
    sys.exit(f"break_views: {what} does not close")


def lef_case(path, case):
    if case == "missing":
        os.unlink(path)
        return
    text = read(path)
    if case == "pin_removed":
        text, count = re.subn(r"^  PIN in_gate\n.*?^  END in_gate\n", "", text, flags=re.S | re.M)
        if count != 1:
            sys.exit("break_views: pin in_gate not found")
    elif case == "pin_off_edge":
        text = replace_once(text, "RECT  0 610.83 0.8 611.13 ;", "RECT  5 610.83 5.8 611.13 ;", "in_gate's shape")
    elif case == "top_renamed":
        text = text.replace("MACRO vd_slice", "MACRO vd_slice_old").replace("END vd_slice\n", "END vd_slice_old\n")
    elif case == "die_changed":
        text = replace_once(text, "SIZE 1842.3 BY 930.24 ;", "SIZE 1842.3 BY 940.24 ;", "SIZE")
    elif case == "supply_on_met4":
        text, count = re.subn(r"(  PIN VDD\n.*?LAYER )met5", r"\1met4", text, count=1, flags=re.S)
        if count != 1:
            sys.exit("break_views: pin VDD not found")
    elif case == "obstruction_gap":
        text, count = re.subn(r"^(    LAYER met3 ;\n)(     RECT [^\n]*\n)+", r"\1     RECT  0 0 1842.3 300 ;\n",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit("break_views: OBS on met3 not found")
    else:
        sys.exit(f"break_views: no LEF case {case}")
    write(path, text)


def gds_case(path, case):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    if case == "sram_removed":
        sram = layout.cell("sky130_sram_1kbyte_1rw1r_32x256_8")
        instance = next(item for item in top.each_inst() if item.cell_index == sram.cell_index())
        instance.delete()
    elif case == "top_renamed":
        top.name = "vd_slice_old"
    elif case == "die_changed":
        layer = layout.layer(235, 4)
        top.shapes(layer).insert(kdb.DBox(0, 0, 1900, 930.24))
    else:
        sys.exit(f"break_views: no GDS case {case}")
    if os.path.islink(path):
        os.unlink(path)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="Break one view of a copied views folder")
    parser.add_argument("views")
    parser.add_argument("case")
    parser.add_argument("--corner", default="tt_025C_1v80")
    args = parser.parse_args()
    kind, _, case = args.case.partition(":")
    views = args.views

    if kind == "lef":
        lef_case(os.path.join(views, "vd_slice.lef"), case)
    elif kind == "gds":
        gds_case(os.path.join(views, "vd_slice.gds"), case)
    elif args.case == "netlist:port_removed":
        path = os.path.join(views, "vd_slice.v")
        text = replace_once(read(path), " input in_gate;\n", "", "in_gate's declaration")
        write(path, replace_once(text, "    in_gate,\n", "", "in_gate in the port list"))
    elif args.case == "netlist:unknown_cell":
        path = os.path.join(views, "vd_slice.v")
        write(path, replace_once(read(path), "sky130_fd_sc_hd__buf_2 ", "sky130_fd_sc_hd__buf_99 ", "a buf_2"))
    elif args.case == "netlist:removed_cell":
        path = os.path.join(views, "vd_slice.v")
        write(path, replace_once(read(path), "sky130_fd_sc_hd__buf_2 ", "sky130_fd_sc_hd__mux4_2 ", "a buf_2"))
    elif args.case == "liberty:pin_removed":
        path = os.path.join(views, f"vd_slice_{args.corner}.lib")
        write(path, cut_block(read(path), r'^\s*pin\("in_gate"\)', "pin in_gate"))
    elif args.case == "spef:nets_removed":
        path = os.path.join(views, f"vd_slice_{args.corner}.spef")
        text = read(path)
        first = text.index("*D_NET ")
        last = first
        for _ in range(200):
            last = text.index("*END\n", last) + len("*END\n")
        write(path, text[:first] + text[last:])
    elif args.case == "powered:instance_removed":
        path = os.path.join(views, "vd_slice.pg.v")
        text = read(path)
        match = re.search(r"^ sky130_fd_sc_hd__buf_2 .*?\);\n", text, re.S | re.M)
        if not match:
            sys.exit("break_views: no buf_2 instance in the powered netlist")
        write(path, text[:match.start()] + text[match.end():])
    elif args.case == "resolved:delay_changed":
        path = os.path.join(views, f"vd_slice_func_{args.corner}.sdc")
        text = read(path)
        pattern = r"^(set_output_delay -clock core_clk -max )(-?[0-9.]+)( \[get_ports out_\*\])$"
        match = re.search(pattern, text, re.M)
        if not match:
            sys.exit("break_views: the maximum output delay of out_* not found")
        changed = f"{match.group(1)}{float(match.group(2)) + 0.1:.4f}{match.group(3)}"
        write(path, text[:match.start()] + changed + text[match.end():])
    elif args.case == "resolved:helper_sourced":
        path = os.path.join(views, f"vd_slice_func_{args.corner}.sdc")
        text = read(path)
        title = text.index("\n\n")
        write(path, text[:title] + "\nsource /opt/signoff/sdc.tcl" + text[title:])
    elif args.case == "resolved:unknown_port":
        path = os.path.join(views, f"vd_slice_func_{args.corner}.sdc")
        write(path, replace_once(read(path), "[get_ports core_rst_n]", "[get_ports core_reset_n]",
                                 "core_rst_n's input delay"))
    elif args.case == "resolved:missing":
        os.unlink(os.path.join(views, f"vd_slice_func_{args.corner}.sdc"))
    elif args.case == "sdc:unknown_port":
        path = os.path.join(views, "vd_slice_func.sdc")
        write(path, replace_once(read(path), "[get_ports core_clk]", "[get_ports core_clock]", "core_clk's clock"))
    else:
        sys.exit(f"break_views: no case {args.case}")
    print(f"break_views: {args.case} in {views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
