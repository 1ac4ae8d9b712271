#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

import check_floorplan as floorplan

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = KIT / "sg13g2_sram/lef"
EDGE = 0.5                        # um2 between the budget's utilization area and the floorplan check's

# KINDS
# In table order, each with whether the floorplan check's utilization counts it
KINDS = [
    ("logic", True),
    ("flip-flops", True),
    ("clock gates", True),
    ("tie cells", True),
    ("port cells", True),
    ("clock-tree buffers and delay cells", True),
    ("hold buffers", True),
    ("scan enable and test mode trees", True),
    ("repair buffers", True),
    ("repair upsizing", True),
    ("antenna diodes", False),
    ("fill", False),
    ("tap", True),
    ("decap", False),
    ("endcap", True),
    ("macros", True),
    ("partitions", True),
]
COUNTED = {kind for kind, counted in KINDS if counted}
APART = ("fill", "tap", "decap", "endcap", "macros", "partitions")

# FLOW NAMES
# A cell that a stage adds is told by the last part of its name, after the
# partition's group hierarchy, as the scripts of flow/dcol, flow/dcb,
# flow/common and release 1.2's ECO stage name them:
# - input<N> and output<N>, the port buffers of both clock tree stages
# - <port>_released and <port>_polarity, release 1.1's first cells that the
#   top's clock tree stage puts back from release 1.3 on
# - clk_core_*, clk_bx_* and clk_ring_*, the trunk, taps, gating buffers and
#   delay chains of both clock tree stages, clkbuf_* from the tree builder,
#   and <gate>_u_gate_leaf<N> beside the top's gates while it had them
# - hold<N> from hold repair
# - rebuffer, fanout, load_slew, max_length, split and wire with a number
#   from design and setup repair, and eco_leaf_<N> from the ECO stage
# - remap<N>, cones that setup repair built anew in place of synthesized logic
# - eco_<N>, the ECO stage's copy of the reference netlist's _<N>_
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
RELEASED = re.compile(r"^(.+)_(released|polarity)$")
CLOCK_TREE = re.compile(r"^(clk_(core|bx|ring)_\w+|clkbuf_\w+|\w+_u_gate_leaf\d+)$")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^((rebuffer|fanout|load_slew|max_length|split|wire)\d+|eco_leaf_\d+)$")
REBUILT = re.compile(r"^remap\d+$")
ECO_CELL = re.compile(r"^eco_(\d+)$")

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
TREE_PORTS = ("scan_en_i", "test_mode_i")
SCAN_TWINS = dict(re.findall(r"(sg13g2_\w+)\s+(sg13g2_s\w+)", (ROOT / "flow/common/scan_cells.tcl").read_text()))

# UNITS
# The RTL's instances, from the start of a hierarchical name. Cells without
# one take the unit of the named cells that their outputs reach.
UNITS = {
    "dcol": ["g_group[0]", "g_group[1]", "g_group[2]", "g_group[3]", "g_group[4]", "g_group[5]",
             "g_group[6]", "g_group[7]", "u_arb", "u_end", "u_queue", "dcol"],
    "dcb": ["u_rst_sync", "u_bx_counter", "u_bx_track", "u_trig_capture", "u_trig_fifo", "u_trig_ctrl",
            "u_evt_merge", "u_evt_format", "u_out_buf", "u_cfg_ring", "u_cfg_active", "dcb"],
}
UNIT_NAME = re.compile(r"^(g_group\[\d+\]|u_[a-z0-9_]+?)(\.u_group/|[./])")
SHARED = "shared"
OWN_ROWS = {"clock-tree buffers and delay cells": "clock trees", "port cells": "ports",
            "scan enable and test mode trees": "scan enable and test mode trees"}


def plain(name):
    return name.replace("\\", "")


def leaf(name):
    return name.rsplit("/", 1)[-1]


# LEF
def macro_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                macro = None
    return classes


# SYNTHESIZED NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)^endmodule", re.M | re.S)


def read_netlist(path, top):
    """Every leaf cell of the netlist by its flat name, with the hierarchy joined by '/'."""
    modules = {}
    for match in MODULE.finditer(open(path).read()):
        body = match.group(2)
        body = body[body.index(";") + 1:]
        modules[match.group(1)] = [(cell, plain(name).strip()) for cell, name in INSTANCE.findall(body)
                                   if cell not in ("module", "input", "output", "inout", "wire", "assign")]
    if top not in modules:
        sys.exit(f"area budget: {path} has no module {top}")
    cells = {}
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for cell, name in modules[module]:
            if cell in modules:
                pending.append((cell, f"{prefix}{name}/"))
            else:
                cells[prefix + name] = cell
    return cells


# LEVEL
class Level:
    def __init__(self, name, def_path, lef, classes, netlist, eco_netlist=None, partition=None):
        self.name = name
        self.lef = lef
        self.classes = classes
        self.synthesized = netlist
        self.eco = eco_netlist or {}
        self.partition = partition
        self.design = floorplan.Def(def_path)
        self.path = def_path
        unknown = sorted({c["master"] for c in self.design.components.values()} - set(lef.size))
        if unknown:
            sys.exit(f"area budget: {def_path} places masters that no LEF gives: {', '.join(unknown[:5])}")
        self.connect()

    def area(self, master):
        width, height = self.lef.size[master]
        return width * height

    # CONNECTIONS
    def connect(self):
        self.outputs = collections.defaultdict(list)    # cell -> nets that it drives
        self.inputs = collections.defaultdict(list)     # cell -> nets that it reads
        self.drivers = collections.defaultdict(list)    # net -> driving cells, "PIN" for an input port
        self.loads = collections.defaultdict(list)      # net -> loading cells, "PIN" for an output port
        self.port_nets = set()
        for net, connections in self.design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_nets.add(net)
                    direction = self.design.pins.get(pin, {}).get("direction")
                    (self.drivers if direction == "INPUT" else self.loads)[net].append("PIN")
                    continue
                master = self.design.components[component]["master"]
                direction = self.lef.pins.get(master, {}).get(plain(pin))
                if direction == "OUTPUT":
                    self.outputs[component].append(net)
                    self.drivers[net].append(component)
                else:
                    self.inputs[component].append(net)
                    self.loads[net].append(component)

    def port_trees(self):
        """Buffers and inverters behind the scan enable and test mode ports."""
        cells = set()
        pending = [self.design.pins[port]["net"] for port in TREE_PORTS if port in self.design.pins]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load != "PIN" and TREE_CELL.match(self.design.components[load]["master"]):
                    cells.add(load)
                    pending.extend(self.outputs.get(load, []))
        return cells

    def on_port(self, name):
        """Whether a cell sits on a port's net, or behind hold buffers that hold repair put in front of it."""
        pending = [name]
        seen = set()
        while pending:
            cell = pending.pop()
            seen.add(cell)
            for net in self.inputs[cell] + self.outputs[cell]:
                if net in self.port_nets:
                    return True
                pending += [other for other in self.loads[net] + self.drivers[net]
                            if other != "PIN" and other not in seen and HOLD.match(leaf(plain(other)))]
        return False

    # KINDS
    def classify(self):
        """Each cell's kind, with the growth of an upsized cell apart: name -> (kind, area, growth kind, growth)."""
        trees = self.port_trees()
        self.kinds = {}
        self.unclassified = collections.Counter()
        for name, component in self.design.components.items():
            master = component["master"]
            area = self.area(master)
            kind, base = self.kind_of(name, master, trees)
            if kind is None:
                self.unclassified[re.sub(r"\d+", "N", plain(name))] += 1
                continue
            growth = 0.0
            growth_kind = None
            if base is not None and base != master:
                growth = area - self.area(base)
                area -= growth
                growth_kind = "scan enable and test mode trees" if name in trees else "repair upsizing"
            self.kinds[name] = (kind, area, growth_kind, growth)

    def kind_of(self, name, master, trees):
        """The kind, and the master from synthesis where the cell has one."""
        cell_class = self.classes.get(master, "")
        short = leaf(plain(name))
        if self.partition and master == self.partition:
            return "partitions", None
        if cell_class.startswith("BLOCK"):
            return "macros", None
        if cell_class == "CORE SPACER":
            return ("decap" if master.startswith("sg13g2_decap") else "fill"), None
        if cell_class == "CORE WELLTAP":
            return "tap", None
        if cell_class.startswith("ENDCAP"):
            return "endcap", None
        if cell_class == "CORE ANTENNACELL":
            return "antenna diodes", None
        if TIE.match(master):
            return "tie cells", None
        if PORT_BUFFER.match(short) and self.on_port(name):
            return "port cells", None
        released = RELEASED.match(short)
        if released and released.group(1) in self.design.pins:
            return "port cells", None
        if CLOCK_TREE.match(short):
            return "clock-tree buffers and delay cells", None
        if HOLD.match(short):
            return "hold buffers", None
        if REPAIR.match(short):
            return ("scan enable and test mode trees" if name in trees else "repair buffers"), None
        base = self.synthesized.get(plain(name))
        eco = ECO_CELL.match(short)
        if base is None and eco:
            base = self.eco.get(f"_{eco.group(1)}_")
        if base is not None:
            if FLOP.match(master):
                return ("flip-flops", SCAN_TWINS.get(base, base)) if FLOP.match(base) else (None, None)
            if GATE.match(master):
                return ("clock gates", base) if GATE.match(base) else (None, None)
            return "logic", base
        if REBUILT.match(short) and not FLOP.match(master) and not GATE.match(master):
            return "logic", None
        return None, None

    # UNITS
    def name_unit(self, name):
        match = UNIT_NAME.match(plain(name))
        if match:
            return match.group(1)
        kind = self.kinds[name][0]
        if kind in ("logic", "flip-flops", "clock gates") and not re.fullmatch(r"_\d+_", plain(name)) \
                and not ECO_CELL.match(plain(name)) and not REBUILT.match(plain(name)):
            return self.name
        return None

    def attribute(self):
        """Each cell's unit: by name, else by the named cells that its outputs reach, else by those that drive it."""
        anchors = {}
        boundary = set()
        for name, (kind, *_rest) in self.kinds.items():
            if kind in APART and kind != "macros" or kind in OWN_ROWS:
                boundary.add(name)
            else:
                unit = self.name_unit(name)
                if unit is not None:
                    anchors[name] = unit
        self.units = {}
        self.unit_method = collections.Counter()
        memo = {True: {}, False: {}}
        for name, (kind, area, growth_kind, growth) in self.kinds.items():
            if kind in ("fill", "tap", "decap", "endcap", "partitions"):
                continue
            if kind in OWN_ROWS:
                self.units[name] = OWN_ROWS[kind]
                continue
            if name in anchors:
                self.units[name] = anchors[name]
                if kind != "macros":
                    self.unit_method["by name"] += area + growth
                continue
            # A diode reads its net, and the cells on that net decide.
            ahead = self.inputs[name] if kind == "antenna diodes" else self.outputs[name]
            forward = set().union(*(self.reach(net, True, anchors, boundary, memo) for net in ahead))
            backward = set().union(*(self.reach(net, False, anchors, boundary, memo) for net in self.inputs[name]))
            if len(forward) == 1:
                unit = next(iter(forward))
            elif len(backward) == 1 and backward <= (forward or backward):
                unit = next(iter(backward))
            else:
                unit = SHARED
            self.units[name] = unit
            self.unit_method["shared" if unit == SHARED else "by connection"] += area + growth

    def reach(self, net, forward, anchors, boundary, memo):
        """Units of the named cells beyond a net, through cells that have none."""
        table = memo[forward]
        far = self.loads if forward else self.drivers
        onward = self.outputs if forward else self.inputs
        opened = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in table:
                stack.pop()
                continue
            cells = [cell for cell in far.get(current, []) if cell != "PIN" and cell not in boundary]
            if current not in opened:
                opened.add(current)
                stack.extend(further for cell in cells if cell not in anchors for further in onward.get(cell, [])
                             if further not in table and further not in opened)
                continue
            units = set()
            for cell in cells:
                if cell in anchors:
                    units.add(anchors[cell])
                else:
                    for further in onward.get(cell, []):
                        units |= table.get(further, frozenset())
            table[current] = frozenset(units)
            stack.pop()
        return table[net]

    # SUMS
    def summary(self, partition_counted=0.0):
        kinds = {kind: [0, 0.0] for kind, _ in KINDS}
        stems = {}
        upsized = {"cells": 0, "grown": 0.0, "shrunk": 0.0}
        for name, (kind, area, growth_kind, growth) in self.kinds.items():
            kinds[kind][0] += 1
            kinds[kind][1] += area
            stem = stems.setdefault(kind, {}).setdefault(stem_of(name, kind), [0, 0.0])
            stem[0] += 1
            stem[1] += area
            if growth_kind:
                kinds[growth_kind][1] += growth
                upsized["cells"] += 1
                upsized["grown" if growth > 0 else "shrunk"] += growth
        total = sum(self.area(c["master"]) for c in self.design.components.values())
        added = sum(area for _, area in kinds.values())
        if abs(added - total) > EDGE:
            sys.exit(f"area budget: the kinds of {self.name} add to {added:.1f} um2, the DEF's cells to {total:.1f} um2")

        # UTILIZATION
        # As the floorplan check measures it: every cell but fill, decap and
        # diodes, the macros, and a partition by its own such contents, over
        # the box of the rows, macros and partitions.
        boxes = [m["um"] for m in floorplan.placed_macros(self.design, self.lef, floorplan.LEVELS[self.name]["macro"])]
        if self.partition:
            boxes += [m["um"] for m in floorplan.placed_macros(self.design, self.lef, self.partition)]
        core = self.design.core(boxes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        counted = sum(area for kind, (_, area) in kinds.items() if kind in COUNTED and kind != "partitions")
        counted += kinds["partitions"][0] * partition_counted
        check = floorplan.counted_area(self.design, self.lef, {self.partition: partition_counted} if self.partition else None)
        if abs(check - counted) > EDGE:
            sys.exit(f"area budget: {self.name} counts {counted:.1f} um2 for utilization, the floorplan check {check:.1f} um2")

        units = {}
        buffers = {}
        for name, unit in self.units.items():
            kind, area, growth_kind, growth = self.kinds[name]
            row = units.setdefault(unit, collections.Counter())
            row[kind] += area
            row["cells"] += 1
            if growth_kind:
                row[growth_kind] += growth
            if kind in ("hold buffers", "repair buffers"):
                key = f"{unit} {stem_of(name, kind)}"
                buffers[key] = buffers.get(key, 0.0) + area

        # Synthesized cells that the layout no longer holds: buffers that
        # repair took out and cones that it rebuilt.
        placed = {plain(name) for name in self.design.components}
        cells = {name: master for name, master in self.synthesized.items()
                 if not self.classes.get(master, "").startswith("BLOCK") and master != self.partition}
        removed = [master for name, master in cells.items() if name not in placed]
        return {
            "def": str(self.path),
            "kinds": kinds,
            "stems": stems,
            "upsized": upsized,
            "total": total,
            "core": [round(value, 3) for value in core],
            "core_area": core_area,
            "counted": counted,
            "utilization": counted / core_area,
            "units": {unit: dict(row) for unit, row in units.items()},
            "buffers": buffers,
            "unit_method": dict(self.unit_method),
            "synthesized": [len(cells), sum(self.area(master) for master in cells.values())],
            "removed": [len(removed), sum(self.area(master) for master in removed)],
        }


def stem_of(name, kind):
    """The stage's name for a cell, without its number, or 'synthesized'."""
    short = leaf(plain(name))
    if kind in ("logic", "flip-flops", "clock gates") and not ECO_CELL.match(short) and not REBUILT.match(short):
        return "synthesized"
    if kind in APART or kind in ("tie cells", "antenna diodes"):
        return kind
    if short.startswith("clkbuf_"):
        return "clkbuf"
    released = RELEASED.match(short)
    if released:
        return f"<port>_{released.group(2)}"
    return re.sub(r"(_?\d+)+$", "", re.sub(r"_u_gate_leaf\d+$", "_u_gate_leaf", short))


# MEASURE
def measure(args):
    lefs = [CELL_LEF] + [SRAM_LEF / f"{floorplan.LEVELS[level]['macro']}.lef" for level in ("dcol", "dcb")]
    inputs = lefs + [args.dcol_lef, args.dcol_def, args.dcol_netlist, args.dcb_def, args.dcb_netlist]
    missing = [str(path) for path in inputs + ([args.dcb_eco_netlist] if args.dcb_eco_netlist else [])
               if not Path(path).is_file()]
    if missing:
        sys.exit(f"area budget: no file {', '.join(missing)}")
    lef = floorplan.Lef(lefs + [args.dcol_lef])
    classes = macro_classes(lefs + [args.dcol_lef])
    partition = floorplan.LEVELS["dcb"]["partition"]

    eco = read_netlist(args.dcb_eco_netlist, "dcb") if args.dcb_eco_netlist else None
    levels = [Level("dcol", args.dcol_def, lef, classes, read_netlist(args.dcol_netlist, "dcol")),
              Level("dcb", args.dcb_def, lef, classes, read_netlist(args.dcb_netlist, "dcb"), eco, partition)]
    unclassified = 0
    for level in levels:
        level.classify()
        count = sum(level.unclassified.values())
        unclassified += count
        named = ", ".join(f"{name} ({number})" for name, number in level.unclassified.most_common(10))
        print(f"area budget: {args.release} {level.name}: {len(level.kinds)} cells classified, {count} unclassified"
              + (f": {named}" if count else ""), flush=True)
    if unclassified:
        sys.exit(f"area budget: {unclassified} cells unclassified in release {args.release}")

    for level in levels:
        level.attribute()
    budget = {"release": args.release, "levels": {}}
    budget["levels"]["dcol"] = levels[0].summary()
    budget["levels"]["dcb"] = levels[1].summary(budget["levels"]["dcol"]["counted"])
    return budget


# REPORT
def block_kinds(budget):
    """The block's cells by kind: the top's own and each partition's contents."""
    top = budget["levels"]["dcb"]["kinds"]
    count = top["partitions"][0]
    partition = budget["levels"]["dcol"]["kinds"]
    return {kind: [top[kind][0] + count * partition[kind][0], top[kind][1] + count * partition[kind][1]]
            for kind, _ in KINDS if kind != "partitions"}


def table(title, header, rows):
    lines = [f".. csv-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   " + ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in row))
    return lines + [""]


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def change(value, digits=0):
    return "0" if round(value, digits) == 0 else f"{value:+,.{digits}f}"


def points(kind, grown, core_area):
    if kind == "partitions":
        return "(by contents)"
    return change(100 * grown / core_area, 3) if kind in COUNTED else "(not counted)"


def kind_table(title, before, after, core_area, labels):
    rows = []
    for kind, _ in KINDS:
        if kind not in after:
            continue
        (cells_before, area_before), (cells_after, area_after) = before[kind], after[kind]
        if kind == "partitions" and not (cells_before or cells_after):
            continue
        shown = "-" if kind == "repair upsizing" else None
        rows.append([kind, shown or number(cells_before), number(area_before), shown or number(cells_after),
                     number(area_after), change(area_after - area_before),
                     points(kind, area_after - area_before, core_area)])
    total_before = sum(area for _, area in before.values())
    total_after = sum(area for _, area in after.values())
    rows.append(["total", number(sum(cells for cells, _ in before.values())), number(total_before),
                 number(sum(cells for cells, _ in after.values())), number(total_after),
                 change(total_after - total_before), ""])
    header = ["kind", f"cells {labels[0]}", f"um2 {labels[0]}", f"cells {labels[1]}", f"um2 {labels[1]}",
              "change um2", "change, points of core"]
    return table(title, header, rows)


UNIT_COLUMNS = [("logic", ["logic"]), ("flip-flops", ["flip-flops"]), ("clock gates", ["clock gates"]),
                ("hold", ["hold buffers"]), ("repair", ["repair buffers", "repair upsizing"]),
                ("diodes", ["antenna diodes"])]


def unit_table(title, level, before, after, labels):
    units = UNITS[level] + ["shared", "clock trees", "scan enable and test mode trees", "ports"]
    rows = []
    for unit in units + sorted((set(before) | set(after)) - set(units)):
        first, second = before.get(unit, {}), after.get(unit, {})

        def area(row):
            return sum(value for key, value in row.items() if key not in ("cells", "macros"))
        if not (area(first) or area(second)):
            continue
        rows.append([f"``{unit}``" if unit in UNITS[level] else unit, number(area(first)), number(area(second)),
                     change(area(second) - area(first))]
                    + [change(sum(second.get(kind, 0.0) - first.get(kind, 0.0) for kind in kinds))
                       for _, kinds in UNIT_COLUMNS])
    header = ["unit", f"um2 {labels[0]}", f"um2 {labels[1]}", "change"] + [f"of which {name}" for name, _ in UNIT_COLUMNS]
    return table(title, header, rows)


def stem_table(title, before, after, labels):
    rows = []
    for kind, _ in KINDS:
        names = sorted(set(before["stems"].get(kind, {})) | set(after["stems"].get(kind, {})))
        for name in names:
            if name in ("synthesized", kind) or kind in APART:
                continue
            first = before["stems"].get(kind, {}).get(name, [0, 0.0])
            second = after["stems"].get(kind, {}).get(name, [0, 0.0])
            rows.append([kind, f"``{name}``", number(first[0]), number(first[1]), number(second[0]), number(second[1]),
                         change(second[1] - first[1])])
    header = ["kind", "name", f"cells {labels[0]}", f"um2 {labels[0]}", f"cells {labels[1]}", f"um2 {labels[1]}", "change"]
    return table(title, header, rows)


def over_target(labels, before, after, target, partition=None, count=1):
    """What a level's utilization over its target consists of, in um2 and points of its core."""
    core_area = after["core_area"]
    rows = [[f"release {labels[0]} against the target", change(before["counted"] - target * core_area),
             change(100 * (before["counted"] / core_area - target), 3)]]
    parts = [("", before["kinds"], after["kinds"], 1)]
    if partition:
        parts = [("partitions: ", partition[0]["kinds"], partition[1]["kinds"], count),
                 ("top: ", before["kinds"], after["kinds"], 1)]
    for prefix, first, second, times in parts:
        for kind, counted in KINDS:
            if not counted or kind == "partitions":
                continue
            grown = times * (second[kind][1] - first[kind][1])
            if abs(grown) >= 0.5:
                rows.append([prefix + kind, change(grown), change(100 * grown / core_area, 3)])
    rows.append([f"release {labels[1]} against the target", change(after["counted"] - target * core_area),
                 change(100 * (after["counted"] / core_area - target), 3)])
    return rows


def report(args):
    budgets = [json.loads(path.read_text()) for path in args.budget]
    before, after = budgets
    labels = [before["release"], after["release"]]
    lines = []

    rows = []
    for level in ("dcol", "dcb"):
        first, second = before["levels"][level], after["levels"][level]
        target = floorplan.LEVELS[level]["utilization"]
        rows.append([f"``{level}``", number(second["core_area"]), f"{target:.0%}", number(first["counted"]),
                     f"{first['utilization']:.2%}", number(second["counted"]), f"{second['utilization']:.2%}",
                     change(100 * (second["utilization"] - target), 2)])
    lines += table("Utilization as the floorplan check measures it",
                   ["level", "core um2", "target", f"counted um2 {labels[0]}", labels[0], f"counted um2 {labels[1]}",
                    labels[1], f"points over the target, {labels[1]}"], rows)

    partition = before["levels"]["dcol"], after["levels"]["dcol"]
    top = before["levels"]["dcb"], after["levels"]["dcb"]
    lines += kind_table("The partition, one instance", partition[0]["kinds"], partition[1]["kinds"],
                        partition[1]["core_area"], labels)
    lines += kind_table("The top's own cells, partitions at their outline", top[0]["kinds"], top[1]["kinds"],
                        top[1]["core_area"], labels)
    lines += kind_table("The block, with the four partitions' contents", block_kinds(before), block_kinds(after),
                        top[1]["core_area"], labels)

    count = top[1]["kinds"]["partitions"][0]
    rows = over_target(labels, *partition, floorplan.LEVELS["dcol"]["utilization"])
    lines += table("The partition against its target", ["line", "um2", "points of core"], rows)
    rows = over_target(labels, *top, floorplan.LEVELS["dcb"]["utilization"], partition, count)
    lines += table(f"The block against its target, each partition line {count} times", ["line", "um2", "points of core"], rows)

    lines += unit_table("The partition's units (um2, macros aside)", "dcol", partition[0]["units"], partition[1]["units"], labels)
    lines += unit_table("The top's units (um2, macros aside)", "dcb", top[0]["units"], top[1]["units"], labels)
    lines += stem_table("The partition's cells added in layout, by the name that their stage gives", *partition, labels)
    lines += stem_table("The top's cells added in layout, by the name that their stage gives", *top, labels)

    for level, title in (("dcol", "The partition's"), ("dcb", "The top's")):
        first, second = before["levels"][level]["buffers"], after["levels"][level]["buffers"]
        rows = [[f"``{key.split()[0]}``" if key.split()[0] in UNITS[level] else key.split()[0], f"``{key.split()[1]}``",
                 number(first.get(key, 0.0)), number(second.get(key, 0.0)), change(second.get(key, 0.0) - first.get(key, 0.0))]
                for key in sorted(set(first) | set(second), key=lambda key: (-abs(second.get(key, 0.0) - first.get(key, 0.0)), key))
                if abs(second.get(key, 0.0) - first.get(key, 0.0)) >= args.least]
        lines += table(f"{title} hold and repair buffers by unit and name, changes of {args.least:.0f} um2 and more",
                       ["unit", "name", f"um2 {labels[0]}", f"um2 {labels[1]}", "change"], rows)

    rows = []
    for release, budget in zip(labels, budgets):
        for level in ("dcol", "dcb"):
            data = budget["levels"][level]
            method = data["unit_method"]
            rows.append([release, f"``{level}``", number(data["synthesized"][0]), number(data["synthesized"][1]),
                         number(data["removed"][0]), number(data["removed"][1]), number(data["upsized"]["cells"]),
                         change(data["upsized"]["grown"]), change(data["upsized"]["shrunk"]),
                         number(method.get("by name", 0.0)), number(method.get("by connection", 0.0)),
                         number(method.get("shared", 0.0))])
    lines += table("Synthesis, sizing and the units' sources",
                   ["release", "level", "synthesized cells", "synthesized um2", "taken out", "um2 taken out",
                    "resized", "um2 grown", "um2 shrunk", "unit by name um2", "unit by connection um2", "shared um2"], rows)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"area budget: tables of releases {labels[0]} and {labels[1]} in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Cell area of a release's routed levels by kind and unit.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("measure", help="one release's budget as JSON")
    run.add_argument("--release", required=True)
    run.add_argument("--dcol-def", type=Path, required=True)
    run.add_argument("--dcol-netlist", type=Path, required=True, help="the partition's synthesized netlist")
    run.add_argument("--dcol-lef", type=Path, required=True, help="the partition's abstract")
    run.add_argument("--dcb-def", type=Path, required=True)
    run.add_argument("--dcb-netlist", type=Path, required=True, help="the top's synthesized netlist")
    run.add_argument("--dcb-eco-netlist", type=Path, help="the reference netlist of an ECO stage, for its eco_<N> cells")
    run.add_argument("--out", type=Path, required=True)
    tables = commands.add_parser("report", help="two releases' budgets side by side, as tables")
    tables.add_argument("--budget", type=Path, nargs=2, required=True, help="the earlier release's first")
    tables.add_argument("--least", type=float, default=200.0, help="smallest change of a buffer line shown, um2")
    tables.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.command == "report":
        report(args)
        return
    budget = measure(args)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(budget, indent=1))
    for name in ("dcol", "dcb"):
        level = budget["levels"][name]
        print(f"area budget: {args.release} {name}: {level['total']:,.0f} um2 of cells, {level['counted']:,.0f} um2"
              f" counted, utilization {level['utilization']:.2%}")


if __name__ == "__main__":
    main()
