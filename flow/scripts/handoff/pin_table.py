#!/usr/bin/env python3
# Pin tables of the abstract for the integration notes
import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")


def read_pins(path):
    """Return {pin: (direction, use, [(layer, x1, y1, x2, y2)])} and the size of the abstract."""
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = ["", "", []]
            elif words[0] == "OBS":
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name][0] = words[1].lower()
            elif name and words[0] == "USE":
                pins[name][1] = words[1].lower()
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if word != ";"][-4:]
                pins[name][2].append((layer, *numbers))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    if size is None or not pins:
        sys.exit(f"pin_table: {path} has no SIZE or no PIN")
    return pins, size


def edge_of(shape, size):
    layer, x1, y1, x2, y2 = shape
    distances = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
    return min(distances, key=distances.get)


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of the abstract as reStructuredText")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--run", required=True, help="run whose abstract this is")
    args = parser.parse_args()
    pins, size = read_pins(args.lef)

    # Group the signal pins by bus and edge
    groups = {}
    for name, (direction, use, shapes) in pins.items():
        if use in ("power", "ground"):
            continue
        shape = shapes[0]
        edge = edge_of(shape, size)
        bus, bit = bus_of(name)
        along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
        groups.setdefault((edge, bus), []).append((bit, along, direction, shape))
    rows = []
    for (edge, bus), members in groups.items():
        members.sort(key=lambda member: member[1])
        bits = [bit for bit, *_ in members if bit is not None]
        layer, x1, y1, x2, y2 = members[0][3]
        name = f"{bus}[{max(bits)}:{min(bits)}]" if bits else bus
        axis = "x" if edge in ("north", "south") else "y"
        first, last = members[0][1], members[-1][1]
        where = f"{axis} {first:.3f}" if len(members) == 1 else f"{axis} {first:.3f} to {last:.3f}"
        if bits and len(members) > 1:
            order = "rising" if members[0][0] < members[-1][0] else "falling"
            where += f", bit {members[0][0]} first, bits {order}"
        rows.append((EDGES.index(edge), first, [name, members[0][2], edge, layer, where,
                                                f"{x2 - x1:.3f} x {y2 - y1:.3f}"]))
    rows = [row for *_, row in sorted(rows, key=lambda row: (row[0], row[1]))]

    # List every pin by edge and position
    every = []
    for (edge, bus), members in groups.items():
        for bit, along, direction, (layer, x1, y1, x2, y2) in members:
            name = bus if bit is None else f"{bus}[{bit}]"
            every.append((EDGES.index(edge), along, f"   {name}, {direction}, {edge}, {layer}, "
                                                     f"{(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f}"))
    every = [line for *_, line in sorted(every)]

    # Supply straps
    supplies = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use not in ("power", "ground"):
            continue
        layers = sorted({shape[0] for shape in shapes})
        centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
        widths = sorted({round(shape[4] - shape[2], 3) for shape in shapes})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        spans = sorted({(shape[1], shape[3]) for shape in shapes})
        supplies.append([name, ", ".join(layers), str(len(shapes)), " ".join(f"{w:.2f}" for w in widths),
                         " ".join(f"{p:.2f}" for p in pitches),
                         f"y {centres[0]:.2f} to {centres[-1]:.2f}",
                         "; ".join(f"x {a:.2f} to {b:.2f}" for a, b in spans)])

    lines = [f".. Generated by flow/scripts/handoff/pin_table.py from the LEF abstract of run {args.run}.",
             "   Regenerate it with make views-doc rather than editing it.", ""]
    lines += [f"Die {size[0]:.2f} x {size[1]:.2f} um, origin at the lower left corner (run {args.run}).", ""]
    lines += table(["Pin", "Direction", "Edge", "Layer", "Centre (um)", "Shape (um)"], rows,
                   [22, 8, 7, 6, 40, 14])
    lines += ["", f"Every signal pin of run {args.run} by edge and position, centres in um:", "",
              ".. csv-table::", "   :header: Pin, Direction, Edge, Layer, x, y", ""] + every
    lines += ["", f"Supply straps of run {args.run}, horizontal on the layer given:", ""]
    lines += table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres", "Extent"], supplies,
                   [6, 6, 6, 8, 8, 18, 20])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(rows)} pin groups and {len(supplies)} supply nets to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
