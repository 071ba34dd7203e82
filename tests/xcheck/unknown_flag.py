#!/usr/bin/env python3
"""Netlist fault for the four-state reset check"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Give one flip-flop of a netlist an unknown D input")
    parser.add_argument("--netlist", required=True, help="netlist written from the database, edited in place")
    parser.add_argument("--instance", required=True, help="part of the flip-flop's instance name")
    args = parser.parse_args()

    # Find the instance and its D connection
    with open(args.netlist) as handle:
        text = handle.read()
    heads = [match for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\(", text, re.M)
             if args.instance in match.group(2) and re.search(r"__s?df", match.group(1))]
    if len(heads) != 1:
        sys.exit(f"unknown_flag: {len(heads)} flip-flops match {args.instance}, expected 1")
    head = heads[0]
    end = text.index(");", head.end())
    body = text[head.end():end]
    pin = re.search(r"\.D\(([^)]*)\)", body)
    if pin is None:
        sys.exit(f"unknown_flag: {head.group(2)} has no D connection")

    # Replace the connection with an unknown constant
    body = body[:pin.start()] + ".D(1'bx)" + body[pin.end():]
    text = text[:head.end()] + body + text[end:]
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"unknown_flag: {head.group(1)} {head.group(2)} D {pin.group(1)} -> 1'bx")


if __name__ == "__main__":
    main()
