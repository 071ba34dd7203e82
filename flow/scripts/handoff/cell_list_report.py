#!/usr/bin/env python3
# Removed cells by rule in the final netlist and GDS
import argparse
import os
import re
import subprocess
import sys

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "celllist", "check_cells.py")
OFFENDER = re.compile(r"^  (\S+) (\S+) \((.+)\)")


def families(removed_path):
    """Return {reason: number of cells} from the kit's list of removed cells."""
    found = {}
    with open(removed_path) as handle:
        for line in handle:
            name, _, reason = line.strip().partition(" ")
            if name:
                found[reason] = found.get(reason, 0) + 1
    if not found:
        raise SystemExit(f"cell_list_report: {removed_path} lists no removed cell")
    return found


def run_check(design, removed, report):
    """Run the project's cell-list check and return (exit code, kit cells, offenders by reason)."""
    command = [sys.executable, CHECKER, design, "--removed", removed, "--report", report]
    print(f"cell_list_report: {' '.join(command)}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    if not os.path.isfile(report):
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"cell_list_report: the check wrote no report for {design}")
    with open(report) as handle:
        lines = handle.read().splitlines()

    # Read the check's report
    kit = re.search(r"kit cells: (\d+)", "\n".join(lines))
    total = re.search(r"^Removed cells found: (\d+)$", "\n".join(lines), re.M)
    verdict = lines[-1] if lines else ""
    if not kit or not total or verdict not in ("CELL CHECK PASS", "CELL CHECK FAIL"):
        raise SystemExit(f"cell_list_report: could not read {report}")
    found = {}
    for line in lines:
        match = OFFENDER.match(line)
        if match:
            found[match.group(3)] = found.get(match.group(3), 0) + 1
    if sum(found.values()) != int(total.group(1)):
        raise SystemExit(f"cell_list_report: {report} lists {sum(found.values())} of "
                         f"{total.group(1)} removed cells")
    if (verdict == "CELL CHECK PASS") != (result.returncode == 0):
        raise SystemExit(f"cell_list_report: the check returned {result.returncode} with {verdict}")
    return result.returncode, int(kit.group(1)), found


def main():
    parser = argparse.ArgumentParser(description="Count removed cells by family in the final views")
    parser.add_argument("designs", nargs="+", help="final netlist and GDS")
    parser.add_argument("--removed", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    listed = families(args.removed)
    results = []
    for design in args.designs:
        report = os.path.join(args.work, f"cell_check_{os.path.basename(design)}.txt")
        results.append((design,) + run_check(design, args.removed, report))

    # Tabulate by family
    lines = [f"Removed cells by rule in {', '.join(design for design, *_ in results)}",
             f"Removed cells listed by the kit: {sum(listed.values())} under {len(listed)} rules",
             ""]
    header = f"{'rule':<28} {'cells':>5}" + "".join(f" {os.path.basename(d):>14}" for d, *_ in results)
    lines += [header, "-" * len(header)]
    reasons = sorted(set(listed) | {reason for *_, found in results for reason in found})
    for reason in reasons:
        lines.append(f"{reason:<28} {listed.get(reason, 0):>5}"
                     + "".join(f" {found.get(reason, 0):>14}" for *_, found in results))
    lines.append("")
    failed = 0
    for design, code, kit, found in results:
        count = sum(found.values())
        lines.append(f"{design}: {kit} kit cells judged, {count} removed cells found")
        failed += count > 0 or code != 0
    lines.append(f"CELL LIST {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
