#!/usr/bin/env python3
"""Power budget of one level from a sign-off run: lines by unit and kind, clock gates, SRAM accesses."""

import argparse
import collections
import csv
import json
import math
import re
import sys

# UNIT LINES
# The first pattern that matches an instance name gives its line.
LINES = {
    "dcol": [
        ("cells: synchronisers", r"g_group\[\d+\]\.u_group\.g_cell\[\d+\]\.u_cell\.u_sync\."),
        ("cells: edge flops", r"g_group\[\d+\]\.u_group\.g_cell\[\d+\]\.u_cell\.disc_last"),
        ("cells: slot timestamps", r"g_group\[\d+\]\.u_group\.g_cell\[\d+\]\.u_cell\.slot_ts"),
        ("cells: slot state and ToT", r"g_group\[\d+\]\.u_group\.g_cell\[\d+\]\.u_cell\.slot_"),
        ("cells: clock gates", r"g_group\[\d+\]\.u_group\.g_cell\[\d+\]\.u_cell\..*u_gate$"),
        ("cells: logic", r"g_group\[\d+\]\.u_group\.g_cell\[\d+\]\.u_cell\."),
        ("groups: clock gates", r"g_group\[\d+\]\.u_group\..*u_gate$"),
        ("groups: broadcast copies", r"g_group\[\d+\]\.u_group\.\w+_copy"),
        ("groups: cell and drain logic", r"g_group\[\d+\]\.u_group\."),
        ("drain", r"u_arb\."),
        ("column end", r"u_end\."),
        ("queue macros", r"u_queue\..*u_macro$"),
        ("queue", r"u_queue\."),
        ("clock tree", r"(clkbuf_|clk_core_|clknet_)"),
        ("repair buffers", r"(rebuffer|fanout|input|output|hold|load_slew|remap|max_length|split|wire)\d+$"),
        ("antenna diodes", r"(ANTENNA_\d+|antenna_\d+)$"),
        ("partition logic", r"_\d+_$"),
    ],
    "dcb": [
        ("partitions", r"u_dcol\d$"),
        ("output buffer macros", r"u_out_buf\..*u_sram"),
        ("output buffer", r"u_out_buf\."),
        ("merge", r"u_evt_merge\."),
        ("formatter", r"u_evt_format\."),
        ("trigger path", r"u_(trig_capture|trig_fifo|trig_ctrl)\."),
        ("crossing counter and tracking", r"u_(bx_counter|bx_track)\."),
        ("configuration ring", r"u_(cfg_ring|cfg_active)\."),
        ("reset synchronisers", r"u_rst_sync\."),
        ("clock tree", r"(clkbuf_|clk_core_|clk_bx_|clk_ring_|clknet_)"),
        ("repair buffers", r"(rebuffer|fanout|input|output|hold|load_slew|remap|max_length|split|wire|eco_)\d+$"),
        ("antenna diodes", r"(ANTENNA_\d+|antenna_\d+)$"),
        ("top logic", r"_\d+_$"),
    ],
}

CLOCK_PORTS = {"dcol": ["clk_core"], "dcb": ["clk_core", "clk_bx", "clk_ring"]}
GATE_CELL = "sg13g2_slgcp_1"
FLOP = re.compile(r"sg13g2_s?dfr")


def figure_value(figure):
    return figure["value"] if isinstance(figure, dict) else figure


def plain(name):
    return name.replace("\\", "").replace("/", ".").strip()


def read_instances(path):
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows.append((plain(row["instance"]), row["cell"], float(row["internal_w"]),
                         float(row["switching_w"]), float(row["leakage_w"])))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Instances with their cell and pin-to-net map, and each net's driving pin."""
    text = open(path).read()
    instances = {}
    drivers = {}
    outputs = {"X", "Y", "Q", "Q_N", "GCLK"}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
    return instances, drivers


def clock_source(net, instances, drivers, ports):
    """Follow a clock net back through buffers and gates: (port, first gate or None)."""
    gate = None
    for _ in range(64):
        if net in ports:
            return net, gate
        if net not in drivers:
            return None, gate
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if cell == GATE_CELL:
            gate = gate or name
            net = pins.get("CLK")
        elif cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv") or cell.startswith("sg13g2_dly"):
            net = pins.get("A")
        else:
            return None, gate
    return None, gate


def pattern_of(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+_$", "", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LINES))
    parser.add_argument("--run", required=True, help="sign-off output folder of the whole workload")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sram-lib", action="append", default=[], help="CELL=typical Liberty of a macro")
    parser.add_argument("--partition-run", help="the partition's sign-off folder (top only)")
    parser.add_argument("--window", action="append", default=[], help="NAME=FOLDER=FROM_NS=TO_NS of a window run")
    parser.add_argument("--period-ns", type=float, default=7.272)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = {key: figure_value(value) for key, value in report["figures"].items()}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"):
        if key not in figures:
            sys.exit(f"power budget: the run's report has no figure {key}")
    rows = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    instances, drivers = read_netlist(args.netlist)
    if not rows or not activity or not instances:
        sys.exit("power budget: an input is empty")

    # LINES BY UNIT AND KIND
    partition_mw = 0.0
    if args.level == "dcb":
        partition = json.load(open(f"{args.partition_run}/report.json"))
        partition_mw = figure_value(partition["figures"]["power_mw"])
    lines = collections.OrderedDict((label, [0, 0.0, 0.0, 0.0]) for label, _ in LINES[args.level])
    lines["other"] = [0, 0.0, 0.0, 0.0]
    unmatched = collections.Counter()
    compiled = [(label, re.compile(pattern)) for label, pattern in LINES[args.level]]
    for name, cell, internal, switching, leakage in rows:
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            continue
        label = next((label for label, pattern in compiled if pattern.search(name)), "other")
        if label == "other":
            unmatched[re.sub(r"\d+", "N", name)] += 1
        if label == "partitions":
            internal, switching, leakage = partition_mw / 1e3, 0.0, 0.0
        line = lines[label]
        line[0] += 1
        line[1] += internal
        line[2] += switching
        line[3] += leakage
    total_mw = sum(line[1] + line[2] + line[3] for line in lines.values()) * 1e3
    if abs(total_mw - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit(f"power budget: the lines add to {total_mw:.3f} mW, the run gives {figures['power_mw']:.3f} mW")

    # CLOCK DOMAINS AND GATES
    ports = set(CLOCK_PORTS[args.level])
    flops = {name: pins for name, (cell, pins) in instances.items() if FLOP.match(cell)}
    behind = collections.defaultdict(list)
    domain_flops = collections.Counter()
    ungated = collections.Counter()
    unknown_clock = 0
    for name, pins in flops.items():
        port, gate = clock_source(pins.get("CLK"), instances, drivers, ports)
        if port is None:
            unknown_clock += 1
            continue
        domain_flops[port] += 1
        if gate:
            behind[gate].append(name)
        else:
            ungated[port] += 1
    if unknown_clock:
        sys.exit(f"power budget: {unknown_clock} flops have a clock that reaches no clock port")
    tree = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, internal, switching, leakage in rows:
        if not re.search(r"(clkbuf_|clk_core_|clk_bx_|clk_ring_|clknet_)", name) or name not in instances:
            continue
        port, _gate = clock_source(instances[name][1].get("X") or instances[name][1].get("Y"), instances, drivers, ports)
        tree[port or "unknown"][0] += 1
        tree[port or "unknown"][1] += internal + switching + leakage

    gate_kinds = collections.OrderedDict()
    for gate in sorted(instances):
        if instances[gate][0] != GATE_CELL:
            continue
        clock_rate = activity.get(f"{gate}.CLK", (0.0, 0.0))[0]
        gated_rate = activity.get(f"{gate}.GCLK", (None, None))[0]
        if gated_rate is None or clock_rate == 0.0:
            sys.exit(f"power budget: no activity for the clock pins of {gate}")
        kind = gate_kinds.setdefault(pattern_of(gate), [0, 0, 0.0, math.inf, 0.0])
        kind[0] += 1
        kind[1] += len(behind[gate])
        share = gated_rate / clock_rate
        kind[2] += share
        kind[3] = min(kind[3], share)
        kind[4] = max(kind[4], share)

    # SRAM ACCESSES
    macros = []
    for spec in args.sram_lib:
        cell, lib = spec.split("=", 1)
        energy = sram_energy(lib)
        for name, (instance_cell, _pins) in sorted(instances.items()):
            if instance_cell != cell:
                continue
            power = next((i + s + l for n, _c, i, s, l in rows if n == name), None)
            for port in ("A", "B"):
                clock = activity.get(f"{name}.{port}_CLK")
                if clock is None or clock[0] == 0.0:
                    continue
                enable = activity.get(f"{name}.{port}_MEN", (0.0, 0.0))[1]
                write = activity.get(f"{name}.{port}_WEN", (0.0, 0.0))[1]
                read = activity.get(f"{name}.{port}_REN", (0.0, 0.0))[1]
                macros.append((name, port, enable, write, read, energy, power))

    # WINDOWS
    windows = []
    for spec in args.window:
        label, folder, start, end = spec.split("=")
        window = json.load(open(f"{folder}/report.json"))["figures"]
        windows.append((label, float(start), float(end), {key: figure_value(window[key]) for key in
                        ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")}))

    write_report(args, figures, lines, unmatched, domain_flops, ungated, behind, tree, gate_kinds, macros, windows, len(flops))


def sram_energy(lib):
    """Typical energy (pJ) per clock edge by port and access, from the when-conditions of the clock pins."""
    text = open(lib).read()
    energy = {}
    for match in re.finditer(r"pin\s*\(([AB])_CLK\)", text):
        port = match.group(1)
        section = text[match.start():match.start() + 20000]
        for power in re.finditer(r"internal_power\s*\(\)\s*\{(.*?)\n\s*\}\s*\n", section, re.S):
            when = re.search(r'when\s*:\s*"([^"]*)"', power.group(1))
            value = re.search(r"rise_power[^{]*\{[^}]*values\s*\(\s*\"?([\d.]+)", power.group(1), re.S)
            if not when or not value:
                continue
            condition = when.group(1).replace(" ", "")
            if condition == f"{port}_MEN&{port}_WEN&!{port}_REN":
                energy.setdefault((port, "write"), float(value.group(1)))
            elif condition == f"{port}_MEN&!{port}_WEN&{port}_REN":
                energy.setdefault((port, "read"), float(value.group(1)))
            elif condition == f"{port}_MEN&!{port}_WEN&!{port}_REN":
                energy.setdefault((port, "idle"), float(value.group(1)))
    if not energy:
        sys.exit(f"power budget: no access energy found in {lib}")
    return energy


def write_report(args, figures, lines, unmatched, domain_flops, ungated, behind, tree, gate_kinds, macros, windows, flop_count):
    out = []
    title = args.title
    out += [title, "~" * len(title), ""]
    out += ["The sign-off command's figures (mW unless named):", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - power", "     - internal", "     - switching",
            "     - leakage", "     - clock", "     - sequential", "     - combinational", "     - macro",
            "     - workload ns", "     - energy nJ"]
    out += ["   * - " + f"{figures['power_mw']:.2f}"] + [f"     - {figures[key]:.{digits}f}" for key, digits in (
        ("internal_power_mw", 2), ("switching_power_mw", 2), ("leakage_power_mw", 3), ("clock_power_mw", 2),
        ("sequential_power_mw", 2), ("combinational_power_mw", 2), ("macro_power_mw", 2), ("workload_ns", 0),
        ("workload_energy_nj", 1))]
    out += ["", "Lines by unit, from the run's instance table (mW):", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - line", "     - cells", "     - internal",
            "     - switching", "     - leakage", "     - total", "     - share"]
    total = sum(line[1] + line[2] + line[3] for line in lines.values())
    for label, (count, internal, switching, leakage) in lines.items():
        if count == 0:
            continue
        line_total = internal + switching + leakage
        out += [f"   * - {label}", f"     - {count}", f"     - {internal * 1e3:.3f}", f"     - {switching * 1e3:.3f}",
                f"     - {leakage * 1e3:.4f}", f"     - {line_total * 1e3:.3f}", f"     - {100 * line_total / total:.1f}%"]
    if unmatched:
        out += ["", "Instances in the line \"other\": " + ", ".join(f"{name} ({count})" for name, count in unmatched.most_common(8)) + "."]

    out += ["", "Clock trees by domain (buffers and their power, mW), and flip-flops behind no clock gate:", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - clock", "     - tree cells", "     - tree mW",
            "     - flip-flops", "     - behind no gate"]
    for port in CLOCK_PORTS[args.level]:
        count, power = tree.get(port, [0, 0.0])
        flops = domain_flops.get(port, 0)
        share = 100 * ungated.get(port, 0) / flops if flops else 0.0
        out += [f"   * - {port}", f"     - {count}", f"     - {power * 1e3:.3f}", f"     - {flops}",
                f"     - {ungated.get(port, 0)} ({share:.1f}%)"]

    out += ["", "Clock gates (open share: gated clock edges over clock edges on the workload):", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - gates", "     - count", "     - flip-flops behind",
            "     - open share, mean", "     - min", "     - max"]
    for kind, (count, flops, share, low, high) in gate_kinds.items():
        out += [f"   * - ``{kind}``", f"     - {count}", f"     - {flops}", f"     - {100 * share / count:.1f}%",
                f"     - {100 * low:.1f}%", f"     - {100 * high:.1f}%"]

    if macros:
        out += ["", "SRAM macros: accesses per cycle on the workload by port and kind, from the duty of the port's",
                "enables (the wrappers raise write and read enables only with the macro enable, never both), the",
                "cycles enabled with neither, the typical Liberty energy of each access, the power that those",
                "accesses give at the signed-off period, and the macro's power in the command's instance table",
                "(both ports, mW):", ""]
        out += [".. list-table::", "   :header-rows: 1", "", "   * - macro", "     - port", "     - writes per cycle",
                "     - reads per cycle", "     - enabled idle", "     - pJ write / read", "     - from Liberty",
                "     - in the run"]
        frequency = 1e3 / args.period_ns
        for name, port, enable, write, read, energy, power in macros:
            idle = max(enable - write - read, 0.0)
            write_pj = energy.get((port, "write"), 0.0)
            read_pj = energy.get((port, "read"), 0.0)
            estimate = frequency * (write * write_pj + read * read_pj) * 1e-3
            out += [f"   * - ``{name}``", f"     - {port}", f"     - {write:.4f}", f"     - {read:.4f}",
                    f"     - {idle:.4f}", f"     - {write_pj:.1f} / {read_pj:.1f}", f"     - {estimate:.3f}",
                    f"     - {power * 1e3:.3f}" if port == "A" else "     -"]

    if windows:
        out += ["", "Bursts and idle time: the same run's power in a window of the workload (mW):", ""]
        out += [".. list-table::", "   :header-rows: 1", "", "   * - window", "     - from ns", "     - to ns",
                "     - power", "     - clock", "     - sequential", "     - combinational", "     - macro"]
        for label, start, end, values in windows:
            out += [f"   * - {label}", f"     - {start:.0f}", f"     - {end:.0f}", f"     - {values['power_mw']:.2f}",
                    f"     - {values['clock_power_mw']:.2f}", f"     - {values['sequential_power_mw']:.2f}",
                    f"     - {values['combinational_power_mw']:.2f}", f"     - {values['macro_power_mw']:.2f}"]
    out += [""]
    with open(args.out, "w") as target:
        target.write("\n".join(out))
    print(f"power budget: {args.level} {figures['power_mw']:.3f} mW in {sum(1 for line in lines.values() if line[0])} lines, "
          f"{flop_count} flip-flops, {sum(kind[0] for kind in gate_kinds.values())} clock gates -> {args.out}")


if __name__ == "__main__":
    main()
