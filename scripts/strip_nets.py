#!/usr/bin/env python3
"""Nets with wire in the strip under survivor banks 2 and 3, and long nets

The strip between the core's south edge and the bottom edges of the two flipped south survivor
banks has no rows and no straps, so the floorplan closes it to routing but for a window to each
bank's tied clk1 and addr1[0] pins of port 1 (doc/floorplan.rst, "The south strip"). This script
reads a DEF and lists every net with wire (or, with --guide, global routing guides) in the strip,
from the die's south edge to the banks' bottom edge between bank 2's west and bank 3's east edge.
It fails (exit 1) when any net but the four tie nets of those pins has wire there, or when the
DEF lacks what it needs. It also counts the nets whose wire is longer than --long um, and with
--cut X Y0 Y1 the nets that cross the vertical line at X between Y0 and Y1, by layer, with the
tracks that the layer has there.
"""
import argparse
import re
import sys

BANKS = ("u_survivor/u_bank2.u_sram", "u_survivor/u_bank3.u_sram")
TIE_PINS = ("clk1", r"addr1\[0\]", "addr1[0]")
ROUTING = ("met1", "met2", "met3", "met4", "met5")
# Track pitch of sky130_fd_sc_hd's routing layers (um), and their direction
PITCH = {"met1": (0.34, "H"), "met2": (0.46, "V"), "met3": (0.68, "H"), "met4": (0.92, "V"), "met5": (3.4, "H")}


def fail(message):
    print(f"strip_nets: FAIL: {message}")
    sys.exit(1)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"the DEF has no {name} section")
    return found.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    dbu = int(units.group(1))
    return text, dbu, [int(v) / dbu for v in die.groups()]


def bank_boxes(text, dbu, width, height):
    """Bottom edge and x span of the two south banks, from COMPONENTS."""
    boxes = {}
    for bank in BANKS:
        found = re.search(rf"^    - {re.escape(bank)} \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                          text, re.M)
        if not found:
            fail(f"no placed component {bank}")
        x, y = int(found.group(1)) / dbu, int(found.group(2)) / dbu
        orient = found.group(3)
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[bank] = (x, y, x + w, y + h)
    return boxes


def net_statements(text):
    for statement in re.findall(r"^    - .*?;\n", section(text, "NETS"), re.M | re.S):
        yield statement.split()[1], statement


def segments(statement, dbu):
    """(layer, x0, y0, x1, y1) of each wire segment of a DEF net, in um; vias are points."""
    result = []
    for path in re.split(r"\+ ROUTED|\+ FIXED|\n\s*NEW", statement)[1:]:
        words = path.split()
        if not words or words[0] not in ROUTING:
            continue
        layer = words[0]
        point = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            last = point
            point = (int(x) / dbu if x != "*" else point[0], int(y) / dbu if y != "*" else point[1])
            if last:
                result.append((layer, min(last[0], point[0]), min(last[1], point[1]),
                               max(last[0], point[0]), max(last[1], point[1])))
            else:
                result.append((layer, point[0], point[1], point[0], point[1]))
    return result


def guides(path, dbu):
    """{net: [(layer, x0, y0, x1, y1)]} of a global routing guide file, in um."""
    result = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            name = words[0].replace("\\", "")
            result[name] = []
        elif len(words) == 5 and name is not None:
            x0, y0, x1, y1 = (int(v) / dbu for v in words[:4])
            result[name].append((words[4], x0, y0, x1, y1))
    if not result:
        fail(f"{path} holds no guides")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--guide", help="judge this global routing guide file in place of the DEF's wires")
    parser.add_argument("--sram-size", nargs=2, type=float, default=(479.78, 397.5),
                        help="width and height of the survivor banks' SRAM (um)")
    parser.add_argument("--long", type=float, default=700.0, help="length of a long net (um)")
    parser.add_argument("--cut", nargs=3, type=float, action="append", default=[],
                        metavar=("X", "Y0", "Y1"), help="count nets crossing x = X between Y0 and Y1")
    parser.add_argument("--hcut", nargs=3, type=float, action="append", default=[],
                        metavar=("Y", "X0", "X1"), help="count nets crossing y = Y between X0 and X1")
    parser.add_argument("--report", help="write the report here too")
    args = parser.parse_args()

    text, dbu, die = read_def(args.def_file)
    boxes = bank_boxes(text, dbu, *args.sram_size)
    bottoms = {round(box[1], 3) for box in boxes.values()}
    if len(bottoms) != 1:
        fail(f"the south banks' bottom edges differ: {sorted(bottoms)}")
    strip = (boxes[BANKS[0]][0], die[1], boxes[BANKS[1]][2], bottoms.pop())
    allowed = set()
    wires = {}
    for name, statement in net_statements(text):
        for bank in BANKS:
            if re.search(rf"\( {re.escape(bank)} (clk1|addr1\\\[0\\\]|addr1\[0\]) \)", statement):
                allowed.add(name.replace("\\", ""))
        if not args.guide:
            wires[name.replace("\\", "")] = segments(statement, dbu)
    if len(allowed) != 4:
        fail(f"found {len(allowed)} tie nets of the south banks' clk1 and addr1[0], not 4")
    if args.guide:
        wires = guides(args.guide, dbu)
        # A guide spans whole global routing cells: count those that reach below the bank's edge
        # by more than a track, on routing layers
        margin = 0.5
    else:
        margin = 0.0
    lines = [f"strip x {strip[0]:.2f} to {strip[2]:.2f} um, y {strip[1]:.2f} to {strip[3]:.2f} um "
             f"({'guides of ' + args.guide if args.guide else 'wires of ' + args.def_file})"]
    in_strip = []
    lengths = {}
    for name, shapes in wires.items():
        length = 0.0
        inside = 0.0
        for layer, x0, y0, x1, y1 in shapes:
            if layer not in ROUTING:
                continue
            span = max(x1 - x0, y1 - y0)
            if args.guide:
                span = max(0.0, span - 6.9)
            length += span
            if x1 > strip[0] and x0 < strip[2] and y0 < strip[3] - margin and y1 > strip[1]:
                inside += max(0.0, min(x1, strip[2]) - max(x0, strip[0])) + \
                    max(0.0, min(y1, strip[3]) - max(y0, strip[1]))
                inside = max(inside, 0.01)
        lengths[name] = length
        if inside > 0:
            in_strip.append((inside, name))
    in_strip.sort(reverse=True)
    others = [name for _, name in in_strip if name not in allowed]
    lines.append(f"nets with wire in the strip: {len(in_strip)} ({len(others)} besides the four tie nets)")
    for inside, name in in_strip:
        lines.append(f"  {inside:9.1f} um  {name}{'  (tie net)' if name in allowed else ''}")
    long_nets = sorted(((length, name) for name, length in lengths.items() if length > args.long), reverse=True)
    lines.append(f"nets longer than {args.long:.0f} um: {len(long_nets)}")
    for length, name in long_nets[:30]:
        lines.append(f"  {length:9.1f} um  {name}")
    for vertical, cuts in ((True, args.cut), (False, args.hcut)):
        for at, lo, hi in cuts:
            counts = {}
            for name, shapes in wires.items():
                for layer, sx0, sy0, sx1, sy1 in shapes:
                    if layer not in ROUTING:
                        continue
                    if vertical and sx0 <= at <= sx1 and sx1 > sx0 and lo <= sy0 <= hi:
                        counts.setdefault(layer, set()).add(name)
                    if not vertical and sy0 <= at <= sy1 and sy1 > sy0 and lo <= sx0 <= hi:
                        counts.setdefault(layer, set()).add(name)
            total = set().union(*counts.values()) if counts else set()
            line, across = ("x", "y") if vertical else ("y", "x")
            lines.append(f"nets crossing {line} = {at:.2f} um between {across} {lo:.2f} and {hi:.2f} um: {len(total)}")
            for layer in ROUTING:
                pitch, direction = PITCH[layer]
                along = (direction == "H") == vertical
                tracks = int((hi - lo) / pitch)
                lines.append(f"  {layer}: {len(counts.get(layer, ()))} nets"
                             + (f", {tracks} tracks" if along else " (across its preferred direction)"))
    verdict = "PASS" if not others else f"FAIL: {len(others)} nets besides the four tie nets have wire in the strip"
    lines.append(f"strip_nets: {verdict}")
    output = "\n".join(lines) + "\n"
    print(output, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(output)
    sys.exit(0 if not others else 1)


if __name__ == "__main__":
    main()
