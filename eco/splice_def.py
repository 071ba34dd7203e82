#!/usr/bin/env python3
"""Wiring splice between DEF files"""
import argparse
import re
import sys


def net_statements(text, where):
    """(text before, {name: statement}, order, text after) of a DEF's NETS section."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"splice_def: {where} has no NETS section")
    statements = {}
    order = []
    for statement in re.findall(r"^    - .*?;\n", match.group(2), re.M | re.S):
        name = statement.split()[1]
        statements[name] = statement
        order.append(name)
    if len(order) != int(match.group(1)):
        sys.exit(f"splice_def: {where} declares {match.group(1)} nets and holds {len(order)}")
    return text[:match.start()], statements, order, text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Put the routed wiring of listed nets into a DEF")
    parser.add_argument("--base", required=True, help="DEF whose other nets keep their wiring")
    parser.add_argument("--routed", required=True, help="DEF that routed the listed nets")
    parser.add_argument("--changed", required=True, help="list of the nets to take from --routed")
    parser.add_argument("--tapped", help="tapped nets with their new loads: their wiring in --base stays and "
                        "the routed branch is added to it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tapped = {}
    if args.tapped:
        for line in open(args.tapped):
            words = line.split()
            if words:
                tapped[words[0]] = sorted(f"( {w.rsplit('/', 1)[0]} {w.rsplit('/', 1)[1]} )" for w in words[1:])

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    head, base, order, tail = net_statements(open(args.base).read(), args.base)
    _, routed, _, _ = net_statements(open(args.routed).read(), args.routed)

    # Take each listed net whole, with the same connections, from the routed DEF
    taken = 0
    for name in changed:
        key = name
        if key not in base or key not in routed:
            sys.exit(f"splice_def: {name} is not a net of both DEFs")
        connections = re.findall(r"\( \S+ \S+ \)", base[key].split("+ ROUTED")[0])
        again = re.findall(r"\( \S+ \S+ \)", routed[key].split("+ ROUTED")[0])
        if name in tapped:
            # The branch: the net's new loads and its tap pin, added to the wiring it has
            loads = sorted(c for c in again if not c.startswith("( PIN "))
            taps = [c for c in again if c.startswith("( PIN ")]
            if loads != tapped[name] or len(taps) != 1 or not set(loads) <= set(connections):
                sys.exit(f"splice_def: the branch of {name} connects {again}, not its new loads and one tap")
            if "+ ROUTED" not in base[key] or "+ ROUTED" not in routed[key]:
                sys.exit(f"splice_def: {name} lacks its wiring or its branch")
            branch = routed[key].split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
            base[key] = base[key].rstrip().rstrip(";").rstrip() + "\n      NEW" + branch + " ;\n"
            taken += 1
            continue
        if sorted(connections) != sorted(again):
            sys.exit(f"splice_def: {name} connects differently in the two DEFs")
        if "+ ROUTED" not in routed[key]:
            sys.exit(f"splice_def: {name} has no wiring in {args.routed}")
        base[key] = routed[key]
        taken += 1

    with open(args.out, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write(base[name])
        handle.write("END NETS\n")
        handle.write(tail)
    print(f"splice_def: wiring of {taken} nets taken from {args.routed}, {len(tapped)} of them branches added "
          f"to their wiring; {len(order) - taken} nets kept")


if __name__ == "__main__":
    main()
