#!/usr/bin/env python3
# Restricted cell views
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_rules import removal_reason, split_name  # noqa: E402

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LIB = SRAM + "_TT_1p8V_25C.lib"
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
CELL_HEAD = re.compile(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*$')


def split_cells(text):
    """Return the library text cut into (cell name or None, chunk) pieces."""
    pieces = []
    depth = 0
    cursor = 0
    cell_start = None
    cell_name = None
    for token in TOKEN.finditer(text):
        mark = token.group(0)
        if mark == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, token.start()) + 1
                head = CELL_HEAD.search(text, line_start, token.start())
                if head:
                    pieces.append((None, text[cursor:line_start]))
                    cell_start = line_start
                    cell_name = head.group(1)
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth == 1 and cell_name is not None:
                end = text.find("\n", token.end()) + 1 or len(text)
                pieces.append((cell_name, text[cell_start:end]))
                cursor = end
                cell_name = None
            if depth < 0:
                raise ValueError("unbalanced braces")
    if depth != 0:
        raise ValueError("unbalanced braces at end of library")
    pieces.append((None, text[cursor:]))
    return pieces


def has_latch_group(chunk):
    return re.search(r"^\s*latch\s*\(", chunk, re.M) is not None


def smallest_kept(cells, family):
    drives = sorted(split_name(cell)[2] for cell in cells
                    if split_name(cell)[1] == family)
    if not drives:
        raise SystemExit(f"make_kit: no kept drive of {family}")
    return f"sky130_fd_sc_hd__{family}_{drives[0]}"


def pin_names(chunk):
    return set(re.findall(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', chunk, re.M))


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"  wrote {path}")


def adder_map(full_adder, half_adder):
    return f"""// Adder map onto kept cells
(* techmap_celltype = "$fa" *)
module _tech_fa (A, B, C, X, Y);
  parameter WIDTH = 1;
  (* force_downto *)
  input [WIDTH-1:0] A, B, C;
  (* force_downto *)
  output [WIDTH-1:0] X, Y;

  parameter _TECHMAP_CONSTVAL_A_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_B_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_C_ = WIDTH'bx;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_slice
      if (_TECHMAP_CONSTVAL_C_[i] === 1'b0) begin : half_c
        {half_adder} cell (.A(A[i]), .B(B[i]), .COUT(X[i]), .SUM(Y[i]));
      end else if (_TECHMAP_CONSTVAL_B_[i] === 1'b0) begin : half_b
        {half_adder} cell (.A(A[i]), .B(C[i]), .COUT(X[i]), .SUM(Y[i]));
      end else if (_TECHMAP_CONSTVAL_A_[i] === 1'b0) begin : half_a
        {half_adder} cell (.A(B[i]), .B(C[i]), .COUT(X[i]), .SUM(Y[i]));
      end else begin : full
        {full_adder} cell (.A(A[i]), .B(B[i]), .CIN(C[i]), .COUT(X[i]), .SUM(Y[i]));
      end
    end
  endgenerate
endmodule
"""


def clock_gate_map(gate):
    return f"""// Clock-gate map onto a kept cell
// SCE is tied low because a gate that synthesis inserts has no scan enable.
module OPENROAD_CLKGATE (CK, E, GCK);
  input CK;
  input E;
  output GCK;

  {gate} gate (.CLK(CK), .GATE(E), .SCE(1'b0), .GCLK(GCK));
endmodule
"""


def restrict_sram_lib(text):
    """Drop the 0.04 ns pin transition limits of the SRAM view."""
    limit = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    count = len(limit.findall(text))
    if count == 0:
        raise SystemExit("make_kit: SRAM view has no 0.04 ns pin limit to drop")
    return limit.sub("", text), count


def add_antenna_area(text):
    """Give each SRAM input pin a gate area so that the router protects it."""
    count = 0

    def annotate(match):
        nonlocal count
        count += 1
        return match.group(0) + "      ANTENNAGATEAREA 0.06 ;\n"

    text = re.sub(r"^(\s*PIN \S+\n\s*DIRECTION INPUT ;\n)", annotate, text,
                  flags=re.M)
    return text, count


def main():
    parser = argparse.ArgumentParser(description="Write the restricted kit views")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    cell_dir = os.path.join(args.pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    sram_dir = os.path.join(args.pdk_root, "sky130A/libs.ref/sky130_sram_macros")

    # Restrict each corner's Liberty
    removed = {}
    kept_by_corner = {}
    for corner in CORNERS:
        source = os.path.join(cell_dir, f"sky130_fd_sc_hd__{corner}.lib")
        print(f"Reading {source}")
        with open(source) as handle:
            text = handle.read()
        pieces = split_cells(text)
        latches = {name for name, chunk in pieces
                   if name and has_latch_group(chunk)}
        output = []
        kept = set()
        for name, chunk in pieces:
            reason = removal_reason(name, latches) if name else None
            if reason:
                removed.setdefault(name, reason)
                continue
            if name:
                kept.add(name)
                if name.endswith("sdlclkp_2"):
                    gate_pins = pin_names(chunk)
                if name.endswith("fa_2"):
                    adder_pins = pin_names(chunk)
            output.append(chunk)
        kept_by_corner[corner] = kept
        total = len(kept) + len([n for n, _ in pieces if n and n not in kept])
        print(f"  {corner}: {total} cells, {len(kept)} kept")
        write(os.path.join(args.out, "lib", f"sky130_fd_sc_hd__{corner}.lib"),
              "".join(output))

    # Require the same list at every corner
    lists = {frozenset(kept) for kept in kept_by_corner.values()}
    if len(lists) != 1:
        raise SystemExit("make_kit: corners keep different cells")
    kept = next(iter(lists))

    # Check the pins that the maps name
    if not {"A", "B", "CIN", "COUT", "SUM"} <= adder_pins:
        raise SystemExit(f"make_kit: fa_2 pins differ: {sorted(adder_pins)}")
    if not {"CLK", "GATE", "SCE", "GCLK"} <= gate_pins:
        raise SystemExit(f"make_kit: sdlclkp_2 pins differ: {sorted(gate_pins)}")

    # Write the removed list and DONT_USE
    lines = [f"{name} {reason}" for name, reason in sorted(removed.items())]
    write(os.path.join(args.out, "removed_cells.txt"), "\n".join(lines) + "\n")
    write(os.path.join(args.out, "dont_use.txt"), "\n".join(sorted(removed)) + "\n")
    write(os.path.join(args.out, "kept_cells.txt"), "\n".join(sorted(kept)) + "\n")

    # Write the maps onto kept cells
    full_adder = smallest_kept(kept, "fa")
    half_adder = smallest_kept(kept, "ha")
    gate = smallest_kept(kept, "sdlclkp")
    write(os.path.join(args.out, "map", "adders.v"), adder_map(full_adder, half_adder))
    write(os.path.join(args.out, "map", "clock_gate.v"), clock_gate_map(gate))

    # Copy the SRAM views for the flow
    with open(os.path.join(sram_dir, "lib", SRAM_LIB)) as handle:
        sram_text, limits = restrict_sram_lib(handle.read())
    # Write one copy a corner, since a timer refuses a library name twice
    for role in ("slow", "fast"):
        renamed = re.sub(r"^library\s*\(\s*(\w+)\s*\)", rf"library (\1_{role})", sram_text, count=1)
        write(os.path.join(args.out, "lib", SRAM_LIB.replace(".lib", f"_{role}.lib")), renamed)
    with open(os.path.join(sram_dir, "lef", SRAM + ".lef")) as handle:
        lef_text, inputs = add_antenna_area(handle.read())
    write(os.path.join(args.out, "lef", SRAM + ".lef"), lef_text)

    # Print the summary
    print("\nRemoved cells by rule")
    by_reason = {}
    for name, reason in removed.items():
        by_reason.setdefault(reason, []).append(name)
    for reason in sorted(by_reason):
        print(f"  {reason:28s} {len(by_reason[reason]):4d}")
    print(f"  {'total removed':28s} {len(removed):4d}")
    print(f"  {'kept':28s} {len(kept):4d}")
    print(f"Adder map: {full_adder}, {half_adder}")
    print(f"Clock-gate map: {gate} with SCE low")
    print("Latch map: none, since no latch is allowed outside the clock gate")
    print(f"SRAM view: {limits} pin transition limits of 0.04 ns dropped, "
          f"{inputs} input pins given an antenna gate area")

    digest = hashlib.sha256("".join(sorted(kept)).encode()).hexdigest()[:16]
    print(f"Kept list digest {digest}")


if __name__ == "__main__":
    main()
