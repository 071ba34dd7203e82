# ECO 1 netlist change on spare cells
#
# Run with openroad -python on the base's final database. Existing nets are found by the
# function that they compute of named registers and ports, through any buffers, so that the
# script does not depend on the names that synthesis and repair gave them.
import argparse
import math
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))
import load_rule  # noqa: E402

REACH_UM = 250.0


# Liberty functions
def parse_expression(text):
    """Return a function of a dict of bit vectors for a Liberty function string."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^()*+']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda env, mask: mask ^ inner(env, mask)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {text}")
            result = inner
        elif token in ("0", "1"):
            result = lambda env, mask, value=token: mask if value == "1" else 0
        else:
            result = lambda env, mask, name=token: env[name]
        while peek() == "'":
            take()
            result = (lambda inner: lambda env, mask: mask ^ inner(env, mask))(result)
        return result

    def conjunction():
        left = primary()
        while peek() in ("&", "*"):
            take()
            right = primary()
            left = (lambda a, b: lambda env, mask: a(env, mask) & b(env, mask))(left, right)
        return left

    def exclusive():
        left = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            left = (lambda a, b: lambda env, mask: a(env, mask) ^ b(env, mask))(left, right)
        return left

    def disjunction():
        left = exclusive()
        while peek() in ("|", "+"):
            take()
            right = exclusive()
            left = (lambda a, b: lambda env, mask: a(env, mask) | b(env, mask))(left, right)
        return left

    function = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot parse {text}")
    return function


def liberty_functions(path):
    """{cell: {output pin: function}} for the combinational outputs of a Liberty file."""
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                if "IQ" in match.group(1):
                    continue
                functions.setdefault(cell, {})[pin] = parse_expression(match.group(1))
    return functions


def plain(name):
    return name.replace("\\", "")


class Netlist:
    """Function and place queries on the database."""

    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.dbu = block.getDbUnitsPerMicron()
        self.cone_cache = {}

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def combinational(self, iterm):
        master = iterm.getInst().getMaster().getName()
        return iterm.getMTerm().getName() in self.functions.get(master, {})

    def leaf_name(self, net):
        """Name of a net's source when it is a register output, a macro output or a port."""
        iterm = self.driver(net)
        if iterm is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ("port", plain(ports[0])) if ports else ("undriven", plain(net.getName()))
        return ("pin", plain(iterm.getInst().getName()) + "/" + iterm.getMTerm().getName())

    def cone(self, net, limit=12, depth=10):
        """(leaves, evaluator) of a net through combinational cells, or None past the limits."""
        key = net.getId()
        if key in self.cone_cache:
            return self.cone_cache[key]
        result = self._cone(net, limit, depth)
        self.cone_cache[key] = result
        return result

    def _cone(self, net, limit, depth):
        iterm = self.driver(net)
        if iterm is None or not self.combinational(iterm) or depth == 0:
            leaf = self.leaf_name(net)
            return ({leaf}, lambda env, mask, leaf=leaf: env[leaf])
        inst = iterm.getInst()
        function = self.functions[inst.getMaster().getName()][iterm.getMTerm().getName()]
        leaves = set()
        inputs = {}
        for other in inst.getITerms():
            if not other.isInputSignal():
                continue
            other_net = other.getNet()
            if other_net is None:
                return None
            sub = self.cone(other_net, limit, depth - 1)
            if sub is None:
                return None
            leaves |= sub[0]
            if len(leaves) > limit:
                return None
            inputs[other.getMTerm().getName()] = sub[1]

        def evaluate(env, mask, inputs=inputs, function=function):
            return function({pin: sub(env, mask) for pin, sub in inputs.items()}, mask)

        return (leaves, evaluate)

    def table(self, net, order):
        """Truth table of a net over leaves in a given order, as an integer."""
        cone = self.cone(net)
        if cone is None or cone[0] != set(order):
            return None
        size = 1 << len(order)
        mask = (1 << size) - 1
        env = {}
        for index, leaf in enumerate(order):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            env[leaf] = pattern
        return cone[1](env, mask)

    def entry(self, net, leaf):
        """The input pins in a net's cone where a leaf's own signal, through buffers, enters logic."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            iterm = self.driver(current)
            if iterm is None or not self.combinational(iterm) or current.getId() in seen:
                continue
            seen.add(current.getId())
            output_is_leaf = self.table(current, [leaf]) == 0b10
            for other in iterm.getInst().getITerms():
                if not other.isInputSignal() or other.getNet() is None:
                    continue
                if self.table(other.getNet(), [leaf]) == 0b10 and not output_is_leaf:
                    found.append(other)
                else:
                    pending.append(other.getNet())
        return found

    def place(self, inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)

    def net_place(self, net):
        iterm = self.driver(net)
        if iterm is not None:
            return self.place(iterm.getInst())
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            return ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)
        return (0.0, 0.0)

    def upper(self, net):
        """Whether a net's wiring has shapes on via3 or above."""
        wire = net.getWire()
        if wire is None:
            return False
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() if shape.getType() == shape.TECH_VIA else shape.getVia()
                    layer = via.getTopLayer().getName()
                else:
                    layer = shape.getTechLayer().getName()
                if layer in ("met4", "via3", "met5", "via4"):
                    return True
        return False

    def find(self, what, order, function, near, margin=None):
        """The net nearest a point that computes function(bits) of the leaves in order.

        With margin (a function of a net and the point), a net that can take a load there
        within its driver's limit comes first (the load rule, load_rule.py)."""
        size = 1 << len(order)
        wanted = 0
        for row in range(size):
            bits = [(row >> index) & 1 for index in range(len(order))]
            if function(*bits):
                wanted |= 1 << row
        found = []
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if self.table(net, order) == wanted:
                found.append(net)
        if not found:
            sys.exit(f"eco1_edit: no net computes {what}")
        # A changed net is routed again in full, so one on met4 changes the met4 mask
        # and a net with many pins is more likely to meet fixed wires where it is routed again
        margins = {net.getName(): margin(net, near) for net in found} if margin else {}
        found.sort(key=lambda net: (margins.get(net.getName(), 1.0) <= 0, self.upper(net),
                                    len(net.getITerms()) > 4, distance(self.net_place(net), near), net.getName()))
        note = f", {margins[found[0].getName()] * 1000:.1f} fF to spare at ({near[0]:.0f}, {near[1]:.0f})" \
            if margin else ""
        print(f"eco1_edit: {what}: {len(found)} nets, taking {found[0].getName()}{note}")
        return found[0]


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


class Spares:
    """The spare clusters, their free cells, and the changes made on them."""

    OUTPUT = {"mux2": "X", "buf": "X", "dlygate4sd3": "X"}

    def __init__(self, netlist, allowed):
        self.netlist = netlist
        self.block = netlist.block
        self.clusters = {}
        for inst in self.block.getInsts():
            match = re.match(r"spare_([a-z]\d+)_(\w+)$", inst.getName())
            if match:
                self.clusters.setdefault(match.group(1), {})[match.group(2)] = inst
        if not self.clusters:
            sys.exit("eco1_edit: the database holds no spare cells")
        self.allowed = [name for name in sorted(self.clusters) if re.fullmatch(allowed, name)]
        self.used = {}
        self.roles = {}
        # Spares that an earlier routing found blocked at a pin by a clock net's wires
        self.avoid = set()
        # Clusters that a local function draws from, nearest first, in place of the reserve
        self.focus = []
        # Clusters that the plan keeps for other parts of the change, or whole
        self.held = set()
        self.changed = set()
        # Nets that lost a pin, and the pins that each net gained, for the tapped nets
        self.lost = set()
        self.lost_pins = {}
        self.gained = {}
        self.created = set()
        self.counter = 0

    def centre(self, cluster):
        places = [self.netlist.place(inst) for inst in self.clusters[cluster].values()]
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    def tie(self, cluster):
        return self.block.findNet(f"spare_{cluster}_lo")

    def free(self, kind, in_use=False):
        if self.focus:
            clusters = self.focus
        else:
            clusters = sorted(set(self.used.values())) if in_use else self.allowed
            clusters = [name for name in clusters if name not in self.held]
        return [inst for cluster in clusters for inst in self.clusters[cluster].values()
                if inst.getName() not in self.used and inst.getName() not in self.avoid
                and kind in inst.getMaster().getName()]

    def fits(self, needs):
        """Whether clusters already in use hold the cells that a form needs."""
        return all(len(self.free(kind, in_use=True)) >= count for kind, count in needs.items())

    def take(self, kind, near):
        """A free spare of a kind (cell name fragment), from a cluster already in use if one
        has it, else from the nearest allowed cluster, so that whole clusters stay free."""
        in_use = set(self.used.values())
        best = None
        for inst in self.free(kind):
            cluster = self.owner(inst)
            key = (cluster not in in_use and not self.focus, distance(self.centre(cluster), near), inst.getName())
            if best is None or key < best[0]:
                best = (key, cluster, inst)
        if best is None:
            sys.exit(f"eco1_edit: no free spare {kind} is left")
        _, cluster, inst = best
        self.used[inst.getName()] = cluster
        # A used spare is an ordinary cell from here on
        inst.setDoNotTouch(False)
        return cluster, inst

    def owner(self, inst):
        return re.match(r"spare_([a-z]\d+)_", inst.getName()).group(1)

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None:
            self.changed.add(old.getName())
            self.lost.add(old.getName())
            self.lost_pins.setdefault(old.getName(), []).append(iterm)
            iterm.disconnect()
        iterm.connect(net)
        self.changed.add(net.getName())
        self.gained.setdefault(net.getName(), []).append(iterm)

    def gate(self, kind, inputs, near, label):
        """Wire a free spare gate to input nets and return its new output net."""
        cluster, inst = self.take(kind, near)
        for pin, net in inputs.items():
            iterm = inst.findITerm(pin)
            if iterm is None:
                sys.exit(f"eco1_edit: {inst.getMaster().getName()} has no pin {pin}")
            self.connect(iterm, net)
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
        net = odb.dbNet_create(self.block, f"eco1_{label}")
        output.connect(net)
        self.changed.add(net.getName())
        self.created.add(net.getName())
        self.roles[inst.getName()] = label
        print(f"eco1_edit: {label:<24} {inst.getMaster().getName():<30} {inst.getName()}")
        return net

    # Functions built from whatever spares are left
    def inverter(self, net, near, label):
        if self.free("inv_"):
            return self.gate("inv_", {"A": net}, near, label)
        # An xnor2 whose other input stays on the tie net inverts
        if self.free("xnor2"):
            return self.gate("xnor2", {"A": net}, near, label)
        return self.gate("nand2", {"A": net, "B": net}, near, label)

    def select(self, select, one, zero, near, label):
        """select ? one : zero, in the form that opens no new cluster if there is one"""
        forms = [("mux", {"mux2": 1}), ("oai", {"o21ai": 1, "nand2": 1, "inv_": 1}),
                 ("aoi", {"a21oi": 1, "nor2": 1, "inv_": 1, "xnor2": 1})]
        form = next((name for name, needs in forms if self.fits(needs)), None)
        if form is None:
            form = "mux" if self.free("mux2") else "oai" if self.free("o21ai") else "aoi"
        if form == "mux":
            return self.gate("mux2", {"A0": zero, "A1": one, "S": select}, near, label)
        if form == "oai":
            chosen = self.gate("nand2", {"A": select, "B": one}, near, f"{label}_one_n")
            zero_low = self.inverter(zero, near, f"{label}_zero_n")
            return self.gate("o21ai", {"A1": select, "A2": zero_low, "B1": chosen}, near, label)
        zero_low = self.inverter(zero, near, f"{label}_zero_n")
        other = self.gate("nor2", {"A": select, "B": zero_low}, near, f"{label}_zero")
        low = self.gate("a21oi", {"A1": select, "A2": one, "B1": other}, near, f"{label}_n")
        return self.inverter(low, near, label)

    def select_strong(self, select, one, zero, near, label):
        """select ? one : zero, with a strong output: a mux, else an a21oi whose output an
        inverter drives (the zero input inverted by an xnor2 on the tie net)"""
        if self.fits({"mux2": 1}):
            return self.gate("mux2", {"A0": zero, "A1": one, "S": select}, near, label)
        zero_low = self.gate("xnor2", {"A": zero}, near, f"{label}_zero_n")
        other = self.gate("nor2", {"A": select, "B": zero_low}, near, f"{label}_zero")
        low = self.gate("a21oi", {"A1": select, "A2": one, "B1": other}, near, f"{label}_n")
        return self.gate("inv_", {"A": low}, near, label)

    def or_and(self, old, term_a, term_b, near, label):
        """old | (term_a & term_b), in the form that opens no new cluster if there is one"""
        forms = [("aoi", {"a21oi": 1, "inv_": 1}), ("nand", {"nand2": 2, "inv_": 1})]
        form = next((name for name, needs in forms if self.fits(needs)), None)
        if form is None:
            form = "aoi" if self.free("a21oi") else "nand"
        if form == "aoi":
            low = self.gate("a21oi", {"A1": term_a, "A2": term_b, "B1": old}, near, f"{label}_n")
            return self.inverter(low, near, label)
        term = self.gate("nand2", {"A": term_a, "B": term_b}, near, f"{label}_term_n")
        old_low = self.inverter(old, near, f"{label}_old_n")
        return self.gate("nand2", {"A": old_low, "B": term}, near, label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slow-liberty", nargs="+", required=True,
                        help="Liberty files at ss_100C_1v60 for the load rule, the cells' first")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl, for the load rule")
    parser.add_argument("--out-odb", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--changed", required=True, help="list of the nets that the change touches")
    parser.add_argument("--used", required=True, help="table of the spares that the change uses")
    parser.add_argument("--reserve", default=r"r\d+", help="clusters that the change may use")
    parser.add_argument("--touched-out", help="where to list the registers that the change touches")
    parser.add_argument("--avoid", help="spare cells not to take: those whose pins the routing found "
                        "blocked by a clock net's wires")
    parser.add_argument("--trim", help="with it, nets that lose pins keep their wires, to be trimmed to the pins "
                        "they keep (trim_def.py); their pins are listed here")
    parser.add_argument("--tapped", help="with it, tapped nets keep their wires; the new loads of each are "
                        "listed here for a branch to be routed to those wires")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    netlist = Netlist(block, liberty_functions(args.liberty))
    spares = Spares(netlist, args.reserve)
    if args.avoid:
        spares.avoid = set(line.strip() for line in open(args.avoid) if line.strip())
        print(f"eco1_edit: spare cells not taken, blocked by clock wires: {' '.join(sorted(spares.avoid)) or 'none'}")

    def register(pattern):
        found = [inst for inst in block.getInsts() if re.fullmatch(pattern, plain(inst.getName()))]
        if len(found) != 1:
            sys.exit(f"eco1_edit: {pattern} names {len(found)} registers, not one")
        return found[0]

    def q(pattern):
        inst = register(pattern)
        return ("pin", plain(inst.getName()) + "/Q")

    # The load rule (load_rule.py), which every net that the change makes, changes or taps must
    # meet; the layout below is planned against it
    rule = load_rule.LoadRule(block, args.slow_liberty, args.rc)
    dbu = block.getDbUnitsPerMicron()

    def margin(net, point):
        """Load in pF that a net can still take at a point: its driver's limit less its load
        with the loads that the change gave it, a branch to the point and one more pin."""
        gained = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in spares.gained.get(net.getName(), [])]
        driver, load, _, _ = rule.load(net, gained)
        if driver is None:
            return -1.0
        shapes = load_rule.wire_shapes(net, dbu)
        if shapes:
            branch = min(load_rule.distance_to_box(point, shape) for shape in shapes)
        else:
            place = netlist.place(driver.getInst())
            branch = abs(place[0] - point[0]) + abs(place[1] - point[1])
        return rule.limit(driver) - load - branch * rule.new_cap - 0.0025

    def leaf_net(leaf, near):
        return netlist.find(leaf[1], [leaf], lambda bit: bit, near, margin)

    # Registers and ports of the change
    write_word = [q(rf"u_regs/write_word\[{bit}\]\$.*") for bit in range(10)]
    read_word = [q(rf"u_regs/read_word\[{bit}\]\$.*") for bit in range(10)]
    write_pending = q(r"u_regs/write_pending\$.*")
    read_pending = q(r"u_regs/read_pending\$.*")
    read_captured = q(r"u_regs/read_captured\$.*")
    strobe2 = q(r"u_regs/write_strobe\[2\]\$.*")
    write_data = [q(rf"u_regs/write_data\[{bit}\]\$.*") for bit in range(16, 21)]
    reset = q(r"u_reg_reset\.rst_n_out\$.*")
    read_data = {bit: register(rf"u_regs/s_axi_rdata\[{bit}\]\$.*") for bit in (8, 9, 16, 17, 18, 19, 20)}
    set_register = [register(rf"u_input/set_q\[{bit}\]\$.*") for bit in range(4)]
    control = netlist.place(register(r"u_regs/ctrl_shift\[0\]\$.*"))
    port = netlist.place(read_data[16])

    # The change's layout, planned against the load rule and the reach of whole clusters
    # Each field stands in one cluster of the register port's pool with its next-state logic
    # (mux, inverter, nor2) and the buffer that carries it to the set register's select; each
    # read-back term (a21oi and inverter, else two nand2 and an xnor2 as inverter, else a mux)
    # stands beside its read data register, where the register's old next state can take the
    # branch. The write enable, the fields' reset and the read-back select reach the fields and
    # terms on spare buffers. In run r58 the fields stood at the set register and the terms at
    # the register port's east end, 260 to 490 um apart on spare drivers (81 slew pins), and the
    # taps of weak nets broke the rule on 16 nets (load_rule.py).
    set_place = netlist.place(set_register[0])
    fields = ["force_set0", "force_set1", "force_set2", "force_set3", "set_force"]
    field_bit = dict(zip(fields, range(16, 21)))
    pool = [name for name in sorted(spares.clusters) if re.fullmatch(r"[rn]\d+", name)]
    write_reg = {bit: register(rf"u_regs/write_data\[{bit}\]\$.*") for bit in range(16, 21)}
    old_d = {bit: read_data[bit].findITerm("D").getNet() for bit in (9, 16, 17, 18, 19, 20)}
    data_net = {bit: netlist.find(write_data[bit - 16][1], [write_data[bit - 16]], lambda x: x,
                                  netlist.place(write_reg[bit])) for bit in range(16, 21)}
    counts = {}
    for name in spares.clusters:
        for inst in spares.clusters[name].values():
            if inst.getName() in spares.avoid:
                continue
            kind = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", inst.getMaster().getName())
            counts.setdefault(name, {}).setdefault(kind, 0)
            counts[name][kind] += 1
    plan = {name: {} for name in spares.clusters}

    def room(name, needs):
        return all(counts.get(name, {}).get(kind, 0) - plan[name].get(kind, 0) >= number
                   for kind, number in needs.items())

    def book(name, needs):
        for kind, number in needs.items():
            plan[name][kind] = plan[name].get(kind, 0) + number

    term_forms = {"aoi": {"a21oi": 1, "inv": 1}, "nand": {"nand2": 2, "xnor2": 1}, "mux": {"mux2": 1}}
    field_needs = {"sdfxtp": 1, "mux2": 1, "inv": 1, "nor2": 1, "buf": 1}

    def reach(place):
        return [name for name in spares.clusters if distance(spares.centre(name), place) <= REACH_UM]

    def term_form(name, bit):
        for form, needs in term_forms.items():
            if (form != "mux" or bit != 9) and room(name, needs):
                return form
        return None

    # Every register that the change touches must keep a whole cluster within reach: a plan
    # that would use a cluster leaving one of them none is not taken (on run r61's base the
    # fields took n1 and n2, and five registers at the register port's east end had none)
    reach_registers = [read_data[bit] for bit in (9, 16, 17, 18, 19, 20)] + set_register

    def planned():
        return {name for name in plan if any(plan[name].values())}

    def keeps_reach(extra):
        used = planned() | set(extra)
        return all(any(name not in used for name in reach(netlist.place(inst))) for inst in reach_registers)

    # A read data register with only two clusters in reach keeps one of them whole, the one
    # where its old next state has less to spare
    held = set()
    for bit in old_d:
        here = netlist.place(read_data[bit])
        options = reach(here)
        if len(options) == 2:
            held.add(min(options, key=lambda name: margin(old_d[bit], spares.centre(name))))
    print(f"eco1_edit: clusters kept whole for reach: {' '.join(sorted(held)) or 'none'}")

    # Fields with their terms: the cluster where the write data and the read data register's old
    # next state can both take their branches, the field with fewest such clusters first; a field
    # that finds none stands where its write data has most to spare, and its term where the old
    # next state has, within its output's reach of the field
    q_limit = rule.limit(spares.clusters[pool[0]]["ff0"].findITerm("Q"))
    field_home = {}
    term_home = {}
    term_kind = {}

    def joint(field):
        bit = field_bit[field]
        found = []
        for name in pool:
            if name in held or name in field_home.values() or not room(name, field_needs) \
                    or not keeps_reach([name]):
                continue
            book(name, field_needs)
            form = term_form(name, bit)
            for kind, number in field_needs.items():
                plan[name][kind] -= number
            if form is None:
                continue
            score = min(margin(data_net[bit], spares.centre(name)), margin(old_d[bit], spares.centre(name)))
            if score > 0:
                found.append((score, name, form))
        return sorted(found, reverse=True)

    for field in sorted(fields, key=lambda f: len(joint(f))):
        bit = field_bit[field]
        options = joint(field)
        if options:
            score, name, form = options[0]
            field_home[field] = name
            book(name, field_needs)
            term_home[bit] = name
            term_kind[bit] = form
            book(name, term_forms[form])
            print(f"eco1_edit: field {field} and the term of s_axi_rdata[{bit}] in {name}, "
                  f"{score * 1000:.1f} fF to spare on its write data and old next state")
            continue
        spare, name = max((margin(data_net[bit], spares.centre(name)), name) for name in pool
                          if name not in held and name not in field_home.values() and room(name, field_needs)
                          and keeps_reach([name]))
        field_home[field] = name
        book(name, field_needs)
        here = netlist.place(read_data[bit])
        terms = [(margin(old_d[bit], spares.centre(other)), other) for other in reach(here)
                 if other not in held and term_form(other, bit) and keeps_reach([other])
                 and q_limit - 0.013 - distance(spares.centre(other), spares.centre(name)) * rule.new_cap > 0]
        if not terms:
            sys.exit(f"eco1_edit: no cluster can make the term of s_axi_rdata[{bit}] within reach of {name}")
        _, other = max(terms)
        term_home[bit] = other
        term_kind[bit] = term_form(other, bit)
        book(other, term_forms[term_kind[bit]])
        print(f"eco1_edit: field {field} in {name} ({spare * 1000:.1f} fF to spare on its write data), "
              f"the term of s_axi_rdata[{bit}] in {other}")
    here = netlist.place(read_data[9])
    terms = sorted(((margin(old_d[9], spares.centre(name)), name) for name in reach(here)
                    if name not in held and term_form(name, 9) and keeps_reach([name])), reverse=True)
    if not terms:
        sys.exit("eco1_edit: no cluster in reach of s_axi_rdata[9] can make its term")
    term_home[9] = terms[0][1]
    term_kind[9] = term_form(terms[0][1], 9)
    book(terms[0][1], term_forms[term_kind[9]])
    print(f"eco1_edit: term of s_axi_rdata[9] in {terms[0][1]}, {terms[0][0] * 1000:.1f} fF to spare on its old next state")

    def buffer_home(point):
        """The pool cluster nearest a point with a buffer free in the plan, not kept whole."""
        for name in sorted(pool, key=lambda name: distance(spares.centre(name), point)):
            if name not in held and room(name, {"buf": 1}) and keeps_reach([name]):
                book(name, {"buf": 1})
                return name
        sys.exit(f"eco1_edit: no spare buffer is left in the pool near ({point[0]:.0f}, {point[1]:.0f})")

    def in_cluster(name, kind, inputs, label):
        spares.focus = [name]
        net = spares.gate(kind, inputs, spares.centre(name), label)
        spares.focus = []
        return net

    # Trunks: the read-back select, the write enable and the fields' reset, each from its source
    # on a spare buffer that reaches every field or term
    pending_high_zero = netlist.find("read_pending & read_word[9:2] == 0", [read_pending] + read_word[2:],
                                     lambda p, *b: int(p and not any(b)), port, margin)
    decode = netlist.driver(pending_high_zero)
    read_place = netlist.place(decode.getInst()) if decode else port
    # The read-back select's gates and buffer stand in the pool cluster nearest the read decode
    # from which the buffer reaches every term within its limit, on the rule's estimate
    term_points = [spares.centre(term_home[bit]) for bit in range(16, 21)]
    read_home = None
    for name in sorted(pool, key=lambda name: distance(spares.centre(name), read_place)):
        if name in held or not room(name, {"buf": 1}) or not keeps_reach([name]):
            continue
        trunk = load_rule.spanning_length([spares.centre(name)] + term_points) * rule.new_cap + 5 * 0.0045
        if trunk < rule.limit(spares.clusters[name]["buf"].findITerm("X")):
            read_home = name
            book(name, {"buf": 1})
            break
    if read_home is None:
        sys.exit("eco1_edit: no pool cluster's buffer reaches every read-back term")
    word_bit0 = leaf_net(read_word[0], spares.centre(read_home))
    word_bit1_read = leaf_net(read_word[1], spares.centre(read_home))
    captured = leaf_net(read_captured, spares.centre(read_home))
    spares.held = held | set(field_home.values()) | set(term_home.values())
    low_half = spares.gate("nand2", {"A": pending_high_zero, "B": word_bit0}, spares.centre(read_home),
                           "read_control_word_n")
    neither = spares.gate("nor2", {"A": captured, "B": word_bit1_read}, spares.centre(read_home),
                          "read_control_free")
    either = spares.inverter(neither, spares.centre(read_home), "read_control_busy")
    read_select = spares.gate("nor2", {"A": low_half, "B": either}, spares.centre(read_home), "read_control")
    read_control = in_cluster(read_home, "buf_", {"A": read_select}, "read_control_buffer")

    high_nonzero = netlist.find("write_word[9:2] != 0", write_word[2:], lambda *b: int(any(b)), control, margin)
    enable_home = buffer_home(netlist.net_place(high_nonzero))
    here = spares.centre(enable_home)
    pending_low = netlist.find("!(write_pending & write_word[0])", [write_pending, write_word[0]],
                               lambda a, b: 1 - (a & b), here, margin)
    word_bit1 = leaf_net(write_word[1], here)
    strobe = leaf_net(strobe2, here)
    addressed = spares.gate("nor2", {"A": high_nonzero, "B": pending_low}, here, "control_addressed")
    strobed = spares.gate("nand2", {"A": addressed, "B": strobe}, here, "control_byte2_n")
    enable_gate = spares.gate("nor2", {"A": strobed, "B": word_bit1}, here, "control_byte2")
    enable = in_cluster(enable_home, "buf_", {"A": enable_gate}, "control_byte2_buffer")

    homes = list(field_home.values())
    centre_of_fields = (sum(spares.centre(n)[0] for n in homes) / len(homes),
                        sum(spares.centre(n)[1] for n in homes) / len(homes))
    # The fields' reset comes from whichever net of reg_reset_n or its inverse, through the
    # buffers of the reset synchronizer's tree, can best take a branch beside the fields; an
    # inverse gets a buffer there, the reset itself an inverter and a buffer
    candidates = []
    for polarity, function in (("low", lambda a: 1 - a), ("high", lambda a: a)):
        size = 1 << 1
        wanted = sum(1 << row for row in range(size) if function(row & 1))
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND", "CLOCK") or netlist.table(net, [reset]) != wanted:
                continue
            if netlist.driver(net) is None:
                continue
            candidates.append((margin(net, centre_of_fields), polarity, net))
    if not candidates:
        sys.exit("eco1_edit: no net computes reg_reset_n or its inverse")
    spare, polarity, reset_source = max(candidates, key=lambda item: item[0])
    print(f"eco1_edit: the fields' reset from {reset_source.getName()} ({polarity}), "
          f"{spare * 1000:.1f} fF to spare beside the fields")
    reset_home = buffer_home(netlist.net_place(reset_source))
    if polarity == "high":
        book(reset_home, {"inv": 1})
        reset_source = in_cluster(reset_home, "inv_", {"A": reset_source}, "reset_low")
    reset_low = in_cluster(reset_home, "buf_", {"A": reset_source}, "reset_low_buffer")
    spares.held = set()

    # The fields
    flops = {}
    field_q = {}
    to_select = {}
    for field in fields:
        home = field_home[field]
        bit = field_bit[field]
        spares.focus = [home]
        cluster, inst = spares.take("sdfxtp", spares.centre(home))
        spares.focus = []
        flops[field] = inst
        spares.roles[inst.getName()] = field
        print(f"eco1_edit: {field:<22} {inst.getMaster().getName():<30} {inst.getName()}")
        held_q = inst.findITerm("Q").getNet()
        field_q[field] = held_q
        data = leaf_net(write_data[bit - 16], spares.centre(home))
        chosen = in_cluster(home, "mux2", {"A0": held_q, "A1": data, "S": enable}, f"{field}_next")
        chosen_low = in_cluster(home, "inv_", {"A": chosen}, f"{field}_next_n")
        next_state = in_cluster(home, "nor2", {"A": chosen_low, "B": reset_low}, f"{field}_d")
        spares.connect(inst.findITerm("D"), next_state)
        to_select[field] = in_cluster(home, "buf_", {"A": held_q},
                                      "set_force_buffer" if field == "set_force" else f"{field}_to_select")
    flop_place = netlist.place(flops["force_set0"])

    # set_force's buffer reaches the four selects directly if they lie within 350 um, else
    # through a second buffer beside the set register
    force = to_select["set_force"]
    if distance(spares.centre(field_home["set_force"]), set_place) > 350.0:
        relay = buffer_home(set_place)
        force = in_cluster(relay, "buf_", {"A": force}, "set_force_relay")

    # The read-back terms: an OR of the field under the CONTROL select with the old next state,
    # whose value there is 0
    def make_term(bit, select, value, label):
        home = term_home[bit]
        form = term_kind[bit]
        if form == "aoi":
            low = in_cluster(home, "a21oi", {"A1": select, "A2": value, "B1": old_d[bit]}, f"{label}_n")
            return in_cluster(home, "inv_", {"A": low}, label)
        if form == "nand":
            term = in_cluster(home, "nand2", {"A": select, "B": value}, f"{label}_term_n")
            old_low = in_cluster(home, "xnor2", {"A": old_d[bit]}, f"{label}_old_n")
            return in_cluster(home, "nand2", {"A": old_low, "B": term}, label)
        return in_cluster(home, "mux2", {"A0": old_d[bit], "A1": value, "S": select}, label)

    for bit, field in zip(range(16, 21), fields):
        spares.connect(read_data[bit].findITerm("D"), make_term(bit, read_control, field_q[field],
                                                                f"read_data{bit}_d"))

    # Select the forced set at the set register
    # The set register's next state is the core reset's AND with in_set; the select goes
    # in the in_set input.
    # Each select stands between its set register and the in_set pins, which lie far to the
    # west: at the register port the in_set wire broke the antenna rule at its input, and no
    # diode can be added, so any cluster within 160 um of a point 30% of the way from the set
    # register to the in_set net's driver may serve. Of those, the one where the in_set net can
    # best take its branch (load_rule.py) is taken: the nearest put u_input/net6984, a buf_2, at
    # 65 fF against 51.6 in run r58's fifth ECO 1. The bit with fewest such clusters goes first.
    # The select drives the set register's input, so it stands within the reach of a strong
    # output (a mux2_2, or an inverter after an a21oi): on run r61's base the weak forms and a
    # cluster 290 um from the register broke the load rule. A field whose buffer would run more
    # than 450 um to its select gets a second buffer half way.
    forms = ({"mux2": 1}, {"xnor2": 1, "nor2": 1, "a21oi": 1, "inv_": 1})
    pending = {}
    for bit, flop in enumerate(set_register):
        here = netlist.place(flop)
        port_leaf = ("port", f"in_set[{bit}]")
        inputs = netlist.entry(flop.findITerm("D").getNet(), port_leaf)
        if len(inputs) != 1:
            sys.exit(f"eco1_edit: the set register {bit} takes in_set[{bit}] on {len(inputs)} pins")
        driver = netlist.driver(inputs[0].getNet())
        source = netlist.place(driver.getInst()) if driver else here
        pending[bit] = (inputs[0], (0.7 * here[0] + 0.3 * source[0], 0.7 * here[1] + 0.3 * source[1]), here)
    strong = 0.8 * 0.048

    def select_sites(bit):
        iterm, point, here = pending[bit]
        sites = []
        for name in spares.clusters:
            if name in held or distance(spares.centre(name), point) > 250.0:
                continue
            out = (abs(spares.centre(name)[0] - here[0]) + abs(spares.centre(name)[1] - here[1])) * rule.new_cap
            if out + 0.0025 >= strong:
                continue
            spares.focus = [name]
            able = any(spares.fits(needs) for needs in forms)
            spares.focus = []
            if able:
                sites.append((margin(iterm.getNet(), spares.centre(name)), name))
        return sorted(sites, reverse=True)

    while pending:
        def urgency(bit):
            sites = select_sites(bit)
            second = sites[1][0] if len(sites) > 1 else -1.0
            return (sum(1 for spare, _ in sites if spare > 0), second, bit)
        bit = min(pending, key=urgency)
        sites = select_sites(bit)
        if not sites:
            sys.exit(f"eco1_edit: no spare cluster can drive the set register {bit} from within reach of its in_set net")
        iterm, point, here = pending.pop(bit)
        site = sites[0][1]
        field_in = to_select[f"force_set{bit}"]
        home = field_home[f"force_set{bit}"]
        if distance(spares.centre(home), spares.centre(site)) > 450.0:
            middle = ((spares.centre(home)[0] + spares.centre(site)[0]) / 2,
                      (spares.centre(home)[1] + spares.centre(site)[1]) / 2)
            relay = None
            for name in sorted(spares.clusters, key=lambda name: distance(spares.centre(name), middle)):
                spares.focus = [name]
                if name not in held and spares.free("buf_"):
                    relay = name
                    break
            spares.focus = []
            if relay is None:
                sys.exit(f"eco1_edit: no spare buffer is left between force_set{bit} and its select")
            field_in = in_cluster(relay, "buf_", {"A": field_in}, f"force_set{bit}_relay")
        # An in_set net that cannot carry the branch to the select reaches it through a spare
        # buffer beside its own wires
        zero_in = iterm.getNet()
        if sites[0][0] <= 0:
            # Another net of in_set's buffer chain may have room where the one at the register
            # has none
            zero_in = netlist.find(f"in_set[{bit}]", [("port", f"in_set[{bit}]")], lambda x: x,
                                   spares.centre(site), margin)
        if margin(zero_in, spares.centre(site)) <= 0:
            shapes = load_rule.wire_shapes(zero_in, dbu)
            best = None
            for name in spares.clusters:
                spares.focus = [name]
                has_buffer = name not in held and spares.free("buf_")
                spares.focus = []
                if not has_buffer or not shapes:
                    continue
                spare = margin(zero_in, spares.centre(name))
                if spare > 0 and (best is None or distance(spares.centre(name), spares.centre(site)) < best[0]):
                    best = (distance(spares.centre(name), spares.centre(site)), name)
            if best is None:
                # The estimate here still counts the branch that the net loses to the set
                # register; the load rule reads the trimmed layout and judges the net there
                print(f"eco1_edit: in_set[{bit}]: no net of its chain has room on the edit's estimate; "
                      f"{zero_in.getName()} is tapped, for the load rule to judge after trimming")
            else:
                zero_in = in_cluster(best[1], "buf_", {"A": zero_in}, f"in_set{bit}_buffer")
        spares.focus = [site]
        selected = spares.select_strong(force, field_in, zero_in, spares.centre(site), f"set{bit}_select")
        spares.focus = []
        spares.connect(iterm, selected)

    touched = list(flops.values()) + list(read_data.values()) + set_register

    # Move the revision from ID bit 8 to bit 9
    # Bit 8's next state holds the ID term as the B pair of an a221o; tying one of its pins
    # low removes the term, and bit 9 gains it as an OR.
    here9 = spares.centre(term_home[9])
    id_select = netlist.find("read_pending & !read_captured & read_word[9:2,0] == 0",
                             [read_pending, read_captured, read_word[0]] + read_word[2:],
                             lambda p, c, w0, *b: int(p and not c and not w0 and not any(b)), here9, margin)
    word_bit1_low = netlist.find("!read_word[1]", [read_word[1]], lambda a: 1 - a, here9, margin)
    bit8_gate = netlist.driver(read_data[8].findITerm("D").getNet()).getInst()
    pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in bit8_gate.getITerms() if iterm.isInputSignal()}
    found = {pin: net.getName() for pin, net in pins.items()}
    id_order = [read_pending, read_captured, read_word[0]] + read_word[2:]
    same = [netlist.table(pins.get(pin), id_order) == netlist.table(id_select, id_order) for pin in ("B1", "B2")]
    low = [netlist.table(pins.get(pin), [read_word[1]]) == 0b01 for pin in ("B1", "B2")]
    if "a221o" not in bit8_gate.getMaster().getName() or not (same[0] and low[1] or same[1] and low[0]):
        sys.exit(f"eco1_edit: ID bit 8's next state is not an a221o with the ID term on B1 and B2: {found}")
    bit9 = read_data[9]
    spares.connect(bit9.findITerm("D"), make_term(9, id_select, word_bit1_low, "read_data9_d"))
    # Tie the pin whose net runs below via3, so that its new routing leaves the upper masks alone
    tie_cluster = spares.used[flops["set_force"].getName()]
    tied = "B2" if not netlist.upper(pins["B2"]) or netlist.upper(pins["B1"]) else "B1"
    spares.connect(bit8_gate.findITerm(tied), spares.tie(tie_cluster))
    print(f"eco1_edit: ID bit 8: {bit8_gate.getName()}/{tied} tied low")

    # Report and check the reach of a free cluster from every register touched
    used_clusters = sorted(set(spares.used.values()))
    free_clusters = [name for name in spares.clusters if name not in used_clusters]
    beyond = []
    for inst in touched:
        here = netlist.place(inst)
        near = [name for name in free_clusters if distance(spares.centre(name), here) <= REACH_UM]
        if not near:
            beyond.append(plain(inst.getName()))
    print(f"eco1_edit: {len(spares.used)} spare cells of clusters {', '.join(used_clusters)} used; "
          f"touched registers with no whole free cluster within {REACH_UM:g} um: {' '.join(beyond) or 'none'}")
    if args.touched_out:
        with open(args.touched_out, "w") as handle:
            handle.write("".join(inst.getName() + "\n" for inst in touched))
    if beyond:
        sys.exit(f"eco1_edit: {len(beyond)} touched registers have no whole free cluster within {REACH_UM:g} um")

    # Free the changed nets of their wires and write the result
    # A tapped net keeps every pin that it had and gains loads. With --tapped it keeps its
    # wires, and only a branch from its new loads to them is routed, as a metal-only change
    # normally does; every other changed net loses its wires and is routed again whole.
    changed = sorted(spares.changed)
    tapped = {}
    trimmed = set()
    if args.trim:
        # A net that loses pins keeps its wires here, and trim_def.py takes off the branches to
        # the lost pins; one that also gains loads is tapped on what remains
        with open(args.trim, "w") as handle:
            for name in changed:
                net = block.findNet(name)
                if name in spares.created or name not in spares.lost or net.getWire() is None:
                    continue
                trimmed.add(name)
                new = set((i.getInst().getName(), i.getMTerm().getName()) for i in spares.gained.get(name, []))
                kept = [i for i in net.getITerms() if (i.getInst().getName(), i.getMTerm().getName()) not in new]
                for state, iterms in (("kept", kept), ("lost", spares.lost_pins[name])):
                    for iterm in iterms:
                        box = iterm.getBBox()
                        macro = "macro" if iterm.getInst().getMaster().isBlock() else "cell"
                        handle.write(f"{name} {iterm.getInst().getName()}/{iterm.getMTerm().getName()} {state} {macro} "
                                     f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        print(f"eco1_edit: {len(trimmed)} nets that lose pins keep their wires to be trimmed")
    if args.tapped:
        for name in changed:
            net = block.findNet(name)
            if name in spares.created or net.getWire() is None or name not in spares.gained:
                continue
            if name in spares.lost and name not in trimmed:
                continue
            if any(iterm.getInst().getMaster().isBlock() for iterm in spares.gained.get(name, [])):
                continue
            tapped[name] = spares.gained[name]
        with open(args.tapped, "w") as handle:
            for name in sorted(tapped):
                loads = " ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in tapped[name])
                handle.write(f"{name} {loads}\n")
        print(f"eco1_edit: {len(tapped)} tapped nets keep their wires for a branch to their new loads: "
              f"{' '.join(sorted(tapped)) or 'none'}")
    with open(args.changed, "w") as handle:
        for name in changed:
            handle.write(name + "\n")
    upper = [name for name in changed if name not in tapped and name not in trimmed
             and netlist.upper(block.findNet(name))]
    print(f"eco1_edit: {len(upper)} changed nets routed again whole had wires on via3 or met4, whose masks "
          f"their new routing changes: {' '.join(upper) if upper else 'none'}")
    for name in changed:
        if name in tapped or name in trimmed:
            continue
        net = block.findNet(name)
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        net.setWireOrdered(False)
    print(f"eco1_edit: {len(changed)} nets changed, listed in {args.changed}")
    with open(args.used, "w") as handle:
        for name in sorted(spares.used):
            handle.write(f"{name} {spares.roles.get(name, '')}\n")
    design.writeDb(args.out_odb)
    odb.write_def(block, args.out_def)


main()
