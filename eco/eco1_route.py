# ECO 1 routing of the changed nets alone
#
# Run with openroad -python. The router also moves the wires of neighbouring nets and of
# the clock trunks, whatever their wire type. So this scratch session, read from the edited
# DEF, turns every net that the change does not list into a special net whose wires become
# special wires in the same places, which the router treats as fixed. It routes the changed
# nets and writes a DEF, whose wiring of those nets splice_def.py puts into the edited DEF. A
# held net that leaves a changed net no legal route, where both reach one pin, is released to
# the router in another session and listed as changed, unless it is a clock net: a clock net's
# wires are never moved, so a changed net that only a clock net blocks stops the stage.
#
# A tapped net (--tapped) keeps its wires: in the session they become its own special wires,
# its pins are only its new loads and a tap pin on its wiring at the point nearest them, and
# the router lays only the branch between them, which splice_def.py adds to the net's wiring.
import argparse
import re
import shutil
import subprocess
import sys
import time


def def_patches(path):
    """{net: [(layer, x1, y1, x2, y2)]} of the RECT patches in a DEF's NETS section.

    The wire path iterator of the database leaves the patches out, so they are read from the
    DEF: a patch is given relative to the point before it, on its path's layer."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    patches = {}
    for statement in re.findall(r"^    - .*?;\n", section, re.M | re.S):
        if "RECT" not in statement:
            continue
        name = statement.split()[1]
        for piece in re.split(r"\+ ROUTED|\n\s*NEW", statement)[1:]:
            if "RECT" not in piece:
                continue
            layer = piece.split()[0]
            point = None
            for x, y, rect in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|RECT\s*(\([^)]*\))", piece):
                if rect:
                    dx1, dy1, dx2, dy2 = (int(value) for value in rect.strip("()").split())
                    patches.setdefault(name, []).append((layer, point[0] + dx1, point[1] + dy1,
                                                         point[0] + dx2, point[1] + dy2))
                elif x:
                    point = (int(x) if x != "*" else point[0], int(y) if y != "*" else point[1])
    return patches


def violations_of(report):
    """[(type, [net names], (x1, y1, x2, y2) in um)] of a detailed router's report."""
    found = []
    kind, names = None, []
    with open(report) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:"):
                names = [word[4:] for word in line.split() if word.startswith("net:")]
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                found.append((kind, names, tuple(numbers[:4])))
    return found


def blocking_nets(report, changed):
    """Held nets that a violation of the detailed router's report names beside a changed net."""
    found = set()
    with open(report) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                names = [word[4:] for word in line.split() if word.startswith("net:")]
                if any(name in changed for name in names):
                    found.update(name for name in names if name not in changed)
    return found


untapped_rounds = {}


def untapped_now(untapped, number):
    """Whether this round untapped nets that the round before had tapped."""
    return untapped != untapped_rounds.get(number - 1, set())


def rounds(args):
    """Route in sessions of their own, releasing the held nets that block a changed net."""
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    original = list(changed)
    clocks = f"{args.out_def}.clocks.txt"
    twins_file = f"{args.out_def}.twins.txt"
    # Tapped nets whose old wires block a changed net are routed whole from the next round on
    tapped_lines = [line for line in open(args.tapped) if line.split()] if args.tapped else []
    untapped = set()
    tapped_round = f"{args.out_def}.tapped.txt"
    for number in range(1, args.rounds + 1):
        with open(tapped_round, "w") as handle:
            handle.writelines(line for line in tapped_lines if line.split()[0] not in untapped)
        listed = f"{args.out_def}.round{number}.txt"
        with open(listed, "w") as handle:
            handle.write("\n".join(changed) + "\n")
        command = ["openroad", "-python", "-exit", "-threads", str(args.threads), __file__,
                   "--def", args.def_file, "--changed", listed, "--out-def", args.out_def,
                   "--drc-report", args.drc_report, "--threads", str(args.threads),
                   "--top-layer", args.top_layer, "--end-iteration", str(args.end_iteration),
                   "--clocks", clocks, "--twins", twins_file]
        if args.tapped:
            command += ["--tapped", tapped_round]
        command += [item for lef in args.lef for item in ("--lef", lef)]
        print(f"eco1_route: round {number}, {len(changed)} nets to route", flush=True)
        if subprocess.run(command).returncode != 0:
            sys.exit(f"eco1_route: round {number} failed")
        violations = sum(1 for line in open(args.drc_report) if line.startswith("violation type"))
        if violations == 0:
            break
        blocking = blocking_nets(args.drc_report, set(changed))
        twins = dict(line.split() for line in open(twins_file) if line.split()) if args.tapped else {}
        for twin in sorted(blocking & set(twins)):
            untapped.add(twins[twin])
            print(f"eco1_route: round {number}: the old wires of tapped net {twins[twin]} block a changed "
                  f"net; it is routed whole from the next round", flush=True)
        blocking -= set(twins)
        clock_nets = set(line.strip() for line in open(clocks) if line.strip())
        kept = sorted(blocking & clock_nets)
        blocking -= clock_nets
        print(f"eco1_route: round {number} left {violations} violations; held nets beside them: "
              f"{' '.join(sorted(blocking)) or 'none'}; clock nets beside them, kept: {' '.join(kept) or 'none'}",
              flush=True)
        if kept and not blocking and not untapped_now(untapped, number) and args.blocked_out:
            # Only clock nets block: the spare cells whose pins lie at those violations are
            # written out, for the edit to take others of the same kind
            shutil.copy(f"{args.out_def}.blocked.txt", args.blocked_out)
            spares = [line.strip() for line in open(args.blocked_out) if line.strip()]
            print(f"eco1_route: only clock nets block; spare cells at those violations: {' '.join(spares) or 'none'}")
            sys.exit(3 if spares else 1)
        if (not blocking and not untapped_now(untapped, number)) or number == args.rounds:
            sys.exit(f"eco1_route: {violations} violations left after round {number}")
        changed += sorted(blocking)
        untapped_rounds[number] = set(untapped)
    if args.tapped_out:
        shutil.copy(tapped_round, args.tapped_out)
    if untapped:
        print(f"eco1_route: {len(untapped)} tapped nets routed whole: {' '.join(sorted(untapped))}")
    released = [name for name in changed if name not in original]
    with open(args.changed_out, "w") as handle:
        handle.write("\n".join(changed) + "\n")
    print(f"eco1_route: routed clean; {len(released)} held nets released to the router and listed as "
          f"changed: {' '.join(released) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--drc-report", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--end-iteration", type=int, default=64)
    # The parameter store's pins are on met4, so nets to them route up to met4
    parser.add_argument("--top-layer", default="met4")
    parser.add_argument("--rounds", type=int, default=0,
                        help="route in up to this many sessions, releasing blocking nets between them")
    parser.add_argument("--changed-out", help="with --rounds: the changed nets with those released")
    parser.add_argument("--tapped", help="tapped nets with their new loads, whose wires stay")
    parser.add_argument("--clocks", help="in a session: file to list the clock nets in")
    parser.add_argument("--twins", help="in a session: file to list the tapped nets' twins in")
    parser.add_argument("--tapped-out", help="with --rounds: the tapped nets whose wires stayed")
    parser.add_argument("--blocked-out", help="with --rounds: where only clock nets block, the spare cells "
                        "at those violations are listed here and the script exits with 3")
    args = parser.parse_args()
    if args.rounds:
        rounds(args)
        return

    # The session itself runs inside openroad
    global odb
    import odb
    from openroad import Design, Tech

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    changed = set(line.strip() for line in open(args.changed) if line.strip())
    missing = [name for name in changed if block.findNet(name) is None]
    if missing:
        sys.exit(f"eco1_route: changed nets missing from the DEF: {missing[:5]}")

    tapped = {}
    if args.tapped:
        for line in open(args.tapped):
            words = line.split()
            if words:
                tapped[words[0]] = [tuple(word.rsplit("/", 1)) for word in words[1:]]
    missing = [name for name in tapped if name not in changed]
    if missing:
        sys.exit(f"eco1_route: tapped nets not listed as changed: {missing[:5]}")

    # Take the wires off changed nets that still have them, the released ones
    for name in changed:
        wire = block.findNet(name).getWire()
        if wire is not None and name not in tapped:
            odb.dbWire_destroy(wire)

    patches = def_patches(args.def_file)
    tech_layers = {layer.getName(): layer for layer in block.getDataBase().getTech().getLayers()}

    def hold(net):
        """Turn a net's wires into special wires in the same places; returns the shapes on
        met1 to met3 that are not vias, as (layer, box)."""
        wire = net.getWire()
        segments = []
        count = 0
        if wire is None:
            return segments, count
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() if shape.getType() == shape.TECH_VIA else shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    layer = shape.getTechLayer()
                    odb.dbSBox_create(swire, layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
                    if layer.getName() in ("met1", "met2", "met3"):
                        segments.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                count += 1
        for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
            odb.dbSBox_create(swire, tech_layers[layer], x1, y1, x2, y2, "NONE")
            count += 1
        odb.dbWire_destroy(wire)
        return segments, count

    # Tapped nets: their wires held, a tap pin on them nearest the new loads
    # The old wires stand on a special twin net, which every router holds fixed: the global
    # router leaves a net with special wires of its own unrouted, and the detailed router does
    # not see a regular net's special wires at all, so that in run r58 other changed nets were
    # routed across the tapped nets' wires (shorts at sign-off). The twin leaves out a window
    # of 1.2 um along the wire at the tap, which the tap pin covers, so that the branch reaches
    # the wire there and nowhere else.
    twins = {}
    for name, loads in sorted(tapped.items()):
        net = block.findNet(name)
        segments, _ = hold(net)
        if not segments:
            sys.exit(f"eco1_route: tapped net {name} has no wire on met1 to met3")
        iterms = []
        for inst_name, pin in loads:
            inst = block.findInst(inst_name)
            iterm = inst.findITerm(pin) if inst else None
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != name:
                sys.exit(f"eco1_route: {inst_name}/{pin} is not a new load of {name}")
            iterms.append(iterm)
        for iterm in list(net.getITerms()):
            if all(iterm.getInst().getName() != i.getInst().getName() or iterm.getMTerm().getName() != i.getMTerm().getName()
                   for i in iterms):
                iterm.disconnect()
        boxes = [iterm.getBBox() for iterm in iterms]
        cx = sum((b.xMin() + b.xMax()) / 2 for b in boxes) / len(boxes)
        cy = sum((b.yMin() + b.yMax()) / 2 for b in boxes) / len(boxes)
        # The tap stands on met1 or met2 where the net has wire there: a branch joined to the
        # net's met3 added its metal to the met3 that the parameter store's met4 pins collect,
        # and broke the antenna rule on two write data nets (ECO 1's trial on run r57's base)
        lower = [segment for segment in segments if segment[0].getName() in ("met1", "met2")]
        # The tap's window of 1.2 um lies wholly on one segment and at least 0.5 um clear of
        # every via of the net. A via inside the window was left out of the twin, so the router
        # saw neither it nor its enclosures, and the branch ended 0.14 um from the enclosure of
        # the via that the final layout keeps there (run r58's fifth ECO 1: m1.2 and m2.2 at
        # the tap of spare_r0_ff0_q). Only where no segment has such a place does the tap fall
        # back to the point nearest the loads, and the stage says so.
        vias = [box.getViaXY() for swire in net.getSWires() for box in swire.getWires() if box.isVia()]
        half, clear = 600, 500
        best = None
        for layer, x1, y1, x2, y2 in lower or segments:
            horizontal = x2 - x1 >= y2 - y1
            low, high = (x1, x2) if horizontal else (y1, y2)
            across = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
            width = (y2 - y1) if horizontal else (x2 - x1)
            # Allowed centres along the segment, less those near a via on it
            allowed = [(low + half, high - half)]
            for vx, vy in vias:
                along, off = (vx, vy) if horizontal else (vy, vx)
                if abs(off - across) > width / 2 + 400:
                    continue
                cut = (along - half - clear, along + half + clear)
                allowed = [piece for start, end in allowed
                           for piece in ((start, min(end, cut[0])), (max(start, cut[1]), end)) if piece[1] >= piece[0]]
            target = cx if horizontal else cy
            for start, end in allowed:
                centre = min(max(target, start), end)
                px, py = (centre, across) if horizontal else (across, centre)
                away = abs(px - cx) + abs(py - cy)
                if best is None or away < best[0]:
                    best = (away, layer, (x1, y1, x2, y2), int(px), int(py), horizontal, True)
        if best is None:
            for layer, x1, y1, x2, y2 in lower or segments:
                side = min(x2 - x1, y2 - y1)
                px = min(max(cx, x1 + side / 2), x2 - side / 2)
                py = min(max(cy, y1 + side / 2), y2 - side / 2)
                away = abs(px - cx) + abs(py - cy)
                if best is None or away < best[0]:
                    best = (away, layer, (x1, y1, x2, y2), int(px), int(py), x2 - x1 >= y2 - y1, False)
            print(f"eco1_route: tapped net {name}: no segment has a window clear of its vias, tap nearest the loads")
        away, layer, (x1, y1, x2, y2), px, py, horizontal, clear_of_vias = best
        bx, by = px, py
        if horizontal:
            window = (max(x1, px - half), y1, min(x2, px + half), y2)
        else:
            window = (x1, max(y1, py - half), x2, min(y2, py + half))
        bterm = odb.dbBTerm_create(net, f"eco1_tap_{len(block.getBTerms())}")
        bterm.setIoType("INPUT")
        bterm.setSigType("SIGNAL")
        bpin = odb.dbBPin_create(bterm)
        bpin.setPlacementStatus("FIRM")
        odb.dbBox_create(bpin, layer, *window)
        print(f"eco1_route: tapped net {name}: tap on {layer.getName()} at ({bx / 1000:.3f}, {by / 1000:.3f}), "
              f"{away / 1000:.1f} um from its {len(iterms)} new loads")
        twin = odb.dbNet_create(block, f"eco1_twin_{len(twins)}")
        copy = odb.dbSWire_create(twin, "ROUTED")
        wx1, wy1, wx2, wy2 = window
        for swire in list(net.getSWires()):
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    # Only a via inside the window is left out: one left out beside it left its
                    # enclosures to other nets' branches (run r58's third ECO 1: a short and a
                    # spacing error at the tap of spare_r2_ff0_q and spare_r0_ff0_q)
                    if wx1 <= x <= wx2 and wy1 <= y <= wy2:
                        continue
                    odb.dbSBox_create(copy, box.getTechVia() or box.getBlockVia(), x, y, "NONE")
                    continue
                rx1, ry1, rx2, ry2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                if box.getTechLayer() != layer or rx2 <= wx1 or wx2 <= rx1 or ry2 <= wy1 or wy2 <= ry1:
                    odb.dbSBox_create(copy, box.getTechLayer(), rx1, ry1, rx2, ry2, "NONE")
                    continue
                # Cut the shape at the window, along its length
                if rx2 - rx1 >= ry2 - ry1:
                    pieces = [(rx1, ry1, wx1, ry2), (wx2, ry1, rx2, ry2)]
                else:
                    pieces = [(rx1, ry1, rx2, wy1), (rx1, wy2, rx2, ry2)]
                for qx1, qy1, qx2, qy2 in pieces:
                    if qx2 > qx1 and qy2 > qy1:
                        odb.dbSBox_create(copy, box.getTechLayer(), qx1, qy1, qx2, qy2, "NONE")
            odb.dbSWire_destroy(swire)
        twin.setSpecial()
        twins[name] = twin

    if args.twins:
        with open(args.twins, "w") as handle:
            handle.write("".join(f"{twin.getName()} {name}\n" for name, twin in sorted(twins.items())))

    # Hold every other net as special wires
    start = time.time()
    held = 0
    shapes = 0
    clocks = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed:
            continue
        if net.getSigType() == "CLOCK" or net.getName().startswith("clknet_"):
            clocks.append(net.getName())
        _, count = hold(net)
        shapes += count
        net.setSpecial()
        held += 1
    if args.clocks:
        with open(args.clocks, "w") as handle:
            handle.write("".join(name + "\n" for name in sorted(clocks)))
    print(f"eco1_route: {held} nets held as {shapes} special shapes in {time.time() - start:.0f} s, "
          f"{len(clocks)} of them clock nets; {len(changed)} nets to route, {len(tapped)} of them branches")

    # Route the changed nets
    commands = [
        f"set_thread_count {args.threads}",
        f"set_routing_layers -signal met1-{args.top_layer}",
        "set_global_routing_layer_adjustment met1 0.3",
        "set_global_routing_layer_adjustment met2 0.3",
        f"set_global_routing_layer_adjustment met3-{args.top_layer} 0.2" if args.top_layer != "met3"
        else "set_global_routing_layer_adjustment met3 0.2",
        "global_route -verbose",
        # No diode can be added, so antenna violations of the changed nets are broken by
        # jumpers to the layer above in their guides; an in_set net that ran from the west pins
        # to a select at the register port broke the rule at the select's input by 3.9 times
        "repair_antennas -jumper_only -allow_congestion -iterations 3 -ratio_margin 20",
        f"detailed_route -output_drc {args.drc_report} -droute_end_iter {args.end_iteration} -verbose 1",
    ]
    for command in commands:
        print(f"eco1_route: {command}")
        if design.evalTclString(f"catch {{{command}}} message") != "0":
            sys.exit(f"eco1_route: {command} failed: {design.evalTclString('set message')}")

    # Spare cells of changed nets whose pins lie at a violation beside a clock net
    clock_names = set(clocks)
    blocked = set()
    dbu = block.getDbUnitsPerMicron()
    for kind, names, (x1, y1, x2, y2) in violations_of(args.drc_report):
        if not any(name in clock_names for name in names):
            continue
        for name in names:
            if name not in changed:
                continue
            for iterm in block.findNet(name).getITerms():
                box = iterm.getBBox()
                if (box.xMin() <= (x2 + 0.5) * dbu and box.xMax() >= (x1 - 0.5) * dbu
                        and box.yMin() <= (y2 + 0.5) * dbu and box.yMax() >= (y1 - 0.5) * dbu
                        and iterm.getInst().getName().startswith("spare_")):
                    blocked.add(iterm.getInst().getName())
    with open(f"{args.out_def}.blocked.txt", "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(blocked)))

    routed = [name for name in changed if block.findNet(name).getWire() is not None]
    print(f"eco1_route: {len(routed)} of {len(changed)} changed nets carry wires")
    odb.write_def(block, args.out_def)


main()
