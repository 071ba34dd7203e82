#!/usr/bin/env python3
"""Load limit of a driver: the capacitance at which its output transition reaches a slew

For ECO 1's load rule (doc/floorplan.rst, "Spare cells"): every net that the change makes, changes
or taps must carry less than 80% of the load at which its driver's output transition reaches
0.5 ns at ss_100C_1v60. The transition is read from the Liberty rise_transition and fall_transition
tables of every arc to the output pin (input transition by load, in ns and pF), at a given input
transition, taking the slower edge and arc, with bilinear interpolation and linear extrapolation in
load. Run as a script, it prints the table for the spare kinds."""
import argparse
import bisect
import re
import sys


def _numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_transitions(path, cells=None):
    """{cell: {output pin: [(index_1, index_2, rows)]}} of rise and fall transition tables."""
    tables = {}
    cell = pin = None
    direction = None
    depth = 0
    lines = open(path).read().split("\n")
    i = 0
    while i < len(lines):
        line = lines[i]
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            pin = None
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            direction = None
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match:
            direction = match.group(1)
        match = re.match(r'\s*(rise|fall)_transition\s*\(', line)
        if match and cell and pin and direction == "output" and (cells is None or cell in cells):
            block = []
            i += 1
            while "}" not in lines[i]:
                block.append(lines[i])
                i += 1
            text = "\n".join(block)
            first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", text)
            second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", text)
            values = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
            if not values:
                sys.exit(f"drive_limits: a transition table of {cell}/{pin} in {path} has no values")
            rows = [_numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
            if not first or not second:
                # A table on one axis or none: only the SRAM's views have these, and no spare
                # or cell that the change drives with is read from them
                i += 1
                continue
            index_1 = _numbers(first.group(1))
            index_2 = _numbers(second.group(1))
            if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
                sys.exit(f"drive_limits: malformed table of {cell}/{pin} in {path}")
            tables.setdefault(cell, {}).setdefault(pin, []).append((index_1, index_2, rows))
        i += 1
    return tables


def _interpolate(xs, ys, x):
    k = min(max(bisect.bisect_left(xs, x), 1), len(xs) - 1)
    x0, x1, y0, y1 = xs[k - 1], xs[k], ys[k - 1], ys[k]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def transition(table, input_slew, load):
    index_1, index_2, rows = table
    column = [_interpolate(index_2, row, load) for row in rows]
    return _interpolate(index_1, column, input_slew)


def load_limit(tables, cell, slew=0.5, input_slew=0.5, pin=None):
    """Load in pF at which the slowest arc to the pin reaches slew, by bisection."""
    pins = tables.get(cell)
    if not pins:
        raise KeyError(f"no output transition tables for {cell}")
    chosen = [pins[pin]] if pin else list(pins.values())
    def worst(load):
        return max(transition(table, input_slew, load) for arcs in chosen for table in arcs)
    low, high = 0.0, 2.0
    if worst(low) >= slew:
        return 0.0
    for _ in range(60):
        middle = (low + high) / 2
        if worst(middle) < slew:
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="the slow corner's Liberty file")
    parser.add_argument("--slew", type=float, default=0.5)
    parser.add_argument("--input-slew", type=float, default=0.5)
    parser.add_argument("--margin", type=float, default=0.2)
    parser.add_argument("cells", nargs="+")
    args = parser.parse_args()
    tables = read_transitions(args.liberty, set(args.cells))
    print(f"{'cell':<32} {'pin':<4} {'load at ' + format(args.slew, 'g') + ' ns (fF)':>20} {'limit (fF)':>11}")
    for cell in args.cells:
        for pin in sorted(tables.get(cell, {})):
            limit = load_limit(tables, cell, args.slew, args.input_slew, pin)
            print(f"{cell:<32} {pin:<4} {limit * 1000:20.1f} {limit * 1000 * (1 - args.margin):11.1f}")


if __name__ == "__main__":
    main()
