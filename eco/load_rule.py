# ECO 1's load rule, on the trimmed layout before routing
#
# Run with openroad -python. Every net that the change makes, changes or taps must carry less
# than 80% of the load at which its driver's output transition reaches 0.5 ns at ss_100C_1v60
# (doc/floorplan.rst, "Spare cells"; drive_limits.py reads that load from the Liberty tables at
# an input transition of 0.5 ns). A net's load is the input capacitance of all its pins, plus
# its wire: the wires that it keeps (a tapped net, or one that lost pins and is trimmed later;
# its lost branches are still counted) at each layer's capacitance, plus for a tapped net a
# branch from each new load to the nearest of those wires, or, for a net routed again whole, a
# rectilinear spanning tree over its pins, both at the mean capacitance of met1 to met3, the
# layers that the change routes on. Read from the trimmed DEF (eco/trim_def.py), a net that lost
# pins counts only the wires that it keeps; read from the edited database, its lost branches
# still count. Nets driven by a tie cell carry a constant and are left
# out. Exits 1, before routing, on any net over its limit; the report lists every net.
import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drive_limits  # noqa: E402

SLEW_NS = 0.5
INPUT_SLEW_NS = 0.5
MARGIN = 0.2
NEW_WIRE_LAYERS = ("met1", "met2", "met3")


def pin_caps(paths):
    """{cell: {input pin: pF}} from Liberty files."""
    caps = {}
    for path in paths:
        cell = pin = None
        direction = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                # A bus's capacitance stands for each of its bits
                if not (pin and re.sub(r"\[.*\]$", "", match.group(1)) == pin):
                    pin, direction = match.group(1), None
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match:
                direction = match.group(1)
                continue
            match = re.match(r'\s*capacitance\s*:\s*([0-9.eE+-]+)', line)
            if match and cell and pin and direction in (None, "input", "inout"):
                caps.setdefault(cell, {}).setdefault(pin, float(match.group(1)))
    return caps


def layer_caps(path):
    """{layer: pF per um} from the platform's set_layer_rc lines."""
    caps = {}
    for layer, value in re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)", open(path).read()):
        caps[layer] = float(value)
    if not all(layer in caps for layer in NEW_WIRE_LAYERS):
        sys.exit(f"load_rule: {path} gives no capacitance for {NEW_WIRE_LAYERS}")
    return caps


def centre(box, dbu):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def wire_shapes(net, dbu):
    """[(layer, x0, y0, x1, y1)] of a net's wire segments, in um."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            shapes.append((shape.getTechLayer().getName(), shape.xMin() / dbu, shape.yMin() / dbu,
                           shape.xMax() / dbu, shape.yMax() / dbu))
    return shapes


def spanning_length(points):
    """Rectilinear minimum spanning tree length over points, in um."""
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    rest = list(points[1:])
    total = 0.0
    best = {index: abs(p[0] - points[0][0]) + abs(p[1] - points[0][1]) for index, p in enumerate(rest)}
    while rest:
        index = min(best, key=best.get)
        total += best.pop(index)
        chosen = rest[index]
        rest[index] = None
        for other, p in enumerate(rest):
            if p is not None and other in best:
                best[other] = min(best[other], abs(p[0] - chosen[0]) + abs(p[1] - chosen[1]))
        if not best:
            break
    return total


def distance_to_box(point, shape):
    _, x0, y0, x1, y1 = shape
    dx = max(x0 - point[0], 0.0, point[0] - x1)
    dy = max(y0 - point[1], 0.0, point[1] - y1)
    return dx + dy


class LoadRule:
    """The rule's estimate and limit for nets of a database."""

    def __init__(self, block, liberty, rc):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.tables = {}
        for path in liberty:
            self.tables.update(drive_limits.read_transitions(path))
        self.caps = pin_caps(liberty)
        self.wire_cap = layer_caps(rc)
        self.new_cap = sum(self.wire_cap[layer] for layer in NEW_WIRE_LAYERS) / len(NEW_WIRE_LAYERS)
        self.limits = {}

    def pin_cap(self, iterm):
        cell = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        bus = re.sub(r"\[\d+\]$", "", pin)
        value = self.caps.get(cell, {}).get(pin, self.caps.get(cell, {}).get(bus))
        if value is None:
            sys.exit(f"load_rule: no input capacitance for {cell}/{pin}")
        return value

    def limit(self, iterm):
        """80% of the load at which a driver pin gives the slew limit, in pF."""
        key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
        if key not in self.limits:
            try:
                value = drive_limits.load_limit(self.tables, key[0], SLEW_NS, INPUT_SLEW_NS, key[1])
            except KeyError:
                sys.exit(f"load_rule: no transition tables for {key[0]}")
            self.limits[key] = value * (1.0 - MARGIN)
        return self.limits[key]

    def load(self, net, new_loads=(), routed_whole=None):
        """(driver iterm or None, load in pF, pin load, how) of a net on the rule's estimate.

        A net with wires keeps them and gets a branch to each new load (given as "inst/pin");
        one without wires, or with routed_whole set, is estimated by a spanning tree."""
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        driver = drivers[0] if drivers else None
        pin_load = 0.0
        points = [centre(driver.getBBox(), self.dbu)] if driver else []
        for bterm in net.getBTerms():
            points.append(centre(bterm.getBBox(), self.dbu))
        sinks = {}
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            pin_load += self.pin_cap(iterm)
            point = centre(iterm.getBBox(), self.dbu)
            points.append(point)
            sinks[f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"] = point
        shapes = [] if routed_whole else wire_shapes(net, self.dbu)
        kept = sum(max(x1 - x0, y1 - y0) * self.wire_cap[layer] for layer, x0, y0, x1, y1 in shapes)
        kept_length = sum(max(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in shapes)
        if shapes:
            branch_length = 0.0
            for load in new_loads:
                if load not in sinks:
                    sys.exit(f"load_rule: {net.getName()} has no new load {load}")
                branch_length += min(distance_to_box(sinks[load], shape) for shape in shapes)
            how = f"kept {kept_length:.0f} um, branches {branch_length:.0f} um"
        else:
            branch_length = spanning_length(points)
            how = f"routed whole, tree {branch_length:.0f} um"
        return driver, pin_load + kept + branch_length * self.new_cap, pin_load, how


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="the edited database, before routing")
    parser.add_argument("--def", dest="def_file", help="or the trimmed DEF, with --lef for each LEF it needs")
    parser.add_argument("--lef", action="append", default=[], help="a LEF file for --def")
    parser.add_argument("--changed", required=True, help="the nets that the edit changed")
    parser.add_argument("--tapped", required=True, help="the tapped nets with their new loads")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty files at ss_100C_1v60, the cells' first")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    if args.def_file:
        if not args.lef:
            sys.exit("load_rule: --def needs --lef")
        for lef in args.lef:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(args.def_file)
    elif args.odb:
        design = Design(tech)
        design.readDb(args.odb)
    else:
        sys.exit("load_rule: give --odb or --def")
    block = design.getBlock()
    rule = LoadRule(block, args.liberty, args.rc)
    names = [line.strip() for line in open(args.changed) if line.strip()]
    new_loads = {}
    for line in open(args.tapped):
        words = line.split()
        if words:
            new_loads[words[0]] = words[1:]

    rows = []
    over = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"load_rule: the edited database has no net {name}")
        driver, load, pin_load, how = rule.load(net, new_loads.get(name, []))
        if driver is None:
            if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                sys.exit(f"load_rule: {name} is driven by a port, which the change must not touch")
            rows.append(f"{name:<40} no driver, left out")
            continue
        master = driver.getInst().getMaster().getName()
        if master.endswith("__conb_1"):
            rows.append(f"{name:<40} tie cell, left out")
            continue
        limit = rule.limit(driver)
        verdict = "ok" if load < limit else "OVER"
        rows.append(f"{name:<40} {master[16:]:<14} {load * 1000:7.1f} fF of {limit * 1000:6.1f} fF  {verdict:<4}  "
                    f"pins {pin_load * 1000:5.1f} fF, {how}")
        if load >= limit:
            over.append(name)
    new_cap = rule.new_cap
    header = [f"load rule: each changed or tapped net below {100 * (1 - MARGIN):.0f}% of the load at which its "
              f"driver gives {SLEW_NS} ns at ss_100C_1v60 (input {INPUT_SLEW_NS} ns); new wire at "
              f"{new_cap * 1000:.4f} fF/um",
              f"{len(names)} nets, {len(over)} over"]
    text = "\n".join(header + rows) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    if over:
        print(f"load_rule: FAIL: {len(over)} nets over their driver's limit: {' '.join(over)}")
        sys.exit(1)
    print("load_rule: PASS")


if __name__ == "__main__":
    main()
