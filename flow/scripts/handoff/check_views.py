#!/usr/bin/env python3
# Read-back of the hand-off views
import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb

TOP = "vd_slice"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_COUNT = 6
SUPPLIES = ("VDD", "VSS")
ROUTING = ("met1", "met2", "met3", "met4", "met5")
TOLERANCE = 0.001
PIN_REACH = 5.0
STA_TIMEOUT = 1800
SLACK_TOLERANCE = 0.001
HELPER_WORDS = ("/opt/signoff", "at_mean_arrival", "clock_arrival")


class Checks:
    def __init__(self, report):
        self.lines = []
        self.failed = []
        self.report = report

    def judge(self, name, passed, text):
        verdict = "PASS" if passed else "FAIL"
        line = f"{verdict} {name}: {text}"
        self.lines.append(line)
        print(line, flush=True)
        if not passed:
            self.failed.append(name)

    def note(self, text):
        self.lines.append(f"     {text}")
        print(f"     {text}", flush=True)

    def write(self):
        os.makedirs(os.path.dirname(os.path.abspath(self.report)), exist_ok=True)
        with open(self.report, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def netlist_ports(path):
    """Return {bit name: direction} of the top module's ports."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no module {TOP}")
    ports = {}
    declarations = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            declarations.append((name.strip(), direction, width))
            for bit in bits(name.strip(), width):
                ports[bit] = direction
    if not ports:
        raise ValueError(f"{path} declares no port of {TOP}")
    return ports, declarations


def read_facts(path):
    die = None
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["die"]:
                die = tuple(float(value) for value in words[1:5])
            elif words[:1] == ["port"]:
                ports[words[1]] = (words[2], words[3])
    if die is None or not ports:
        raise ValueError(f"{path} lacks the die or the ports")
    return die, ports


def expected_edge(port):
    if port.startswith("in_"):
        return "west"
    if port.startswith("out_"):
        return "east"
    return "north"


def on_edge(box, edge, width, height):
    if edge == "west":
        return abs(box.left) < TOLERANCE
    if edge == "east":
        return abs(box.right - width) < TOLERANCE
    if edge == "north":
        return abs(box.top - height) < TOLERANCE
    return abs(box.bottom) < TOLERANCE


def same_box(box, die):
    return all(abs(a - b) < TOLERANCE for a, b in zip((box.left, box.bottom, box.right, box.top), die))


def check_lef(checks, path, die, ports, supplies):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.pin_property_name = "pin"
    options.lefdef_config = config
    layout.read(path, options)

    # Top cell and die
    names = [cell.name for cell in layout.top_cells()]
    checks.judge("lef top cell", names == [TOP], f"macros {names}, expected ['{TOP}']")
    if names != [TOP]:
        return
    cell = layout.cell(TOP)
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    outline = [shape.dbox for shape in cell.shapes(layers.get("OUTLINE", -1)).each()] \
        if "OUTLINE" in layers else []
    checks.judge("lef die box", len(outline) == 1 and same_box(outline[0], die),
                 f"outline {[str(box) for box in outline]}, database die {die}")
    width, height = die[2], die[3]

    # Pins against the netlist's ports
    shapes = {}
    for name, index in layers.items():
        if name.endswith(".PIN"):
            layer = name[:-4]
            for shape in cell.shapes(index).each():
                shapes.setdefault(shape.property("pin"), []).append((layer, shape.dbbox()))
    signal = {name for name in shapes if name not in supplies}
    missing = sorted(set(ports) - signal)
    extra = sorted(signal - set(ports))
    checks.judge("lef pins", not missing and not extra,
                 f"{len(signal)} signal pins for {len(ports)} netlist ports"
                 + (f", missing {missing[:8]}" if missing else "")
                 + (f", not in the netlist {extra[:8]}" if extra else ""))

    # Pin edges
    wrong = []
    sides = {}
    for name in sorted(signal & set(ports)):
        edge = expected_edge(name)
        sides[edge] = sides.get(edge, 0) + 1
        if not all(on_edge(box, edge, width, height) for layer, box in shapes[name]):
            wrong.append(f"{name} at {shapes[name][0][1]}")
    checks.judge("lef pin edges", not wrong,
                 f"{', '.join(f'{count} {edge}' for edge, count in sorted(sides.items()))}"
                 + (f", off their edge: {wrong[:6]}" if wrong else ", every pin on its edge"))

    # Supply pins on met5
    supply_text = []
    supply_ok = True
    for name in supplies:
        layers_used = sorted({layer for layer, box in shapes.get(name, [])})
        supply_text.append(f"{name} {len(shapes.get(name, []))} shapes on {layers_used}")
        supply_ok = supply_ok and layers_used == ["met5"]
    checks.judge("lef supply pins", supply_ok and len(supplies) == 2, ", ".join(supply_text))

    # Obstructions
    die_region = kdb.Region(kdb.Box(0, 0, round(width * 1000), round(height * 1000)))
    for layer in ROUTING:
        obstruction = kdb.Region()
        if f"{layer}.OBS" in layers:
            obstruction = kdb.Region(cell.begin_shapes_rec(layers[f"{layer}.OBS"]))
        pins = kdb.Region()
        reach = kdb.Region()
        if f"{layer}.PIN" in layers:
            for shape in cell.shapes(layers[f"{layer}.PIN"]).each():
                box = shape.bbox()
                pins.insert(box)
                # A supply strap may be met along its whole track
                if shape.property("pin") in supplies:
                    box = kdb.Box(0, box.bottom, die_region.bbox().right, box.top) \
                        if box.width() >= box.height() else kdb.Box(box.left, 0, box.right, die_region.bbox().top)
                reach.insert(box)
        free = (die_region - obstruction).merged()
        covered = 1.0 - free.area() / die_region.area()
        overlap = (obstruction & pins).area()
        far = (free - reach.sized(round(PIN_REACH * 1000))).area()
        passed = obstruction.count() > 0 and overlap == 0 and far == 0
        checks.judge(f"lef obstructions {layer}", passed,
                     f"{100 * covered:.3f}% of the die covered, {pins.count()} pin shapes, "
                     f"{overlap / 1e6:.3f} um2 over pins, {far / 1e6:.3f} um2 open further than "
                     f"{PIN_REACH} um from a pin")


def check_gds(checks, path, die):
    layout = kdb.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    checks.judge("gds top cell", names == [TOP], f"top cells {names}, expected ['{TOP}']")
    if names != [TOP]:
        return
    top = layout.cell(TOP)
    checks.judge("gds die box", same_box(top.dbbox(), die), f"extent {top.dbbox()}, database die {die}")

    # SRAM layouts merged
    sram = layout.cell(SRAM)
    count = 0
    drawn = 0
    if sram is not None:
        count = sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
        drawn = sum(sram.shapes(index).size() for index in layout.layer_indexes()) \
            + sum(layout.cell(child).shapes(index).size()
                  for child in sram.called_cells() for index in layout.layer_indexes())
    checks.judge("gds sram cells", count == SRAM_COUNT and drawn > 0,
                 f"{count} instances of {SRAM} (expected {SRAM_COUNT}), {drawn} shapes in its layout")


def write_wrapper(path, declarations):
    names = [name for name, direction, width in declarations]
    lines = [f"module {TOP}_wrapper ({', '.join(names)});"]
    for name, direction, width in declarations:
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines.append(f"  {TOP} u_slice ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_sta(checks, part, corner, environment, log, expected):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    command = ["sta", "-no_splash", "-exit", "-threads", "1", script]
    print(f"readback: sta {part} at {corner}", flush=True)
    try:
        result = subprocess.run(command, env={**os.environ, **environment, "VD_PART": part},
                                capture_output=True, text=True, timeout=STA_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        for name in expected:
            checks.judge(f"{name.replace('_', ' ')} {corner}", False, f"sta did not run: {error}")
        return ""
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^CHECK (\S+) (PASS|FAIL) (.*)$", line)
        if match:
            found.setdefault(match.group(1), []).append((match.group(2) == "PASS", match.group(3)))
        elif line.startswith("NOTE "):
            checks.note(f"{corner}: {line[5:]}")
    for name in expected:
        label = f"{name.replace('_', ' ')} {corner}"
        if name not in found:
            checks.judge(label, False, f"sta gave no verdict (exit {result.returncode}), see {log}")
        for passed, text in found.get(name, []):
            checks.judge(label, passed, text)
    return result.stdout


def check_sta(checks, args, ports, declarations, supplies):
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, f"{TOP}_wrapper.v")
    write_wrapper(wrapper, declarations)
    for corner in args.corners:
        environment = {
            "VD_CORNER": corner, "VD_KIT": args.kit, "VD_SDC": args.sdc,
            "VD_UNANNOTATED": str(args.unannotated),
            "VD_LIB": os.path.join(args.views, f"{TOP}_{corner}.lib"),
            "VD_NETLIST": os.path.join(args.views, f"{TOP}.v"),
            "VD_POWERED": os.path.join(args.views, f"{TOP}.pg.v"),
            "VD_SPEF": os.path.join(args.views, f"{TOP}_{corner}.spef"),
            "VD_WRAPPER": wrapper,
            "VD_TIMED": os.path.join(args.work, f"timed_ports_{corner}.txt"),
            "VD_SUPPLIES": " ".join(supplies),
            "VD_PORTS": " ".join(f"{name}:{direction}" for name, direction in sorted(ports.items())),
        }
        if os.path.exists(environment["VD_TIMED"]):
            os.unlink(environment["VD_TIMED"])
        output = run_sta(checks, "design", corner, environment,
                         os.path.join(args.work, f"readback_design_{corner}.log"),
                         ["netlist", "spef", "report_checks"])
        run_sta(checks, "liberty", corner, environment,
                os.path.join(args.work, f"readback_liberty_{corner}.log"), ["liberty"])
        if corner == args.corners[0]:
            match = re.search(r"^CHECK netlist \S+ linked, (\d+) instances", output, re.M)
            environment["VD_INSTANCES"] = match.group(1) if match else "unknown"
            run_sta(checks, "powered", corner, environment,
                    os.path.join(args.work, f"readback_powered_{corner}.log"), ["powered_netlist"])


def check_sdc_file(checks, path, mode, corner):
    """Judge the resolved file's title and that it stands without the sign-off's helper."""
    label = f"sdc file {mode} {corner}"
    if not os.path.isfile(path):
        checks.judge(label, False, f"{path} is missing")
        return False
    with open(path) as handle:
        lines = handle.read().splitlines()
    problems = []
    title = " ".join(lines[:3])
    if not lines or not lines[0].startswith("#") or corner not in lines[0] or mode not in lines[0]:
        problems.append("the first line is no title naming the mode and the corner")
    if "Generated by" not in title or ".odb" not in title:
        problems.append("the title does not name the generating script and the database")
    for number, line in enumerate(lines, 1):
        for word in HELPER_WORDS:
            if word in line:
                problems.append(f"line {number} mentions {word}")
        if line.lstrip().startswith("#"):
            continue
        if re.search(r"(^|[;\[{])\s*(source|read_sdc|include)\s", line):
            problems.append(f"line {number} reads another file: {line.strip()}")
    checks.judge(label, not problems,
                 f"{os.path.basename(path)}, {len(lines)} lines"
                 + (f": {'; '.join(problems[:6])}" if problems else ", titled, reads no other file and no helper"))
    return True


def parse_slacks(output):
    """Return ({port: (setup, hold)}, problems) from a slacks run, None standing for no slack."""
    slacks = {}
    problems = []
    state = "before"
    for line in output.splitlines():
        if line.startswith("CHECK "):
            problems.append(line.split(" ", 3)[-1])
        elif state == "before":
            if line == "BEGIN constraints":
                state = "constraints"
        elif state == "constraints":
            if line == "END constraints":
                state = "ports"
            else:
                problems.append(f"message while reading the constraints: {line.strip()}")
        elif state == "ports":
            match = re.match(r"^SLACK (\S+) (\S+) (\S+)$", line)
            if line == "END ports":
                state = "done"
            elif match and all(re.match(r"^(-?INF|-?\d+(\.\d+)?)$", word) for word in match.groups()[1:]):
                slacks[match.group(1)] = tuple(None if "INF" in word else float(word)
                                               for word in match.groups()[1:])
            else:
                problems.append(f"unparsed line: {line.strip()}")
        elif line.strip():
            problems.append(f"unparsed line after the port list: {line.strip()}")
    if state != "done":
        problems.append("the output ends before the port list")
    return slacks, problems


def run_slacks(tool, environment, log):
    """Run the slacks part of check_views.tcl in openroad or sta; return (slacks, problems)."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    command = {"openroad": ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
               "sta": ["sta", "-no_splash", "-exit", "-threads", "1", script]}[tool]
    try:
        result = subprocess.run(command, env={**os.environ, **environment, "VD_PART": "slacks"},
                                capture_output=True, text=True, timeout=STA_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return {}, [f"{tool} did not run: {error}"]
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    slacks, problems = parse_slacks(result.stdout)
    if result.returncode != 0:
        problems.append(f"{tool} exited with {result.returncode}, see {log}")
    return slacks, problems


def compare_slacks(reference, resolved, ports):
    """Return (differences, compared, untimed, largest) over each port's setup and hold slack."""
    differences = []
    compared = 0
    untimed = []
    largest = (0.0, "no port")
    for port in sorted(ports):
        if port not in reference or port not in resolved:
            differences.append(f"{port} not reported by {'openroad' if port not in reference else 'sta'}")
            continue
        for side, expected, found in zip(("setup", "hold"), reference[port], resolved[port]):
            if expected is None and found is None:
                untimed.append(f"{port} {side}")
            elif expected is None or found is None:
                differences.append(f"{port} has no {side} slack "
                                   + ("with the helper" if expected is None else "with the resolved file"))
            else:
                compared += 1
                difference = abs(found - expected)
                if difference > largest[0]:
                    largest = (difference, f"{port} {side}")
                if difference > SLACK_TOLERANCE + 1e-9:
                    differences.append(f"{port} {side} {found:.4f} ns against {expected:.4f} ns with the helper")
    return differences, compared, untimed, largest


def check_constraints(checks, args, ports, supplies):
    if not args.modes or not args.constraints:
        checks.judge("sdc", False, "no modes or no folder of mode constraints named, so nothing was read")
        return
    for corner in args.corners:
        for mode in args.modes:
            print(f"readback: constraints of mode {mode} at {corner}", flush=True)
            resolved_path = os.path.join(args.views, f"{TOP}_{mode}_{corner}.sdc")
            present = check_sdc_file(checks, resolved_path, mode, corner)
            label = f"sdc slacks {mode} {corner}"
            if not present:
                checks.judge(label, False, f"{os.path.basename(resolved_path)} is missing, nothing to compare")
                continue
            environment = {
                "VD_CORNER": corner, "VD_KIT": args.kit, "VD_SDC": args.sdc,
                "VD_NETLIST": os.path.join(args.views, f"{TOP}.v"),
                "VD_SPEF": os.path.join(args.views, f"{TOP}_{corner}.spef"),
                "VD_TIMED": os.path.join(args.work, f"timed_ports_{corner}.txt"),
                "VD_SUPPLIES": " ".join(supplies),
                "VD_PORTS": " ".join(f"{name}:{direction}" for name, direction in sorted(ports.items())),
            }
            mode_sdc = os.path.join(args.constraints, f"{TOP}_{mode}.sdc")
            reference, reference_problems = run_slacks(
                "openroad", {**environment, "VD_SLACK_SDC": mode_sdc, "VD_HELPER": "1",
                             "VD_LEFS": " ".join(args.lefs)},
                os.path.join(args.work, f"readback_slacks_{mode}_{corner}_helper.log"))
            resolved, resolved_problems = run_slacks(
                "sta", {**environment, "VD_SLACK_SDC": resolved_path, "VD_HELPER": "0", "VD_LEFS": ""},
                os.path.join(args.work, f"readback_slacks_{mode}_{corner}_resolved.log"))
            problems = [f"openroad with the helper: {text}" for text in reference_problems] \
                + [f"sta with {os.path.basename(resolved_path)}: {text}" for text in resolved_problems]
            if problems:
                checks.judge(label, False, "; ".join(problems[:6]))
                continue
            differences, compared, untimed, largest = compare_slacks(reference, resolved, ports)
            summary = (f"{compared} setup and hold slacks of {len(ports)} ports against openroad with "
                       f"{os.path.basename(mode_sdc)} and the helper, largest difference "
                       f"{largest[0] * 1000:.2f} ps ({largest[1]}), {len(untimed)} untimed in both")
            if untimed:
                checks.note(f"{mode} {corner}: untimed in both {' '.join(untimed)}")
            if not compared:
                differences.append("no port has a slack")
            checks.judge(label, not differences,
                         summary + (f", {len(differences)} differ: {'; '.join(differences[:6])}"
                                    if differences else ", all within 1 ps"))


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True, help="folder with facts.txt, for the logs")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--unannotated", type=int, default=0,
                        help="loaded nets that may lack parasitics")
    parser.add_argument("--modes", nargs="*", default=[], help="modes of the resolved constraints")
    parser.add_argument("--constraints", help="folder of the flow's mode constraints")
    parser.add_argument("--lefs", nargs="*", default=[], help="LEF views for openroad to link the netlist")
    parser.add_argument("--only", choices=["lef", "gds", "sta", "sdc"], action="append",
                        help="run some parts alone, for the fault cases")
    args = parser.parse_args()
    parts = args.only or ["lef", "gds", "sta", "sdc"]
    checks = Checks(args.report)

    # Netlist ports and database facts
    try:
        ports, declarations = netlist_ports(os.path.join(args.views, "vd_slice.v"))
        die, database = read_facts(os.path.join(args.work, "facts.txt"))
    except (OSError, ValueError) as error:
        checks.judge("inputs", False, str(error))
        checks.write()
        return 1
    supplies = sorted(name for name, (direction, use) in database.items() if use in ("POWER", "GROUND"))
    signal = {name: direction.lower() for name, (direction, use) in database.items()
              if name not in supplies}
    checks.judge("netlist ports", ports == signal,
                 f"{len(ports)} in the netlist, {len(signal)} signal ports and supplies {supplies} "
                 f"in the database")

    # Each part
    for part, run in (("lef", lambda: check_lef(checks, os.path.join(args.views, "vd_slice.lef"),
                                                 die, ports, supplies)),
                      ("gds", lambda: check_gds(checks, os.path.join(args.views, "vd_slice.gds"), die)),
                      ("sta", lambda: check_sta(checks, args, signal, declarations, supplies)),
                      ("sdc", lambda: check_constraints(checks, args, signal, supplies))):
        if part not in parts:
            continue
        try:
            run()
        except Exception as error:  # noqa: BLE001
            checks.judge(part, False, f"could not be read: {error}")

    verdict = "FAIL" if checks.failed else "PASS"
    left_out = sorted({"lef", "gds", "sta", "sdc"} - set(parts))
    checks.lines.append(f"VIEWS READBACK {verdict}: {len(checks.failed)} failed"
                        + (f", {' '.join(left_out)} not run" if left_out else ""))
    print(checks.lines[-1])
    checks.write()
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
