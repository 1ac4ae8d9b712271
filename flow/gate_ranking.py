#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import re
import statistics
import sys
from pathlib import Path

import area_budget as area
import check_floorplan as floorplan
import power_budget as power

GATE_CELL = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
MACRO = re.compile(r"^RM_")
SUBTREE = re.compile(r"^(clkbuf_\w+|clk_core_delay\d+)$")
TREE_KIND = "clock-tree buffers and delay cells"
ADDED_KINDS = ("hold buffers", "repair buffers")
QUIET = 0.002                     # Q transitions per clock transition of a quiet flip-flop, at most
AREA_EDGE = 0.5                   # um2
POWER_EDGE = 0.01                 # share of a power budget line


def fail(message):
    sys.exit(f"gate ranking: {message}")


def power_name(name):
    return power.plain(area.plain(name))


# SYNTHESIZED NETLIST
# Synthesis keeps each group as a module and flattens the rest. The netlist is
# flattened here to one bit per net, with a group's nets named after the
# group's instance and its ports joined to the nets of the instance's
# connections, as the layout names them.
MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxzXZ_]+|[\w$]+|[\[\]{}:,]")


class Module:
    def __init__(self, body):
        self.ranges = {}
        self.directions = {}
        for kind, high, low, net in DECLARATION.findall(body):
            net = area.plain(net).strip()
            if high:
                self.ranges[net] = (int(high), int(low))
            if kind != "wire":
                self.directions[net] = kind
        self.instances = [(cell, area.plain(name).strip(), CONNECTION.findall(connections))
                          for cell, name, connections in INSTANCE.findall(body)
                          if cell not in ("input", "output", "inout", "wire", "module")]

    def bits(self, net):
        if net not in self.ranges:
            return [net]
        high, low = self.ranges[net]
        step = -1 if high >= low else 1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]

    def expression(self, text):
        """The bits of a connection, most significant first."""
        tokens = TOKEN.findall(text)
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0]]))[2:].zfill(int(width))
                bits += [f"constant {digit}" for digit in digits[-int(width):]]
                index += 1
                continue
            name = area.plain(token).strip()
            if index + 1 < len(tokens) and tokens[index + 1] == "[" and not token.startswith("\\"):
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            bits += self.bits(name)
            index += 1
        return bits


class Netlist:
    def __init__(self, path, top, lef):
        text = open(path).read()
        modules = {match.group(1): Module(match.group(3)) for match in MODULE.finditer(text)}
        if top not in modules:
            fail(f"{path} has no module {top}")
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        top_module = modules[top]
        for port, direction in top_module.directions.items():
            (self.inputs if direction == "input" else self.outputs).update(top_module.bits(port))
        self.elaborate(modules, top_module, "", {})
        for name, (master, pins) in self.cells.items():
            if master not in lef.pins:
                fail(f"no LEF gives {master} ({name})")
            for pin, net in pins.items():
                direction = lef.pins[master].get(pin)
                if direction == "OUTPUT":
                    if net in self.drivers:
                        fail(f"net {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
                else:
                    fail(f"pin {pin} of {master} has no direction")

    def elaborate(self, modules, module, prefix, ports):
        def net(bit):
            return bit if bit.startswith("constant") else ports.get(bit, prefix + bit)
        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                joined = {}
                for port, text in connections:
                    formal = child.bits(port)
                    actual = [net(bit) for bit in module.expression(text)]
                    if len(formal) != len(actual):
                        fail(f"{prefix}{name}: port {port} has {len(formal)} bits, its connection {len(actual)}")
                    joined.update(zip(formal, actual))
                self.elaborate(modules, child, f"{prefix}{name}/", joined)
                continue
            pins = {}
            for pin, text in connections:
                bits = module.expression(text)
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    pins.update((f"{pin}[{len(bits) - 1 - index}]", net(bit)) for index, bit in enumerate(bits))
            self.cells[prefix + name] = (cell, pins)

    def fanout(self, name):
        return sum(len(self.loads[net]) + (net in self.outputs) for pin, net in self.cells[name][1].items()
                   if self.drivers.get(net) == (name, pin))


def enable_cone(netlist, gate):
    """The cells that feed the gate's enable and nothing else, and the cone's sources by kind."""
    pins = netlist.cells[gate][1]
    if "GATE" not in pins:
        fail(f"{gate} has no enable connected")
    remaining = {}
    members = []
    sources = collections.defaultdict(set)
    stack = [pins["GATE"]]
    while stack:
        net = stack.pop()
        if net.startswith("constant"):
            sources["constants"].add(net)
            continue
        if net not in netlist.drivers:
            if net in netlist.inputs:
                sources["ports"].add(net)
                continue
            fail(f"the enable cone of {gate} reaches net {net}, which nothing drives")
        cell, _pin = netlist.drivers[net]
        master = netlist.cells[cell][0]
        if FLOP.match(master) or MACRO.match(master) or master == GATE_CELL:
            sources["registers"].add(cell)
            continue
        if cell not in remaining:
            remaining[cell] = netlist.fanout(cell)
        remaining[cell] -= 1
        if remaining[cell] == 0:
            members.append(cell)
            stack += [net for pin, net in netlist.cells[cell][1].items() if (cell, pin) != netlist.drivers.get(net)]
    sources["shared cells"] = {cell for cell, count in remaining.items() if count > 0}
    return members, {kind: len(cells) for kind, cells in sources.items()}


# LAYOUT
class Layout:
    def __init__(self, def_path, netlist_path):
        lefs = [area.CELL_LEF, area.SRAM_LEF / f"{floorplan.LEVELS['dcol']['macro']}.lef"]
        self.lef = floorplan.Lef(lefs)
        self.level = area.Level("dcol", def_path, self.lef, area.macro_classes(lefs),
                                area.read_netlist(netlist_path, "dcol"))
        self.design = self.level.design
        self.names = {area.plain(name): name for name in self.design.components}
        self.pin_nets = {}
        for net, connections in self.design.nets.items():
            for component, pin in connections:
                self.pin_nets[(component, pin)] = net

    def classify(self):
        self.level.classify()
        if self.level.unclassified:
            named = ", ".join(f"{name} ({count})" for name, count in self.level.unclassified.most_common(5))
            fail(f"{sum(self.level.unclassified.values())} cells of the layout are of no kind: {named}")

    def master(self, name):
        return self.design.components[name]["master"]

    def area(self, name):
        return self.level.area(self.master(name))

    def kind(self, name):
        return self.level.kinds[name][0]

    def sinks(self, net):
        """The input pins on a net: (cell or 'PIN', pin)."""
        found = []
        for component, pin in self.design.nets.get(net, []):
            if component == "PIN":
                if self.design.pins.get(pin, {}).get("direction") != "INPUT":
                    found.append(("PIN", pin))
            elif self.lef.pins[self.master(component)].get(area.plain(pin)) != "OUTPUT":
                found.append((component, area.plain(pin)))
        return found

    def fanout(self, name):
        return sum(len(self.level.loads.get(net, [])) for net in self.level.outputs.get(name, []))

    def added(self, name):
        """Whether a stage of the layout added the cell to the logic: repair and hold buffers, rebuilt cones."""
        kind = self.kind(name)
        return kind in ADDED_KINDS or kind == "logic" and area.plain(name) not in self.level.synthesized


def layout_enable(layout, gate, synthesized):
    """The enable's cells in the layout: the synthesized cone's cells that the layout holds, and the cells
    that repair and hold fixing put into it, found as the layout's cone through such cells alone."""
    members = [layout.names[name] for name in synthesized if name in layout.names]
    taken_out = [name for name in synthesized if name not in layout.names]
    inside = set(members)
    remaining = {}
    added = []
    stack = [layout.pin_nets[(gate, "GATE")]]
    while stack:
        net = stack.pop()
        drivers = [cell for cell in layout.level.drivers.get(net, []) if cell != "PIN"]
        if not drivers:
            continue
        cell = drivers[0]
        if cell not in inside and not layout.added(cell):
            continue
        if cell not in remaining:
            remaining[cell] = layout.fanout(cell)
        remaining[cell] -= 1
        if remaining[cell] == 0:
            if cell not in inside:
                added.append(cell)
            stack += layout.level.inputs.get(cell, [])
    return members + added, added, taken_out


def gated_tree(layout, gate):
    """The tree builder's buffers and the delay cells behind a gate, and the flip-flops at its leaves."""
    net = layout.pin_nets.get((gate, "GCLK"))
    if net is None:
        fail(f"{area.plain(gate)} drives no net")
    cells, flops = [], []
    stack = [net]
    while stack:
        net = stack.pop()
        for cell, pin in layout.sinks(net):
            if cell == "PIN":
                fail(f"the gated clock of {area.plain(gate)} reaches the port {pin}")
            master = layout.master(cell)
            if FLOP.match(master) and pin == "CLK":
                flops.append(cell)
            elif SUBTREE.match(area.leaf(area.plain(cell))) and layout.kind(cell) == TREE_KIND:
                cells.append(cell)
                stack += layout.level.outputs[cell]
            else:
                fail(f"the gated clock of {area.plain(gate)} reaches {area.plain(cell)}/{pin} ({master}),"
                     " neither a flip-flop's clock nor a tree buffer")
    if not flops:
        fail(f"no flip-flop behind {area.plain(gate)}")
    return cells, flops


def plain_tree(layout, port):
    """The clock tree from the port up to the gates' clock pins and the flip-flops behind no gate."""
    if port not in layout.design.pins:
        fail(f"the layout has no port {port}")
    cells, gates, flops, macros = [], [], [], []
    stack = [layout.design.pins[port]["net"]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in layout.sinks(net):
            master = layout.master(cell) if cell != "PIN" else ""
            if master == GATE_CELL and pin == "CLK":
                gates.append(cell)
            elif FLOP.match(master) and pin == "CLK":
                flops.append(cell)
            elif MACRO.match(master) and pin.endswith("_CLK"):
                macros.append(cell)
            elif cell != "PIN" and layout.kind(cell) == TREE_KIND:
                cells.append(cell)
                stack += layout.level.outputs[cell]
            else:
                fail(f"the clock from {port} reaches {area.plain(cell)}/{pin} ({master}) on the way to the gates")
    return cells, gates, flops, macros


# POWER INPUTS
def wire_caps(path):
    """Each net's wire capacitance (pF) from a parasitics file without pin capacitance."""
    names = {}
    caps = {}
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN_FLOW") and '"PIN_CAP NONE"' not in line:
                fail(f"{path} counts pin capacitance in its nets")
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                if words:
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                caps[area.plain(names.get(words[1], words[1])).replace("|", "/")] = float(words[2])
    if not caps:
        fail(f"no nets in {path}")
    return caps


class Liberty:
    def __init__(self, path):
        self.text = open(path).read()
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", self.text)
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", self.text)
        if not voltage or not unit:
            fail(f"{path} gives no supply voltage or no capacitance in pF")
        self.voltage = float(voltage.group(1))
        self.cells = {}

    def pin_cap(self, cell, pin):
        """A pin's capacitance (pF), the mean of rise and fall where both are given."""
        if cell not in self.cells:
            start = re.search(rf'\n\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', self.text)
            if not start:
                fail(f"the Liberty has no cell {cell}")
            end = re.search(r'\n\s*cell\s*\(', self.text[start.end():])
            self.cells[cell] = self.text[start.end():start.end() + (end.start() if end else len(self.text))]
        body = self.cells[cell]
        match = re.search(rf'\n\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{(.*?)\n\s*(timing|internal_power|\}})', body, re.S)
        if not match:
            fail(f"the Liberty gives no pin {pin} of {cell}")
        values = dict(re.findall(r"\b(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([\d.eE+-]+)", match.group(1)))
        if "rise_capacitance" in values and "fall_capacitance" in values:
            return (float(values["rise_capacitance"]) + float(values["fall_capacitance"])) / 2
        if "capacitance" not in values:
            fail(f"the Liberty gives no capacitance for {cell}/{pin}")
        return float(values["capacitance"])


def run_inputs(run):
    """The standard cell Liberty and the typical parasitics that the run's power check read."""
    script = (run / "power/power.tcl").read_text()
    libraries = re.search(r'set ::so::libs \[list "([^"]+)"', script)
    parasitics = re.search(r'set ::so::spef "([^"]+)"', script)
    if not libraries or not parasitics:
        fail(f"{run}/power/power.tcl names no Liberty or no parasitics")
    for path in (libraries.group(1), parasitics.group(1)):
        if not Path(path).is_file():
            fail(f"the run's power check read {path}, which is gone")
    return Liberty(libraries.group(1)), wire_caps(parasitics.group(1))


def same_inputs(run, files):
    """Stops unless the run was made from exactly these files, by the hashes in its report."""
    recorded = json.loads((run / "report.json").read_text())["inputs"]
    for suffix, path in files.items():
        keys = [key for key in recorded if key.endswith(suffix)]
        if len(keys) != 1:
            fail(f"the run's report names no single input {suffix}")
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        if digest != recorded[keys[0]]:
            fail(f"{path} is not the {keys[0]} that the run read")


class Power:
    def __init__(self, run, liberty, caps):
        self.rows = {name: (cell, internal, switching, leakage)
                     for name, cell, internal, switching, leakage in power.read_instances(run / "power/instances.tsv")}
        self.activity = power.read_activity(run / "activity/activity.tcl")
        figures = json.loads((run / "report.json").read_text())["figures"]
        self.total_mw = power.figure_value(figures["power_mw"])
        self.liberty = liberty
        self.caps = caps
        if not self.rows or not self.activity:
            fail("the run's instance table or activity is empty")
        listed = sum(internal + switching + leakage for _cell, internal, switching, leakage in self.rows.values())
        if abs(listed * 1e3 - self.total_mw) > POWER_EDGE * self.total_mw:
            fail(f"the instance table adds to {listed * 1e3:.3f} mW, the run gives {self.total_mw:.3f} mW")

    def row(self, name):
        key = power_name(name)
        if key not in self.rows:
            fail(f"the instance table has no {key}")
        return self.rows[key]

    def total(self, name):
        _cell, internal, switching, leakage = self.row(name)
        return internal + switching + leakage

    def rate(self, name, pin):
        return self.pin_activity(name, pin)[0]

    def duty(self, name, pin):
        return self.pin_activity(name, pin)[1]

    def pin_activity(self, name, pin):
        key = f"{power_name(name)}.{pin}"
        if key not in self.activity:
            fail(f"the activity has no pin {key}")
        return self.activity[key]

    def switching_energy(self, layout, net):
        """Energy of one transition of a net (J): half its capacitance, wire and pins, times the supply squared."""
        wire = self.caps.get(area.plain(net))
        if wire is None:
            fail(f"the parasitics have no net {area.plain(net)}")
        pins = sum(self.liberty.pin_cap(layout.master(cell), pin) for cell, pin in layout.sinks(net) if cell != "PIN")
        return 0.5 * (wire + pins) * 1e-12 * self.liberty.voltage ** 2

    def pin_energy(self, layout, name, pin):
        """Energy of one transition of a pin's own capacitance (J)."""
        return 0.5 * self.liberty.pin_cap(layout.master(name), pin) * 1e-12 * self.liberty.voltage ** 2


# RANKING
UNITS = {"u_end": "column end", "u_queue": "queue"}


def kind_of(name):
    match = re.fullmatch(r"g_group\[(\d+)\]\.u_group/(\w+)\.u_gate", name)
    if match:
        return f"group {match.group(2)}", f"g_group[{match.group(1)}]"
    match = re.fullmatch(r"(u_end|u_queue)\.(u_\w+)\.u_gate", name)
    if match:
        return f"{UNITS[match.group(1)]} {match.group(2)}", name
    fail(f"{name} is named as no gate of the partition")


def state_weight(supply, flop):
    """Share of time in which the clock pin's state-dependent power applies (data equal to output, or
    output low in reset), with the pins' duties taken as independent, as the power check takes them."""
    data, output, reset, scan = (supply.duty(flop, pin) for pin in ("D", "Q", "RESET_B", "SCE"))
    return reset * (1 - scan) * (data * output + (1 - data) * (1 - output)) + (1 - reset) * (1 - output)


def clock_pin_energy(layout, supply, clock_rate):
    """Internal energy (J) per clock transition at a scan flip-flop's clock pin: a part that every
    transition costs and a part weighted by the state. Both are fitted to the flip-flops clocked at half
    the full rate or more whose output hardly moves, whose internal power is that of the clock pin alone."""
    points = []
    for name, component in layout.design.components.items():
        if not FLOP.match(component["master"]):
            continue
        if not SCAN_FLOP.match(component["master"]):
            fail(f"{area.plain(name)} is a {component['master']}, whose clock pin states are not known here")
        clock = supply.rate(name, "CLK")
        if clock >= clock_rate / 2 and supply.rate(name, "Q") <= QUIET * clock:
            points.append((state_weight(supply, name), supply.row(name)[1] / clock))
    spread = sum(1 for weight, _energy in points if weight < 0.75)
    if len(points) < 100 or spread < 5:
        fail(f"{len(points)} quiet flip-flops, {spread} of them mostly with data apart from output,"
             " are too few to give the clock pin energy")
    mean_weight = statistics.fmean(weight for weight, _energy in points)
    mean_energy = statistics.fmean(energy for _weight, energy in points)
    slope = (sum((weight - mean_weight) * (energy - mean_energy) for weight, energy in points)
             / sum((weight - mean_weight) ** 2 for weight, _energy in points))
    fixed = mean_energy - slope * mean_weight
    residual = statistics.fmean((energy - fixed - slope * weight) ** 2 for weight, energy in points) ** 0.5
    return fixed, slope, {"flops": len(points), "apart": spread, "residual_fj": residual * 1e15}


def rank(args):
    layout = Layout(args.def_file, args.netlist)
    synthesized = Netlist(args.netlist, "dcol", layout.lef)

    # GATES
    gates = sorted(name for name, (master, _pins) in synthesized.cells.items() if master == GATE_CELL)
    placed = sorted(area.plain(name) for name, component in layout.design.components.items()
                    if component["master"] == GATE_CELL)
    if len(gates) != args.gates:
        fail(f"the synthesized netlist holds {len(gates)} clock gates, not {args.gates}")
    lost = sorted(set(gates) - set(placed))
    if lost:
        fail(f"the layout has no gate {', '.join(lost)}")
    if len(placed) != len(gates):
        extra = ", ".join(sorted(set(placed) - set(gates)))
        fail(f"the layout holds {len(placed)} clock gates, synthesis {len(gates)}: {extra}")
    layout.classify()

    # CLOCK TREES
    tree_cells, reached, ungated, macros = plain_tree(layout, args.clock)
    if sorted(area.plain(gate) for gate in reached) != gates:
        fail(f"the clock reaches {len(reached)} gate pins, not the {len(gates)} gates once each")
    trees = {gate: gated_tree(layout, layout.names[gate]) for gate in gates}
    owner = collections.Counter(tree_cells)
    for cells, _flops in trees.values():
        owner.update(cells)
    line = [name for name, (kind, *_rest) in layout.level.kinds.items() if kind == TREE_KIND]
    twice = [area.plain(name) for name, count in owner.items() if count > 1]
    missed = [area.plain(name) for name in line if name not in owner]
    line_area = sum(layout.area(name) for name in line)
    plain_area = sum(layout.area(name) for name in tree_cells)
    gated_area = sum(layout.area(name) for cells, _flops in trees.values() for name in cells)
    if twice or missed or abs(plain_area + gated_area - line_area) > AREA_EDGE:
        fail(f"the gated trees ({gated_area:.1f} um2) and the tree in front of the gates ({plain_area:.1f} um2)"
             f" do not make the area budget's clock-tree line ({line_area:.1f} um2); in two trees:"
             f" {', '.join(twice[:5]) or 'none'}; in none: {', '.join(missed[:5]) or 'none'}")
    gate_line = sum(layout.area(name) for name, (kind, *_rest) in layout.level.kinds.items() if kind == "clock gates")
    gate_area = sum(layout.area(layout.names[gate]) for gate in gates)
    if abs(gate_line - gate_area) > AREA_EDGE:
        fail(f"the gates take {gate_area:.1f} um2, the area budget's clock gate line {gate_line:.1f} um2")

    # FLIP-FLOPS
    # The layout's trace is checked against the power budget's own, which
    # follows the routed netlist back from each flip-flop to its gate.
    instances, drivers = power.read_netlist(args.routed_netlist)
    behind = collections.defaultdict(set)
    for name, (cell, pins) in instances.items():
        if power.FLOP.match(cell):
            port, gate = power.clock_source(pins.get("CLK"), instances, drivers, {args.clock})
            if port is None:
                fail(f"the clock of {name} in {args.routed_netlist} reaches no port")
            if gate:
                behind[gate].add(name)
    for gate, (_cells, flops) in trees.items():
        traced = {power_name(flop) for flop in flops}
        if traced != behind.get(power_name(gate), set()):
            fail(f"{gate}: the layout puts {len(traced)} flip-flops behind it, the routed netlist"
                 f" {len(behind.get(power_name(gate), set()))}")
    flop_count = sum(1 for component in layout.design.components.values() if FLOP.match(component["master"]))
    gated_flops = sum(len(flops) for _cells, flops in trees.values())
    if gated_flops + len(ungated) != flop_count:
        fail(f"{gated_flops} flip-flops behind gates and {len(ungated)} behind none, of {flop_count}")

    # ENABLES
    enables = {}
    for gate in gates:
        cone, sources = enable_cone(synthesized, gate)
        enables[gate] = (sources, *layout_enable(layout, layout.names[gate], cone))

    # POWER INPUTS
    same_inputs(args.run, {"dcol/final.def": args.def_file, "synth/dcol/netlist.v": args.netlist})
    liberty, caps = run_inputs(args.run)
    supply = Power(args.run, liberty, caps)

    # POWER OF THE TREES
    # Every tree cell's power is the instance table's, so the trees must add up
    # to the power budget's clock tree line.
    pattern = re.compile(dict(power.LINES["dcol"])["clock tree"])
    budget_line = sum(internal + switching + leakage for name, (_cell, internal, switching, leakage) in supply.rows.items()
                      if pattern.search(name))
    traced = sum(supply.total(name) for name in owner)
    if abs(traced - budget_line) > POWER_EDGE * budget_line:
        fail(f"the trees' cells use {traced * 1e3:.3f} mW, the power budget's clock tree line {budget_line * 1e3:.3f} mW")

    clock_rate = supply.activity.get(args.clock, (0.0, 0.0))[0]
    if clock_rate <= 0:
        fail(f"no activity on {args.clock}")
    fixed_energy, state_energy, fit = clock_pin_energy(layout, supply, clock_rate)
    buffer_energy = collections.defaultdict(list)
    for cells, _flops in trees.values():
        for cell in cells:
            rate = supply.rate(cell, "A")
            if rate > 0:
                buffer_energy[layout.master(cell)].append(supply.row(cell)[1] / rate)

    # The estimate of a net's switching energy is held against the instance
    # table on every gated net that toggled.
    agreement = []
    for gate, (cells, _flops) in trees.items():
        for driver, pin in [(layout.names[gate], "GCLK")] + [(cell, "X") for cell in cells]:
            rate = supply.rate(driver, pin)
            if rate > 0:
                energy = sum(supply.switching_energy(layout, net) for net in layout.level.outputs[driver])
                agreement.append(supply.row(driver)[2] / (energy * rate))
    estimates = collections.Counter()

    records = []
    for gate in gates:
        name = layout.names[gate]
        cells, flops = trees[gate]
        gated_rate = supply.rate(name, "GCLK")
        if abs(supply.rate(name, "CLK") - clock_rate) > 1e-6 * clock_rate:
            fail(f"{gate} is clocked at {supply.rate(name, 'CLK'):.4g} transitions per second, {args.clock} at {clock_rate:.4g}")
        open_share = gated_rate / clock_rate
        closed = 1.0 - open_share
        for flop in flops:
            if abs(supply.rate(flop, "CLK") - gated_rate) > 1e-6 * clock_rate:
                fail(f"{area.plain(flop)} is not clocked at the rate of {gate}")

        # SAVING
        # A tree cell saves its dynamic power at full rate times the closed
        # share. The instance table gives it at the gated rate, so it is scaled
        # up. The gate's output net counts with the tree, because it would be
        # clocked at full rate without the gate. A tree that never toggled on
        # the workload is estimated instead: its nets from the parasitics and
        # the pins' capacitance, its cells' internal energy from the same
        # cells behind the other gates.
        pin_energy = sum(fixed_energy + state_energy * state_weight(supply, flop) for flop in flops)
        flop_saving = pin_energy * clock_rate * closed
        tree_saving = 0.0
        drivers_of = [(name, "GCLK")] + [(cell, "X") for cell in cells]
        for driver, pin in drivers_of:
            _cell, internal, switching, _leakage = supply.row(driver)
            if driver == name:
                internal = 0.0
            rate = supply.rate(driver, pin)
            if rate > 0:
                tree_saving += (internal + switching) * (clock_rate - rate) / rate
                continue
            estimates["tree cells at no rate"] += 1
            energy = sum(supply.switching_energy(layout, net) for net in layout.level.outputs[driver])
            if driver != name:
                same = buffer_energy.get(layout.master(driver))
                if not same:
                    fail(f"no toggling {layout.master(driver)} behind another gate to estimate {area.plain(driver)}")
                energy += statistics.median(same)
            tree_saving += energy * clock_rate * closed
        # The instance table books the gate's clock pin to the gating buffer
        # that drives it, so the pin is added from its capacitance.
        _cell, gate_internal, _switching, gate_leakage = supply.row(name)
        clock_pin = supply.pin_energy(layout, name, "CLK") * clock_rate
        gate_cost = gate_internal + gate_leakage + clock_pin
        sources, enable, added, taken_out = enables[gate]
        enable_cost = sum(supply.total(cell) for cell in enable)
        saving = flop_saving + tree_saving - gate_cost - enable_cost

        kind, label = kind_of(gate)
        areas = {"gate": layout.area(name), "enable": sum(layout.area(cell) for cell in enable),
                 "tree": sum(layout.area(cell) for cell in cells)}
        records.append({
            "gate": gate, "kind": kind, "label": label, "flops": len(flops), "open": open_share,
            "cells": {"enable": len(enable), "added": len(added), "taken_out": len(taken_out), "tree": len(cells)},
            "sources": dict(sources), "area": areas, "total_area": sum(areas.values()),
            "power_uw": {"flops": flop_saving * 1e6, "tree": tree_saving * 1e6, "gate": gate_cost * 1e6,
                         "clock_pin": clock_pin * 1e6, "enable": enable_cost * 1e6},
            "saving_uw": saving * 1e6, "per_um2": saving * 1e9 / sum(areas.values()),
            "estimated_tree": any(supply.rate(driver, pin) == 0 for driver, pin in drivers_of),
        })
    for place, record in enumerate(sorted(records, key=lambda record: -record["per_um2"]), 1):
        record["rank"] = place

    return {
        "inputs": {"def": str(args.def_file), "netlist": str(args.netlist), "routed_netlist": str(args.routed_netlist),
                   "run": str(args.run)},
        "clock_rate": clock_rate, "clock_pin_fj": {"fixed": fixed_energy * 1e15, "state": state_energy * 1e15, **fit},
        "gate_pin_cap_ff": liberty.pin_cap(GATE_CELL, "CLK") * 1e3, "voltage": liberty.voltage,
        "checks": {"tree_line_um2": line_area, "gated_trees_um2": gated_area, "plain_tree_um2": plain_area,
                   "plain_tree_cells": len(tree_cells), "gate_line_um2": gate_line, "flops": flop_count,
                   "gated_flops": gated_flops, "ungated_flops": len(ungated), "macro_clock_pins": len(macros),
                   "tree_line_mw": budget_line * 1e3, "run_mw": supply.total_mw},
        "estimates": dict(estimates),
        "switching_agreement": {"nets": len(agreement), "median": statistics.median(agreement),
                                "least": min(agreement), "most": max(agreement)},
        "gates": records,
    }


# REPORT
COLUMNS = ["flip-flops", "open", "gate um2", "enable um2", "tree um2", "um2", "clock pins saved uW", "tree saved uW",
           "gate uses uW", "enable uses uW", "saving uW", "nW per um2", "rank"]


def figures(records):
    count = len(records)
    total_area = sum(record["total_area"] for record in records)
    saving = sum(record["saving_uw"] for record in records)
    places = sorted(record["rank"] for record in records)
    return [area.number(sum(record["flops"] for record in records)),
            f"{100 * sum(record['open'] for record in records) / count:.1f}%",
            *(area.number(sum(record["area"][part] for record in records), 1) for part in ("gate", "enable", "tree")),
            area.number(total_area, 1),
            *(area.number(sum(record["power_uw"][part] for record in records), 1) for part in ("flops", "tree", "gate", "enable")),
            area.number(saving, 1), area.number(1e3 * saving / total_area),
            str(places[0]) if count == 1 else f"{places[0]} to {places[-1]}"]


def report(ranking, out):
    kinds = collections.defaultdict(list)
    for record in sorted(ranking["gates"], key=lambda record: record["label"]):
        kinds[record["kind"]].append(record)

    def density(records):
        return sum(record["saving_uw"] for record in records) / sum(record["total_area"] for record in records)
    order = sorted(kinds, key=lambda kind: -density(kinds[kind]))

    def own(records):
        saving = sum(record["saving_uw"] for record in records)
        return area.number(1e3 * saving / sum(record["area"]["gate"] + record["area"]["enable"] for record in records))
    lines = area.table("Clock gates by kind, best saving per um2 first", ["kind", "gates"] + COLUMNS + ["nW per um2 of gate and enable"],
                       [[f"``{kind}``", str(len(kinds[kind]))] + figures(kinds[kind]) + [own(kinds[kind])] for kind in order]
                       + [["all", str(len(ranking["gates"]))] + figures(ranking["gates"]) + [own(ranking["gates"])]])
    rows = []
    for kind in order:
        records = kinds[kind]
        if len(records) > 1:
            rows += [[f"``{record['label']}``"] + figures([record]) for record in records]
            rows.append([f"``{kind}``, all"] + figures(records))
        else:
            rows.append([f"``{kind}``"] + figures(records))
    lines += area.table("Every clock gate, by kind", ["gate"] + COLUMNS, rows)
    poorest = sorted(ranking["gates"], key=lambda record: -record["rank"])[:10]
    lines += area.table("The ten poorest gates", ["rank", "gate", "flip-flops", "open", "um2", "saving uW", "nW per um2"],
                        [[str(record["rank"]), f"``{record['gate']}``", str(record["flops"]), f"{100 * record['open']:.1f}%",
                          area.number(record["total_area"], 1), area.number(record["saving_uw"], 1),
                          area.number(record["per_um2"])] for record in poorest])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="The partition's clock gates ranked by power saved per um2.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the partition's routed DEF")
    parser.add_argument("--netlist", type=Path, required=True, help="the partition's synthesized netlist")
    parser.add_argument("--routed-netlist", type=Path, required=True, help="the partition's final netlist")
    parser.add_argument("--run", type=Path, required=True, help="the partition's sign-off folder, with the power check")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--gates", type=int, default=65, help="clock gates that the partition must hold")
    parser.add_argument("--json", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    inputs = [args.def_file, args.netlist, args.routed_netlist, args.run / "report.json",
              args.run / "power/instances.tsv", args.run / "power/power.tcl", args.run / "activity/activity.tcl"]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"no file {', '.join(missing)}")
    ranking = rank(args)
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(ranking, indent=1))
    report(ranking, args.out)
    poorest = max(ranking["gates"], key=lambda record: record["rank"])
    checks = ranking["checks"]
    print(f"gate ranking: {len(ranking['gates'])} gates, {checks['gated_flops']} flip-flops behind them;"
          f" gated trees {checks['gated_trees_um2']:,.1f} um2 and the rest {checks['plain_tree_um2']:,.1f} um2"
          f" make the clock-tree line's {checks['tree_line_um2']:,.1f} um2; poorest {poorest['gate']}"
          f" at {poorest['per_um2']:.0f} nW per um2 -> {args.out}")


if __name__ == "__main__":
    main()
