#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"

# TARGETS
# After routing the utilization holds half a point either side of the target.
# A placed layout still lacks its clock tree, hold buffers, port buffers and
# later repairs, which added 1.5 points to the partition and 1.8 to the block
# in the first routed pass, so at placement it may lie up to 3 points below.
ROUTED_TOLERANCE = 0.005
PLACED_SHORTFALL = 0.03
ASPECT_TOLERANCE = 0.10
CHAIN_BALANCE = 0.10
CLOCK_PIN_SPREAD = 0.05           # share of the die width either side of the middle
EDGE = 0.01                       # um
RAIL_OVERHANG = 0.22              # the kit's cells' supply rails reach this far past their outline
VIA_REACH = 1.0                   # the widest via's reach from its centre, TopVia2 included
SYNC_FIRST_STAGE = re.compile(r"(^|[./])meta(\\?\[|\$)")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap|antennanp)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")

LEVELS = {
    "dcol": {
        "utilization": 0.53,      # a point above the block, for its empty channels, band and keep-out
        "aspect": 2.92,           # core height over width
        "chains": 2,
        "macro": "RM_IHPSG13_2P_256x32_c2_bm_bist",
        "macro_count": 2,
    },
    "dcb": {
        "utilization": 0.52,
        "aspect": 1 / 1.2,
        "chains": 11,
        "macro": "RM_IHPSG13_1P_256x64_c2_bm_bist",
        "macro_count": 2,
        "partition": "dcol",
        "partition_count": 4,
        "channel": 30.0,
        "keepout": (1 / 8, 1 / 10),
        "west_pins": re.compile(r"^ring_\w+_i$"),
        "east_pins": re.compile(r"^ring_\w+_o$"),
    },
}


# DEF AND LEF READING

def tokens(path):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            yield from line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
            if line.lstrip().startswith("END "):
                yield ";"


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


class Lef:
    def __init__(self, paths):
        self.layers = []
        self.width = {}
        self.cells = set()
        self.size = {}
        self.pins = {}
        self.signal_rects = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        use = None
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[:2] == ["TYPE", "ROUTING"] and macro is None and layer:
                    self.layers.append(layer)
                elif words[0] == "WIDTH" and macro is None and layer in self.layers and layer not in self.width:
                    self.width[layer] = float(words[1])
                elif words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                    self.signal_rects[macro] = []
                elif macro and words[:2] == ["CLASS", "CORE"]:
                    self.cells.add(macro)
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use == "SIGNAL":
                    self.signal_rects[macro].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def pin_side(self, macro, orient):
        """Edge of the placed macro that holds its signal pins."""
        width, height = self.size[macro]
        rects = self.signal_rects[macro]
        x = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
        y = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
        placed = {
            "N": (x, y, width, height), "S": (width - x, height - y, width, height),
            "FN": (width - x, y, width, height), "FS": (x, height - y, width, height),
            "W": (height - y, x, height, width), "E": (y, width - x, height, width),
            "FW": (y, x, height, width), "FE": (height - y, width - x, height, width),
        }[orient]
        px, py, pw, ph = placed
        gaps = {"west": px, "east": pw - px, "south": py, "north": ph - py}
        return min(gaps, key=gaps.get)


class Def:
    def __init__(self, path):
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.net_layers = set()
        self.segments = []
        section = None
        for words in statements(path):
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) == 2 and section:
                section = None
                continue
            if section is None:
                if head == "UNITS":
                    self.dbu = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif head == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    self.rows.append((x, y, x + count * step))
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                self.special_layers.update(self.wire_layers(words))
                self.segments += self.wire_segments(words)
        scale = 1 / self.dbu
        self.die = tuple(v * scale for v in self.die)

    def component(self, words):
        name, master = words[1], words[2]
        status = orient = None
        x = y = 0.0
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y = float(words[index + 2]) / self.dbu, float(words[index + 3]) / self.dbu
                orient = words[index + 5]
        self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    def pin(self, words):
        name = words[1]
        entry = {"layers": [], "rects": [], "use": "SIGNAL", "direction": None, "net": None}
        index = 0
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                numbers = [float(w) / self.dbu for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
                entry["layers"].append(words[index + 1])
                entry["rects"].append(numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["x"] = float(words[index + 2]) / self.dbu
                entry["y"] = float(words[index + 3]) / self.dbu
                entry["orient"] = words[index + 5]
            index += 1
        self.pins[name] = entry

    def net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections
        self.net_layers.update(self.wire_layers(words[index:]))
        self.segments += self.wire_segments(words[index:])

    @staticmethod
    def wire_layers(words):
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
                layers.add(words[index + 1])
        return layers

    def wire_segments(self, words):
        """Each wire path as segments in um (a lone point as a segment of no length), each with
        its layer and its width where the DEF gives one."""
        segments = []
        points = []
        routing = False
        layer = width = None
        for index, word in enumerate(words + ["NEW"]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                if len(points) == 1:
                    segments.append((points[0], points[0], layer, None))
                segments += [(a, b, layer, width) for a, b in zip(points, points[1:])]
                points = []
                routing = True
                layer = words[index + 1] if index + 1 < len(words) else None
                following = words[index + 2] if index + 2 < len(words) else ""
                width = float(following) / self.dbu if re.fullmatch(r"\d+", following) else None
            elif routing and word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                x, y = words[index + 1], words[index + 2]
                if not re.fullmatch(r"-?\d+|\*", x) or not re.fullmatch(r"-?\d+|\*", y):
                    continue
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / self.dbu,
                               last[1] if y == "*" else float(y) / self.dbu))
        return segments

    def core(self, macro_boxes):
        """Bounding box of the rows and macros, in um."""
        heights = sorted({y for _, y, _ in self.rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        boxes = [(x0, y, x1, y + row_height) for x0, y, x1 in self.rows]
        boxes = [tuple(v / self.dbu for v in box) for box in boxes] + list(macro_boxes)
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


# CHECKS

class Check:
    def __init__(self):
        self.failures = []

    def expect(self, rule, condition, message):
        if not condition:
            self.failures.append(f"{rule}: {message}")
        return condition

    def note(self, rule, message):
        print(f"{rule}: {message}")


def placed_pin_box(pin):
    x0, y0, x1, y1 = pin["rects"][0]
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }[pin["orient"]]
    return (pin["x"] + turned[0], pin["y"] + turned[1], pin["x"] + turned[2], pin["y"] + turned[3])


def bus_index(name, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
    return int(match[1]) if match else None


def counted_area(design, lef, partition_area=None):
    """Cells and macros, without fill, decap or antenna cells; a partition counts by its own contents."""
    area = 0.0
    for component in design.components.values():
        master = component["master"]
        if NOT_COUNTED.match(master):
            continue
        if partition_area is not None and master in partition_area:
            area += partition_area[master]
            continue
        width, height = lef.size[master]
        area += width * height
    return area


def check_utilization(check, design, lef, core, partition_area, level, routed):
    cell_area = counted_area(design, lef, partition_area)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / core_area
    target = LEVELS[level]["utilization"]
    low = target - (ROUTED_TOLERANCE if routed else PLACED_SHORTFALL)
    high = target + ROUTED_TOLERANCE
    stage = "routed" if routed else "placed"
    check.note("utilization", f"{utilization:.2%} of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
               f"({cell_area:.0f} um2), {stage}, band {low:.1%} to {high:.1%}")
    check.expect("utilization", low <= utilization <= high,
                 f"{utilization:.2%} lies outside {low:.1%} to {high:.1%} for a {stage} layout")


def check_aspect(check, core, level):
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    target = LEVELS[level]["aspect"]
    check.note("aspect", f"1 by {aspect:.2f}")
    check.expect("aspect", abs(aspect / target - 1) <= ASPECT_TOLERANCE,
                 f"height over width {aspect:.2f} lies more than {ASPECT_TOLERANCE:.0%} from {target:.2f}")


def placed_macros(design, lef, master):
    macros = []
    for name, component in design.components.items():
        if component["master"] != master:
            continue
        width, height = lef.size[master]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["x"], component["y"]
        macros.append({"name": name, "orient": component["orient"], "status": component["status"],
                       "um": (x, y, x + width, y + height)})
    return sorted(macros, key=lambda m: m["um"][0])


def check_dcol_macros(check, macros, lef, core, master):
    if not check.expect("macros", len(macros) == LEVELS["dcol"]["macro_count"],
                        f"{len(macros)} instances of {master}, planned {LEVELS['dcol']['macro_count']}"):
        return
    for macro, wall in zip(macros, ("west", "east")):
        name, box = macro["name"], macro["um"]
        facing = lef.pin_side(master, macro["orient"])
        inward = "east" if wall == "west" else "west"
        check.expect("macros", macro["status"] == "FIXED", f"{name} is {macro['status']}, not FIXED")
        check.expect("macros", macro["orient"] in ("W", "E", "FW", "FE"), f"{name} is not rotated by 90 degrees")
        check.expect("macros", facing == inward, f"{name} has its pins facing {facing}, not {inward}")
        against = abs(box[0] - core[0]) < EDGE if wall == "west" else abs(box[2] - core[2]) < EDGE
        check.expect("macros", against, f"{name} does not stand against the {wall} wall")
        check.expect("macros", abs(box[1] - core[1]) < EDGE, f"{name} does not stand at the south edge of the core")


def check_dcb_macros(check, design, macros, lef, core, master):
    spec = LEVELS["dcb"]
    keepout_x = core[2] - (core[2] - core[0]) * spec["keepout"][0]
    if check.expect("macros", len(macros) == spec["macro_count"],
                    f"{len(macros)} instances of {master}, planned {spec['macro_count']}"):
        for macro in macros:
            name, box = macro["name"], macro["um"]
            facing = lef.pin_side(master, macro["orient"])
            check.expect("macros", macro["status"] == "FIXED", f"{name} is {macro['status']}, not FIXED")
            check.expect("macros", facing == "north", f"{name} has its pins facing {facing}, not north")
            check.expect("macros", abs(box[1] - core[1]) < EDGE, f"{name} does not stand on the south edge")
            check.expect("macros", box[2] <= keepout_x + EDGE, f"{name} reaches east of the keep-out's west edge")
    partitions = sorted((c["x"], name) for name, c in design.components.items() if c["master"] == spec["partition"])
    check.expect("macros", len(partitions) == spec["partition_count"],
                 f"{len(partitions)} partitions, planned {spec['partition_count']}")
    names = [name for _, name in partitions]
    check.expect("macros", names == sorted(names, key=lambda n: int(re.sub(r"\D", "", n) or 0)),
                 f"partitions are not in column order west to east: {names}")
    for (x_left, left), (x_right, right) in zip(partitions, partitions[1:]):
        width = lef.size[spec["partition"]][0]
        gap = x_right - x_left - width
        check.expect("macros", gap <= spec["channel"] + EDGE, f"the channel between {left} and {right} is {gap:.1f} um")


def check_pins(check, design, macros, level):
    die = design.die
    width = die[2] - die[0]
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if "x" not in pin]
    check.expect("pins", not unplaced, f"{len(unplaced)} pins are not placed, such as {unplaced[:3]}")

    def edge(pin):
        box = placed_pin_box(pin)
        if box[3] >= die[3] - EDGE:
            return "north"
        if box[1] <= die[1] + EDGE:
            return "south"
        if box[0] <= die[0] + EDGE:
            return "west"
        if box[2] >= die[2] - EDGE:
            return "east"
        return "inside"

    disc = sorted((bus_index(name, "disc_i"), name) for name in signal if bus_index(name, "disc_i") is not None)
    off_north = [name for _, name in disc if "x" in signal[name] and edge(signal[name]) != "north"]
    check.expect("pins", not off_north, f"{len(off_north)} disc_i pins are off the north edge, such as {off_north[:3]}")
    xs = [signal[name]["x"] for _, name in disc if "x" in signal[name]]
    check.expect("pins", all(a < b for a, b in zip(xs, xs[1:])), "disc_i does not run west to east in bit order")

    keepout = None
    if level == "dcb":
        share_x, share_y = LEVELS["dcb"]["keepout"]
        keepout = (die[2] - width * share_x, die[1], die[2], die[1] + (die[3] - die[1]) * share_y)
    for name, pin in signal.items():
        if "x" not in pin or name.startswith("disc_i"):
            continue
        side = edge(pin)
        box = placed_pin_box(pin)
        if level == "dcb" and LEVELS["dcb"]["west_pins"].match(name):
            check.expect("pins", side == "west", f"{name} is on the {side} edge, not west")
        elif level == "dcb" and LEVELS["dcb"]["east_pins"].match(name):
            check.expect("pins", side == "east" and box[1] >= keepout[3], f"{name} is not on the east edge above the keep-out")
        else:
            check.expect("pins", side == "south", f"{name} is on the {side} edge, not south")
            if level == "dcol" and len(macros) == 2:
                inside = macros[0]["um"][2] < box[0] and box[2] < macros[1]["um"][0]
                check.expect("pins", inside, f"{name} is not between the two macros")
            if keepout:
                check.expect("pins", box[2] <= keepout[0], f"{name} lies in the keep-out")
    # The ring joins the neighbours by abutment, so each input faces its output.
    if level == "dcb":
        for name in signal:
            if not LEVELS["dcb"]["west_pins"].match(name):
                continue
            partner = name[:-2] + "_o"
            if "y" in signal[name] and "y" in signal.get(partner, {}):
                check.expect("pins", abs(signal[name]["y"] - signal[partner]["y"]) < EDGE,
                             f"{name} at y {signal[name]['y']:.2f} um does not face {partner} at y {signal[partner]['y']:.2f} um")
    if "clk_core" in signal and "x" in signal["clk_core"]:
        middle = (die[0] + die[2]) / 2
        check.expect("pins", abs(signal["clk_core"]["x"] - middle) <= CLOCK_PIN_SPREAD * width,
                     f"clk_core stands {signal['clk_core']['x'] - middle:+.1f} um from the middle of the south edge")


def check_keepout(check, design, lef):
    die = design.die
    share_x, share_y = LEVELS["dcb"]["keepout"]
    x0 = die[2] - (die[2] - die[0]) * share_x
    y1 = die[1] + (die[3] - die[1]) * share_y
    inside = []
    for name, component in design.components.items():
        if component["status"] is None:
            continue
        width, height = lef.size.get(component["master"], (0.0, 0.0))
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        overhang = RAIL_OVERHANG if component["master"] in lef.cells else 0.0
        if component["x"] + width > x0 + EDGE and component["y"] - overhang < y1 - EDGE:
            inside.append(name)
    check.expect("keepout", not inside, f"{len(inside)} instances lie in the keep-out, such as {inside[:3]}")

    # A wire reaches half its width past its centre line, and a via at least VIA_REACH.
    def reach(segment):
        start, end, layer, width = segment
        if start == end:
            return max(VIA_REACH, (width or 0.0) / 2)
        return (width if width is not None else lef.width.get(layer, 2 * VIA_REACH)) / 2

    crossing = [segment[:2] for segment in design.segments
                if max(segment[0][0], segment[1][0]) + reach(segment) > x0 + EDGE
                and min(segment[0][1], segment[1][1]) - reach(segment) < y1 - EDGE]
    check.expect("keepout", not crossing, f"{len(crossing)} wires or vias reach into the keep-out, such as {crossing[:2]}")


def check_layers(check, design, lef, level):
    limits = tomllib.loads((ROOT / f"signoff/{level}.limits.toml").read_text())["routing"]
    order = {layer: index for index, layer in enumerate(lef.layers)}
    top = order[limits["top_layer"]]
    top_supply = order[limits["top_supply_layer"]]
    signal_layers = set(design.net_layers)
    for pin in design.pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            signal_layers.update(pin["layers"])
    supply_layers = set(design.special_layers)
    for pin in design.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(pin["layers"])
    high = sorted(layer for layer in signal_layers if order.get(layer, -1) > top)
    check.expect("layers", not high, f"signal wires or pins on {high}, above {limits['top_layer']}")
    high = sorted(layer for layer in supply_layers if order.get(layer, -1) > top_supply)
    check.expect("layers", not high, f"supply wires on {high}, above {limits['top_supply_layer']}")
    if level == "dcol":
        supply_pins = {layer for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
        check.expect("layers", supply_pins == {"TopMetal1"}, f"supply pins on {sorted(supply_pins)}, planned TopMetal1 alone")

    script = ROOT / f"flow/{level}/groute.tcl"
    settings = re.findall(r"set_routing_layers\s+(.*)", script.read_text()) if script.exists() else []
    if check.expect("layers", settings, f"{script.relative_to(ROOT)} sets no routing layers"):
        for upper in re.findall(r"-(?:signal|clock)\s+\S+-(\S+)", " ".join(settings)):
            check.expect("layers", order.get(upper, top + 1) <= top, f"the flow routes up to {upper}, above {limits['top_layer']}")


def driver(design, lef, net):
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pins.get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = design.components[component]["master"]
        if lef.pins.get(master, {}).get(pin) == "OUTPUT":
            return (component, pin)
    return None


def clock_root(design, lef, component, pin_nets, cache):
    net = pin_nets.get((component, "CLK"))
    seen = set()
    while net is not None and net not in seen:
        if net in cache:
            return cache[net]
        seen.add(net)
        source = driver(design, lef, net)
        if source is None:
            root = None
            break
        if source[0] == "PIN":
            root = source[1]
            break
        master = design.components[source[0]]["master"]
        through = "CLK" if "CLK" in lef.pins[master] else "A" if "A" in lef.pins[master] else None
        if not re.match(r"^sg13g2_(buf|inv|dlygate|slgcp|lgcp)", master) or through is None:
            root = f"logic at {source[0]}"
            break
        net = pin_nets.get((source[0], through))
    else:
        root = None
    for visited in seen:
        cache[visited] = root
    return root


def check_scan(check, design, lef, level):
    pin_nets = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_nets[connection] = net
    scan_flops = {name for name, c in design.components.items() if c["master"].startswith("sg13g2_sdf")}
    partitions = {name for name, c in design.components.items() if c["master"] == LEVELS[level].get("partition")}
    expected = LEVELS[level]["chains"]

    # Repair and hold buffers may stand between two links of a chain.
    def followers(net, depth=0):
        found = []
        for component, pin in design.nets.get(net, []):
            master = design.components.get(component, {}).get("master", "")
            if BUFFER.match(master) and lef.pins[master].get(pin) == "INPUT" and depth < 16:
                output = [p for p, d in lef.pins[master].items() if d == "OUTPUT"][0]
                found += followers(pin_nets.get((component, output)), depth + 1)
            elif component != "PIN" or design.pins[pin]["direction"] == "OUTPUT":
                found.append((component, pin))
        return found

    def reaches(net, end_pin):
        return end_pin in followers(net)

    chained = set()
    lengths = []
    cache = {}
    for chain in range(expected):
        start = pin_nets.get(("PIN", f"scan_in_i[{chain}]"))
        end_pin = ("PIN", f"scan_out_o[{chain}]")
        net, flops, roots = start, [], set()
        while net is not None and not reaches(net, end_pin):
            loads = followers(net)
            passes = [(c, p) for c, p in loads if c in partitions and p.startswith("scan_in_i")]
            if passes:
                component, pin = passes[0]
                net = pin_nets.get((component, pin.replace("scan_in_i", "scan_out_o")))
                continue
            flops_next = [c for c, p in loads if p == "SCD" and c in scan_flops]
            if len(flops_next) != 1 or flops_next[0] in chained:
                check.expect("scan", False, f"chain {chain} breaks or branches after {len(flops)} flops")
                net = None
                break
            flop = flops_next[0]
            chained.add(flop)
            flops.append(flop)
            roots.add(clock_root(design, lef, flop, pin_nets, cache))
            net = pin_nets.get((flop, "Q"))
        if net is None:
            check.expect("scan", start is not None, f"chain {chain} has no scan_in_i[{chain}] net")
            continue
        lengths.append(len(flops))
        check.note("scan", f"chain {chain}: {len(flops)} flops on {sorted(str(r) for r in roots)}")
        check.expect("scan", len(roots) <= 1 and None not in roots,
                     f"chain {chain} mixes clock roots {sorted(str(r) for r in roots)}")
        if flops:
            check.expect("scan", not SYNC_FIRST_STAGE.search(flops[-1]), f"chain {chain} ends on a synchroniser's first stage")
    check.expect("scan", len(lengths) == expected, f"{len(lengths)} complete chains, planned {expected}")
    loose = sorted(scan_flops - chained)
    check.expect("scan", not loose, f"{len(loose)} scan flops are in no chain, such as {loose[:3]}")
    plain = [name for name, c in design.components.items() if re.match(r"^sg13g2_dfrbp", c["master"])]
    check.expect("scan", not plain, f"{len(plain)} flops have no scan input, such as {plain[:3]}")
    # The top's chains each hold one clock domain, so only the partition's are balanced.
    if level == "dcol" and lengths and min(lengths) > 0:
        check.expect("scan", max(lengths) / min(lengths) - 1 <= CHAIN_BALANCE,
                     f"chain lengths {lengths} differ by more than {CHAIN_BALANCE:.0%}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--partition-def", type=Path, help="DEF of the partition at the same stage, for the top's utilization")
    parser.add_argument("--routed", action="store_true", help="hold the utilization to the routed band")
    args = parser.parse_args()

    spec = LEVELS[args.level]
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef", SRAM / f"lef/{spec['macro']}.lef"]
    if args.level == "dcb":
        lefs.append(SRAM / f"lef/{LEVELS['dcol']['macro']}.lef")
    lef = Lef(lefs + args.lef)
    design = Def(args.def_file)
    check = Check()

    macros = placed_macros(design, lef, spec["macro"])
    boxes = [m["um"] for m in macros]
    if args.level == "dcb":
        boxes += [m["um"] for m in placed_macros(design, lef, spec["partition"])]
    core = design.core(boxes)

    partition_area = {}
    if args.level == "dcb":
        if not args.partition_def:
            parser.error("dcb counts its partitions by their contents: give --partition-def")
        partition = Def(args.partition_def)
        partition_area[spec["partition"]] = counted_area(partition, lef)
    check_utilization(check, design, lef, core, partition_area, args.level, args.routed)
    check_aspect(check, core, args.level)
    if args.level == "dcol":
        check_dcol_macros(check, macros, lef, core, spec["macro"])
    else:
        check_dcb_macros(check, design, macros, lef, core, spec["macro"])
        check_keepout(check, design, lef)
    check_pins(check, design, macros, args.level)
    check_layers(check, design, lef, args.level)
    check_scan(check, design, lef, args.level)

    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"floorplan check of {args.level}: {len(check.failures)} failures")
        return 1
    print(f"floorplan check of {args.level}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
