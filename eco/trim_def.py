#!/usr/bin/env python3
"""Trim the wiring of nets that lost pins to the tree that joins the pins they keep

A net that a metal-only change cuts from some of its pins keeps its other wires: only the
branches that led to the lost pins are taken off. The wiring of each listed net in a DEF's NETS
section is read as elements (a segment between two points of a path, a via at a point, a RECT
patch), joined where they share a layer and touch. Elements that touch a lost pin are dropped,
and of the rest the script keeps the union of the paths from the first kept pin to every other.
A net is left for a full routing (its wiring removed) if a line of its wiring cannot be read or
a kept pin is not reached; the script says which and why.

Pins are read from a file that eco1_edit.py writes: net, inst/pin, kept or lost, whether the
instance is a macro, and the pin's bounding box in database units. A standard cell's pin is
reached by a via from li1 at a point inside its box, a macro's pin by wiring on met3 or met4
over its box.
"""
import argparse
import re
import sys
from collections import deque


def via_layers(lef_paths, def_text):
    """{via name: (bottom layer, top layer)} from the LEF files and the DEF's VIAS section."""
    vias = {}
    routing = {"li1", "met1", "met2", "met3", "met4", "met5"}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            layers = [layer for layer in re.findall(r"LAYER (\S+)", body) if layer in routing]
            if len(layers) == 2:
                vias[name] = (layers[0], layers[1])
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for name, bottom, top in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", section.group(1), re.M):
            vias[name] = (bottom, top)
    return vias


class Unreadable(Exception):
    pass


def elements_of(routed, vias):
    """Elements of a net's wiring text (what follows + ROUTED)."""
    elements = []
    for piece in re.split(r"\n\s*NEW\s+", routed.strip()):
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        last = None
        last_text = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3):
                    raise Unreadable(f"point {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                text = f"( {x} {y} {values[2]} )" if len(values) == 3 else f"( {x} {y} )"
                if last is not None:
                    elements.append(("segment", (layer,), (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)),
                                     f"{layer} {last_text} {text}"))
                last = point
                last_text = text
                position = end + 1
            elif token == "RECT":
                if tokens[position + 1] != "(" or last is None:
                    raise Unreadable("RECT without a point")
                end = tokens.index(")", position + 1)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:end])
                elements.append(("patch", (layer,), (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2),
                                 f"{layer} {last_text} RECT ( {dx1} {dy1} {dx2} {dy2} )"))
                position = end + 1
            elif token in vias:
                if last is None:
                    raise Unreadable(f"via {token} without a point")
                bottom, top = vias[token]
                if layer not in (bottom, top):
                    raise Unreadable(f"via {token} not on {layer}")
                elements.append(("via", (bottom, top), (last[0], last[1], last[0], last[1]),
                                 f"{layer} {last_text} {token}"))
                layer = top if layer == bottom else bottom
                position += 1
            else:
                raise Unreadable(f"token {token}")
    return elements


def touch(a, b):
    if not set(a[1]) & set(b[1]):
        return False
    ax1, ay1, ax2, ay2 = a[2]
    bx1, by1, bx2, by2 = b[2]
    return ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2


def reaches(element, pin):
    """Whether an element reaches a pin: a via from li1 inside a cell pin, met3 or met4 over a macro's."""
    x1, y1, x2, y2 = element[2]
    px1, py1, px2, py2 = pin["box"]
    inside = x1 <= px2 and px1 <= x2 and y1 <= py2 and py1 <= y2
    if not inside:
        return False
    if pin["macro"]:
        return bool({"met3", "met4"} & set(element[1]))
    return element[0] == "via" and "li1" in element[1]


def trim(elements, kept, lost):
    """The elements to keep, or a reason why the net cannot be trimmed."""
    usable = [element for element in elements if not any(reaches(element, pin) for pin in lost)]
    terminals = []
    for pin in kept:
        found = [index for index, element in enumerate(usable) if reaches(element, pin)]
        if not found:
            return None, f"kept pin {pin['name']} has no wiring"
        terminals.append(found)
    neighbours = [[] for _ in usable]
    for i in range(len(usable)):
        for j in range(i + 1, len(usable)):
            if touch(usable[i], usable[j]):
                neighbours[i].append(j)
                neighbours[j].append(i)
    start = terminals[0][0]
    parent = {start: None}
    queue = deque([start])
    while queue:
        node = queue.popleft()
        for other in neighbours[node]:
            if other not in parent:
                parent[other] = node
                queue.append(other)
    keep = set()
    for found, pin in zip(terminals[1:], kept[1:]):
        reached = [index for index in found if index in parent]
        if not reached:
            return None, f"kept pin {pin['name']} is not joined to {kept[0]['name']}"
        node = reached[0]
        while node is not None:
            keep.add(node)
            node = parent[node]
    keep.add(start)
    return [usable[index] for index in sorted(keep)], None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pins", required=True, help="the pins of the nets to trim, from eco1_edit.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--untrimmed", required=True, help="nets left for a full routing")
    parser.add_argument("--changed", required=True, help="the change's nets")
    parser.add_argument("--tapped", required=True, help="tapped nets with their new loads")
    parser.add_argument("--tapped-out", required=True, help="the tapped nets whose wires stay")
    parser.add_argument("--route-out", required=True, help="the change's nets that need routing: all but "
                        "those trimmed that gain no load")
    args = parser.parse_args()

    nets = {}
    for line in open(args.pins):
        words = line.split()
        if not words:
            continue
        name, pin, state, macro = words[:4]
        box = tuple(int(value) for value in words[4:8])
        nets.setdefault(name, {"kept": [], "lost": []})[state].append({"name": pin, "macro": macro == "macro", "box": box})

    tapped_names = set(line.split()[0] for line in open(args.tapped) if line.split())
    text = open(args.def_file).read()
    vias = via_layers(args.lef, text)
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"trim_def: {args.def_file} has no NETS section")
    body = match.group(2)
    untrimmed = []
    trimmed = 0
    removed = 0
    for name, pins in sorted(nets.items()):
        pattern = re.compile(r"^    - " + re.escape(name) + r" .*?;\n", re.M | re.S)
        found = pattern.search(body)
        if not found:
            sys.exit(f"trim_def: {name} is not a net of {args.def_file}")
        statement = found.group(0)
        if "+ ROUTED" not in statement:
            untrimmed.append((name, "it has no wiring"))
            continue
        head, routed = statement.split("+ ROUTED", 1)
        routed = routed.rstrip().rstrip(";")
        reason = None
        try:
            elements = elements_of(routed, vias)
            kept, reason = trim(elements, pins["kept"], pins["lost"]) if pins["kept"] else (None, "it keeps no pin")
        except Unreadable as error:
            kept, reason = None, f"its wiring has an unread {error}"
        if kept is not None and name in tapped_names and not any(
                element[0] == "segment" and element[1][0] in ("met1", "met2", "met3") for element in kept):
            # A tapped net needs wire on met1 to met3 for its branch; one that keeps only its
            # driver's via is routed whole
            kept, reason = None, "it keeps no wire on met1 to met3 for a branch"
        if kept is None:
            untrimmed.append((name, reason))
            new = head.rstrip() + " ;\n"
        else:
            trimmed += 1
            removed += len(elements) - len(kept)
            new = head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(element[3] for element in kept) + " ;\n"
        body = body[:found.start()] + new + body[found.end():]
    with open(args.out, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    with open(args.untrimmed, "w") as handle:
        for name, reason in untrimmed:
            handle.write(f"{name}\n")
            print(f"trim_def: {name} left for a full routing: {reason}")
    print(f"trim_def: {trimmed} nets trimmed to the pins they keep ({removed} elements taken off), "
          f"{len(untrimmed)} left for a full routing")

    # Tapped nets whose wires were removed are routed whole; trimmed nets that gain no load
    # are finished here
    left = set(name for name, _ in untrimmed)
    tapped_lines = [line for line in open(args.tapped) if line.split()]
    tapped = set(line.split()[0] for line in tapped_lines)
    with open(args.tapped_out, "w") as handle:
        handle.writelines(line for line in tapped_lines if line.split()[0] not in left)
    finished = set(nets) - left - tapped
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    with open(args.route_out, "w") as handle:
        handle.write("".join(name + "\n" for name in changed if name not in finished))
    print(f"trim_def: {len(finished)} trimmed nets gain no load and need no routing; "
          f"{len(changed) - len(finished)} of the change's {len(changed)} nets to route")


if __name__ == "__main__":
    main()
