#!/usr/bin/env python3
# Clock and port timing tables for the integration notes
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PORTS = [("in_sample0[0]", "core_clk"), ("in_gate", "core_clk"), ("s_axi_wdata[0]", "reg_clk"),
         ("s_axi_arvalid", "reg_clk"), ("out_decision[0]", "core_clk"), ("out_valid", "core_clk"),
         ("s_axi_rdata[0]", "reg_clk"), ("s_axi_rvalid", "reg_clk")]
TIMEOUT = 3600


def run(command, environment, log):
    print(f"timing_tables: {' '.join(command)} ({environment.get('VD_CORNER')}"
          f"{', ' + environment['VD_VIEW'] if 'VD_VIEW' in environment else ''})", flush=True)
    result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True,
                            timeout=TIMEOUT)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"timing_tables: {command[0]} failed, see {log}")
    return result.stdout


def signoff_slacks(path):
    """Return {(port, side): slack} of the ports in a sign-off timing table."""
    slacks = {}
    if not os.path.isfile(path):
        sys.exit(f"timing_tables: {path} is missing")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            side, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
            for port in (end, start):
                key = (port, side)
                slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Measure clock insertion and port timing by corner")
    parser.add_argument("--final", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True, help="folder with the read-back's wrapper")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff", required=True, help="report folder of the sign-off run")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "vd_slice_wrapper.v")
    if not os.path.isfile(wrapper):
        sys.exit(f"timing_tables: {wrapper} is missing; run make views-check first")

    insertion = {}
    trees = {}
    ports = {}
    for corner in args.corners:
        spef = os.path.join(args.views, f"vd_slice_{corner}.spef")

        # Measure the trees, one corner a session
        output = run(["openroad", "-exit", "-no_init", "-threads", args.threads,
                      os.path.join(HERE, "clock_insertion.tcl")],
                     {"VD_FINAL": args.final, "VD_KIT": args.kit, "VD_CORNER": corner, "VD_SDC": args.sdc,
                      "VD_SPEF": spef}, os.path.join(args.work, f"clock_insertion_{corner}.log"))
        for line in output.splitlines():
            words = line.split()
            if words[:1] == ["INSERTION"] and len(words) == 9:
                insertion[(corner, words[2], words[3])] = [int(words[4])] + [float(w) for w in words[5:]]
            elif words[:1] == ["TREES"] and len(words) == 3:
                trees[corner] = float(words[2])
        if corner not in trees:
            sys.exit(f"timing_tables: no tree figures at {corner}")

        # Time the ports in the model and in the flat netlist
        for view in ("liberty", "flat"):
            output = run(["sta", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "port_timing.tcl")],
                         {"VD_VIEW": view, "VD_CORNER": corner, "VD_KIT": args.kit,
                          "VD_LIB": os.path.join(args.views, f"vd_slice_{corner}.lib"), "VD_WRAPPER": wrapper,
                          "VD_NETLIST": os.path.join(args.views, "vd_slice.v"), "VD_SPEF": spef,
                          "VD_PORTS": " ".join(f"{port}:{clock}" for port, clock in PORTS)},
                         os.path.join(args.work, f"port_timing_{view}_{corner}.log"))
            for line in output.splitlines():
                words = line.split()
                if words[:1] == ["PORT"] and len(words) == 9:
                    ports[(view, corner, words[3])] = (words[5], float(words[6]), words[7], float(words[8]))
        missing = [port for port, clock in PORTS for view in ("liberty", "flat")
                   if (view, corner, port) not in ports]
        if missing:
            sys.exit(f"timing_tables: no figures for {missing} at {corner}")

    # Insertion delays
    lines = [f".. Generated by flow/scripts/handoff/timing_tables.py from the final database of run {args.run}.",
             "   Regenerate it with make views-doc rather than editing it.", ""]
    insertion_rows = []
    for corner in args.corners:
        for (at, clock, group), (count, low, mean, high, spread) in insertion.items():
            if at == corner:
                insertion_rows.append([corner, clock, group.replace("_", " "), str(count), f"{low:.0f}",
                                       f"{mean:.0f}", f"{high:.0f}", f"{spread:.0f}"])
        insertion_rows.append([corner, "both", "core_clk mean minus reg_clk mean", "", "", f"{trees[corner]:+.0f}",
                               "", ""])
    lines += [f"Insertion delay from the clock port, late rising edge, in ps (run {args.run}):", ""]
    lines += table(["Corner", "Clock", "Pins", "Count", "Min", "Mean", "Max", "Spread"], insertion_rows,
                   [12, 8, 24, 6, 6, 6, 6, 6])

    # Port timing
    port_rows = []
    for corner in args.corners:
        slacks = signoff_slacks(os.path.join(args.signoff, "timing", "func", corner, "sta.tsv"))
        for port, clock in PORTS:
            first, model_late, second, model_early = ports[("liberty", corner, port)]
            _, flat_late, _, flat_early = ports[("flat", corner, port)]
            late = slacks.get((port, "max"))
            early = slacks.get((port, "min"))
            signed = (f"{late:.3f} / {early:.3f}" if late is not None and early is not None else "not listed")
            names = ("setup / hold" if first == "setup" else "clock to output, max / min")
            port_rows.append([corner, port, clock, names, f"{model_late:.3f} / {model_early:.3f}",
                              f"{flat_late:.3f} / {flat_early:.3f}", signed])
    lines += [f"Port timing in ns against the clock at its port (run {args.run}):", ""]
    lines += table(["Corner", "Port", "Clock", "Figure", "Liberty view", "Flat netlist", "Sign-off slack"],
                   port_rows, [12, 14, 8, 18, 14, 14, 14])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"timing_tables: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
