#!/usr/bin/env python3
# Cell-list check of a netlist, database or GDS
import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_rules import PREFIXES, removal_reason  # noqa: E402

MACRO_PREFIXES = ("sky130_sram_",)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam",
            "defparam", "genvar", "generate", "endgenerate", "specify"}
INSTANCE = re.compile(
    r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
    re.S)

ODB_LISTER = """\
read_db {path}
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
  set box [$inst getBBox]
  puts "INSTANCE [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin]"
}}
puts "UNITS [$block getDbUnitsPerMicron]"
"""


def read_removed(path):
    removed = {}
    with open(path) as handle:
        for line in handle:
            name, _, reason = line.strip().partition(" ")
            if name:
                removed[name] = reason
    if not removed:
        raise SystemExit(f"check_cells: {path} lists no removed cell")
    return removed


def netlist_instances(path):
    """Yield (instance, cell, place) for every instance in a Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if not re.search(r"^\s*module\b", text, re.M):
        raise SystemExit(f"check_cells: {path} holds no module")
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        yield match.group(2).strip(), match.group(1), ""


def database_instances(path):
    """Yield (instance, cell, place) for every instance in an OpenROAD database."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_LISTER.format(path=os.path.abspath(path)))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                                 script.name], capture_output=True, text=True,
                                timeout=1800)
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    units = [line.split()[1] for line in lines if line.startswith("UNITS ")]
    if result.returncode != 0 or not units:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"check_cells: openroad could not read {path}")
    scale = float(units[0])
    for line in lines:
        if line.startswith("INSTANCE "):
            _, name, cell, x, y = line.split()
            yield name, cell, f"({int(x) / scale:.3f}, {int(y) / scale:.3f})"


def gds_instances(path):
    """Yield (instance, cell, place) for every cell placed in a GDS, at any depth."""
    try:
        import klayout.db as kdb
    except ImportError:
        python = os.environ.get("PYTHON_EXE")
        if not python or os.path.realpath(python) == os.path.realpath(sys.executable):
            raise SystemExit("check_cells: no Python with the klayout module")
        command = [python, os.path.abspath(__file__), "--gds-list", path]
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0:
            sys.stderr.write(result.stderr[-2000:])
            raise SystemExit(f"check_cells: klayout could not read {path}")
        for line in result.stdout.splitlines():
            name, cell, place = line.split("\t")
            yield name, cell, place
        return
    layout = kdb.Layout()
    layout.read(path)
    top_cells = list(layout.top_cells())
    if len(top_cells) != 1:
        raise SystemExit(f"check_cells: {path} has {len(top_cells)} top cells")

    # Walk the hierarchy, stopping at kit cells and macros
    count = 0
    pending = [(top_cells[0], kdb.DCplxTrans())]
    while pending:
        parent, placement = pending.pop()
        for instance in parent.each_inst():
            child = layout.cell(instance.cell_index)
            steps = [kdb.DVector()]
            if instance.is_regular_array():
                steps = [instance.da * i + instance.db * j
                         for i in range(instance.na) for j in range(instance.nb)]
            for step in steps:
                transform = kdb.DCplxTrans(step) * instance.dcplx_trans
                origin = (placement * transform).disp
                if child.name.startswith(PREFIXES) or child.name.startswith(MACRO_PREFIXES):
                    count += 1
                    yield (f"{parent.name}#{count}", child.name,
                           f"({origin.x:.3f}, {origin.y:.3f})")
                else:
                    pending.append((child, placement * transform))


def main():
    parser = argparse.ArgumentParser(description="Fail on any removed cell")
    parser.add_argument("design", nargs="?", help="netlist (.v), database (.odb) or GDS (.gds)")
    parser.add_argument("--removed", default="build/kit/removed_cells.txt")
    parser.add_argument("--report", help="report file to write")
    parser.add_argument("--gds-list", help=argparse.SUPPRESS)
    args = parser.parse_args()

    # List GDS instances for a parent process without klayout
    if args.gds_list:
        for name, cell, place in gds_instances(args.gds_list):
            print(f"{name}\t{cell}\t{place}")
        return 0
    if not args.design:
        parser.error("a design file is required")

    removed = read_removed(args.removed)
    path = args.design
    if not os.path.isfile(path):
        raise SystemExit(f"check_cells: {path} does not exist")
    print(f"Checking {path} against {len(removed)} removed cells")

    # Read the instances
    if path.endswith((".v", ".vg")):
        instances = netlist_instances(path)
    elif path.endswith(".odb"):
        instances = database_instances(path)
    elif path.endswith((".gds", ".gds2", ".gdsii")):
        instances = gds_instances(path)
    else:
        raise SystemExit(f"check_cells: unknown file type of {path}")

    # Judge each kit cell
    counts = {}
    offenders = []
    for name, cell, place in instances:
        counts[cell] = counts.get(cell, 0) + 1
        if not cell.startswith(PREFIXES):
            continue
        reason = removed.get(cell) or removal_reason(cell)
        if reason:
            offenders.append((name, cell, reason, place))

    kit_cells = sum(count for cell, count in counts.items() if cell.startswith(PREFIXES))
    if kit_cells == 0:
        raise SystemExit(f"check_cells: {path} holds no kit cell, nothing was judged")

    # Write the report
    lines = [f"Cell-list check of {path}",
             f"Instances: {sum(counts.values())}, kit cells: {kit_cells}, "
             f"other masters: {sorted(c for c in counts if not c.startswith(PREFIXES))}",
             f"Removed cells found: {len(offenders)}"]
    for name, cell, reason, place in offenders:
        lines.append(f"  {name} {cell} ({reason}) {place}".rstrip())
    verdict = "FAIL" if offenders else "PASS"
    lines.append(f"CELL CHECK {verdict}")
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    listed = lines[3:3 + min(len(offenders), 20)]
    more = ["  ..."] if len(offenders) > 20 else []
    print("\n".join(lines[:3] + listed + more + lines[-1:]))
    return 1 if offenders else 0


if __name__ == "__main__":
    sys.exit(main())
