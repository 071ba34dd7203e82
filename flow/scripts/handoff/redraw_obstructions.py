#!/usr/bin/env python3
# Obstructions of the abstract, clear of its pins
import argparse
import re
import sys

import klayout.db as kdb

UNITS = 1000
ROUTING = ("met1", "met2", "met3", "met4", "met5")


def track_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["PITCH"] and layer:
                pitches[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return pitches


def to_box(numbers):
    x1, y1, x2, y2 = (round(float(value) * UNITS) for value in numbers)
    return kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def main():
    parser = argparse.ArgumentParser(description="Redraw the OBS of an abstract LEF around its pins")
    parser.add_argument("raw", help="LEF from write_abstract_lef")
    parser.add_argument("out")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    with open(args.raw) as handle:
        lines = handle.read().splitlines()
    pitches = track_pitches(args.tech_lef)
    missing = [layer for layer in ROUTING if layer not in pitches]
    if missing:
        sys.exit(f"redraw_obstructions: no pitch for {' '.join(missing)} in {args.tech_lef}")

    # Read the size, the pin shapes and the obstructed layers
    size = None
    pins = {}
    obs_layers = []
    obs_start = obs_end = None
    section = None
    layer = None
    supply = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = "pin"
            supply = False
        elif words[0] == "USE" and section == "pin":
            supply = words[1] in ("POWER", "GROUND")
        elif words[0] == "OBS":
            section = "obs"
            obs_start = number
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            obs_end = number
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obs_layers.append(layer)
        elif words[0] == "RECT" and section == "pin":
            numbers = [word for word in words[1:] if word != ";"]
            pins.setdefault(layer, []).append((to_box(numbers[-4:]), supply))
        elif words[0] == "END" and len(words) == 2 and section == "pin":
            section = None
    if size is None or obs_start is None or obs_end is None:
        sys.exit(f"redraw_obstructions: {args.raw} has no SIZE or no OBS section")
    die_box = kdb.Box(0, 0, round(size[0] * UNITS), round(size[1] * UNITS))
    die = kdb.Region(die_box)

    # Stretch each supply strap to the die's edges, so that the chip's strap can run along it
    kept = {}
    for layer, shapes in pins.items():
        kept[layer] = kdb.Region()
        for box, is_supply in shapes:
            if is_supply and box.width() >= box.height():
                box = kdb.Box(die_box.left, box.bottom, die_box.right, box.top)
            elif is_supply:
                box = kdb.Box(box.left, die_box.bottom, box.right, die_box.top)
            kept[layer].insert(box)

    # Cover each layer, leaving one routing track around every pin on it
    drawn = ["  OBS"]
    for layer in obs_layers + [layer for layer in ROUTING if layer not in obs_layers]:
        free = die.dup()
        if layer in kept:
            clearance = round(pitches[layer] * UNITS)
            free = die - kept[layer].sized(clearance)
        boxes = []
        for polygon in free.merged().each():
            for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if piece.area() != box.area():
                    sys.exit(f"redraw_obstructions: a non-rectangular piece on {layer}")
                boxes.append(box)
        drawn.append(f"    LAYER {layer} ;")
        for box in sorted(boxes, key=lambda box: (box.bottom, box.left)):
            drawn.append(f"     RECT  {box.left / UNITS:.3f} {box.bottom / UNITS:.3f} "
                         f"{box.right / UNITS:.3f} {box.top / UNITS:.3f} ;")
        print(f"redraw_obstructions: {layer} {len(boxes)} rectangles"
              + (f", {len(pins[layer])} pin shapes cleared by {pitches[layer]} um" if layer in pins else ""))
    drawn.append("  END")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:obs_start] + drawn + lines[obs_end + 1:]) + "\n")
    print(f"redraw_obstructions: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
