# Reach of the spare clusters on a final database
#
# Run with openroad -python. Checks the spare plan of doc/floorplan.rst (Spare cells):
# - every register lies within the reach of a cluster whose flip-flops are clocked from the same
#   clock port as the register;
# - with --touched, every register that a change touched has a whole cluster (no cell used)
#   within the reach.
# A spare is used when one of its inputs is off its cluster's tie net. Exits 1 on a miss.
import argparse
import math
import re
import sys

from openroad import Design, Tech


def clock_port(iterm):
    """The input port behind a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((item for item in net.getITerms() if item.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--reach", type=float, default=250.0)
    parser.add_argument("--touched", help="registers that a change touched, one name a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    clusters = {}
    for inst in block.getInsts():
        match = re.match(r"spare_([a-z]\d+)_(\w+)$", inst.getName())
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = inst
    if not clusters:
        sys.exit("spare_reach: the database holds no spare cells")
    place = {}
    clock = {}
    whole = {}
    for name, cells in clusters.items():
        points = [centre(inst, dbu) for inst in cells.values()]
        place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        flop = cells.get("ff0")
        clock[name] = clock_port(flop.findITerm("CLK")) if flop else None
        tie = block.findNet(f"spare_{name}_lo")
        used = []
        for kind, inst in cells.items():
            if kind == "tie":
                continue
            pins = [inst.findITerm("D")] if kind.startswith("ff") else [
                iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if any(iterm.getNet() is None or iterm.getNet() != tie for iterm in pins):
                used.append(kind)
        whole[name] = not used

    lines = []
    misses = []
    registers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or "dlclkp" in master.getName() or inst.getName().startswith("spare_"):
            continue
        pin = inst.findITerm("CLK")
        if pin is None or pin.getNet() is None:
            continue
        registers += 1
        port = clock_port(pin)
        here = centre(inst, dbu)
        if not any(clock[name] == port and math.dist(place[name], here) <= args.reach for name in clusters):
            misses.append(f"register {inst.getName()} on {port} at ({here[0]:.1f}, {here[1]:.1f}): "
                          f"no cluster on its clock within {args.reach:g} um")
    lines.append(f"{registers} registers, {len(clusters)} clusters, "
                 f"{sum(not value for value in whole.values())} with cells used: "
                 f"{' '.join(sorted(name for name in clusters if not whole[name])) or 'none'}")
    if args.touched:
        names = [line.strip() for line in open(args.touched) if line.strip()]
        if not names:
            sys.exit(f"spare_reach: {args.touched} lists no register")
        for name in names:
            inst = block.findInst(name)
            if inst is None:
                misses.append(f"touched register {name} is not in the database")
                continue
            here = centre(inst, dbu)
            near = [cluster for cluster in clusters if whole[cluster] and math.dist(place[cluster], here) <= args.reach]
            if not near:
                misses.append(f"touched register {name}: no whole cluster within {args.reach:g} um")
        lines.append(f"{len(names)} touched registers checked for a whole cluster within {args.reach:g} um")
    lines += misses
    lines.append(f"spare_reach: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))
    print(lines[-1])
    sys.exit(1 if misses else 0)


main()
