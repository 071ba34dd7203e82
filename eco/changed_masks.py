#!/usr/bin/env python3
"""Masks that a metal-only change touched, and the clock nets whose wires it moved

Every net marked + USE CLOCK in the base's DEF is compared shape by shape with the change's DEF;
a metal-only change here keeps every clock net's wires, so the script fails if one moved."""
import argparse
import re
import sys

# Cut layers of the kit's via names, and the metal layers that each via's enclosures lie on
VIA_LAYERS = [
    ("L1M1", ["li1", "mcon", "met1"]),
    ("M1M2", ["met1", "via", "met2"]),
    ("M2M3", ["met2", "via2", "met3"]),
    ("M3M4", ["met3", "via3", "met4"]),
    ("M4M5", ["met4", "via4", "met5"]),
]
ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def via_layers(name):
    for prefix, layers in VIA_LAYERS:
        if name.startswith(prefix) or name.startswith(f"via_{prefix}") or prefix in name:
            return layers
    sys.exit(f"changed_masks: no layers known for via {name}")


def shapes(text, names, where):
    """{layer: set of shapes} of the named nets' wiring in a DEF."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"changed_masks: {where} has no NETS section")
    found = {}
    seen = set()
    for statement in re.findall(r"^    - .*?;\n", section.group(1), re.M | re.S):
        name = statement.split()[1]
        if name not in names:
            continue
        seen.add(name)
        for path in re.split(r"\+ ROUTED|\n\s*NEW", statement)[1:]:
            words = path.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            point = None
            tokens = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)|([A-Za-z_][\w]*)",
                                " ".join(words[1:]))
            for x, y, rx1, ry1, rx2, ry2, word in tokens:
                if x:
                    last = point
                    point = (int(x) if x != "*" else point[0], int(y) if y != "*" else point[1])
                    if last:
                        found.setdefault(layer, set()).add(("wire", name) + tuple(sorted([last, point])))
                    else:
                        found.setdefault(layer, set()).add(("point", name) + point)
                elif rx1:
                    found.setdefault(layer, set()).add(("rect", name, point, rx1, ry1, rx2, ry2))
                elif word and word not in ("MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "SHAPE"):
                    for cut_layer in via_layers(word):
                        found.setdefault(cut_layer, set()).add(("via", name, word) + point)
    missing = names - seen
    if missing:
        sys.exit(f"changed_masks: {where} lacks the nets {sorted(missing)[:5]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="List the layers whose shapes a change touched")
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--final", required=True, help="the change's final DEF")
    parser.add_argument("--changed", required=True, help="the nets that the change lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.changed) if line.strip()}
    base_text = open(args.base).read()
    final_text = open(args.final).read()
    # Nets that the change made exist only in the final DEF
    present = {name for name in names if re.search(rf"^    - {re.escape(name)} ", base_text, re.M)}
    was = shapes(base_text, present, args.base)
    now = shapes(final_text, names, args.final)
    lines = []
    changed = []
    for layer in ORDER:
        before = {shape[1:] if shape[0] != "via" else shape for shape in was.get(layer, set())}
        after = {shape[1:] if shape[0] != "via" else shape for shape in now.get(layer, set())}
        moved = len(before ^ after)
        if moved:
            changed.append(layer)
        lines.append(f"{layer:<6} {'changed' if moved else 'kept':<8} {len(before):>6} shapes before, {len(after):>6} after")
    with open(args.report, "w") as handle:
        handle.write(f"# Layers of the {len(names)} listed nets' wiring, base against the change\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"# changed: {' '.join(changed) if changed else 'none'}\n")
    print("\n".join(lines))
    print(f"changed_masks: changed {' '.join(changed) if changed else 'none'}")

    # Clock nets
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", base_text, re.M | re.S).group(1)
    clocks = {statement.split()[1] for statement in re.findall(r"^    - .*?;\n", section, re.M | re.S)
              if "+ USE CLOCK" in statement}
    if not clocks:
        sys.exit(f"changed_masks: {args.base} marks no net + USE CLOCK")
    was = shapes(base_text, clocks, args.base)
    now = shapes(final_text, clocks, args.final)
    moved = sorted({shape[1] for layer in ORDER for shape in was.get(layer, set()) ^ now.get(layer, set())})
    with open(args.report, "a") as handle:
        handle.write(f"# clock nets: {len(clocks)}, wires changed on {len(moved)}: {' '.join(moved) if moved else 'none'}\n")
    print(f"changed_masks: {len(clocks)} clock nets, wires changed on {len(moved)}: {' '.join(moved) if moved else 'none'}")
    if moved:
        sys.exit(1)


if __name__ == "__main__":
    main()
