#!/usr/bin/env python3
"""Rerouted nets of an ECO against its script's list, by name

The nets whose wiring differs between the base's final DEF and the ECO's final DEF (every shape
of every regular net, compared as a set, with eco/changed_masks.py's DEF reader) must be exactly
the nets that the ECO's scripts list as changed: the script fails on a net in one and not the
other. The sign-off report's nets_rerouted count is printed beside them, since the report gives
no names."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import changed_masks  # noqa: E402


def net_names(text, where):
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        print(f"eco_rerouted: could not run, {where} has no NETS section")
        sys.exit(2)
    return {statement.split()[1] for statement in re.findall(r"^    - .*?;\n", section.group(1), re.M | re.S)}


def wiring(text, names, where):
    """{net: frozenset of its shapes} for the named nets."""
    found = changed_masks.shapes(text, names, where)
    by_net = {name: set() for name in names}
    for layer, items in found.items():
        for item in items:
            by_net[item[1]].add((layer,) + item)
    return {name: frozenset(items) for name, items in by_net.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", required=True, help="the base's final DEF")
    parser.add_argument("--final-def", required=True, help="the ECO's final DEF")
    parser.add_argument("--changed", required=True, help="the nets that the ECO's scripts list as changed")
    parser.add_argument("--report", help="report.json of the ECO's sign-off run, for its count")
    parser.add_argument("--out", help="write the comparison here")
    args = parser.parse_args()
    try:
        base_text = open(args.base_def).read()
        final_text = open(args.final_def).read()
        listed = {line.strip() for line in open(args.changed) if line.strip()}
    except OSError as error:
        print(f"eco_rerouted: could not run, {error}")
        sys.exit(2)
    base_nets = net_names(base_text, args.base_def)
    final_nets = net_names(final_text, args.final_def)
    was = wiring(base_text, base_nets, args.base_def)
    now = wiring(final_text, final_nets, args.final_def)
    differ = {name for name in base_nets | final_nets
              if was.get(name, frozenset()) != now.get(name, frozenset())}
    unlisted = sorted(differ - listed)
    unchanged = sorted(listed - differ)
    lines = [f"nets whose wiring differs: {len(differ)}; nets listed by the ECO's scripts: {len(listed)}",
             f"differ but not listed: {len(unlisted)} {' '.join(unlisted)}",
             f"listed but wiring unchanged: {len(unchanged)} {' '.join(unchanged)}"]
    if args.report:
        try:
            figures = json.load(open(args.report))["figures"]
            count = figures["nets_rerouted"]
            count = count["value"] if isinstance(count, dict) else count
            lines.append(f"sign-off's nets_rerouted: {count}")
        except (OSError, ValueError, KeyError) as error:
            print(f"eco_rerouted: could not run, no nets_rerouted in {args.report}: {error}")
            sys.exit(2)
    verdict = "PASS" if not unlisted and not unchanged else "FAIL"
    lines.append(f"eco_rerouted: {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        open(args.out, "w").write(text)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
