#!/usr/bin/env python3
# Parasitics by corner from the sign-off run
import argparse
import hashlib
import json
import os
import shutil
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the sign-off run's SPEF of each corner")
    parser.add_argument("--signoff", required=True, help="report folder of the sign-off run")
    parser.add_argument("--final", required=True, help="final database, as the configuration names it")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check that the sign-off run read this final database
    # A report of an older database would hand off parasitics that fit another layout.
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"take_parasitics: {report_path} is missing; run make signoff on this database first")
    with open(report_path) as handle:
        report = json.load(handle)
    recorded = report.get("inputs", {}).get(args.final)
    if recorded is None:
        sys.exit(f"take_parasitics: the sign-off run did not read {args.final}")
    current = file_digest(args.final)
    if recorded != current:
        sys.exit(f"take_parasitics: {args.final} changed after the sign-off run "
                 f"({current[:12]} now, {recorded[:12]} signed off); run make signoff again")
    print(f"take_parasitics: the sign-off run read {args.final} ({current[:12]})")

    # Copy each corner's SPEF
    os.makedirs(args.out, exist_ok=True)
    for corner in args.corners:
        source = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        if not os.path.isfile(source):
            sys.exit(f"take_parasitics: {source} is missing")
        with open(source) as handle:
            head = [handle.readline() for _ in range(3)]
        if not head[0].startswith("*SPEF") or '*DESIGN "vd_slice"' not in "".join(head):
            sys.exit(f"take_parasitics: {source} is not a SPEF of vd_slice")
        target = os.path.join(args.out, f"vd_slice_{corner}.spef")
        shutil.copyfile(source, target)
        print(f"take_parasitics: {source} -> {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
