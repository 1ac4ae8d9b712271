#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LEVELS = ("dcol", "dcb")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
RAIL_BUDGET_PCT = 3.0             # per rail over both levels
LEVEL_BUDGET_PCT = 1.5
KEEPOUT_SHARE = (1 / 8, 1 / 10)   # of the die's width and height, at the southeast corner
EDGE = 0.001                      # um
TOLERANCE = 0.005                 # um, for strap widths and pitches


class Faults:
    def __init__(self):
        self.items = []

    def expect(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


# LEF

def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": layer_rects(body)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1)) if obstruction else [],
    }


def layer_rects(body):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, *map(float, words[1:5])))
    return rects


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if x0 <= EDGE:
        return "west"
    if x1 >= width - EDGE:
        return "east"
    if y0 <= EDGE:
        return "south"
    if y1 >= height - EDGE:
        return "north"
    return "inside"


def bus_ranges(names):
    """Port names with their bus bits folded into ranges, as name[first:last]."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, None)
    parts = []
    for base, bits in sorted(buses.items()):
        if bits is None:
            parts.append(base)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(parts)


def spread(values):
    """Distinct values, each with its count where they differ."""
    counts = {}
    for value in values:
        key = next((seen for seen in counts if abs(seen - value) <= TOLERANCE), value)
        counts[key] = counts.get(key, 0) + 1
    if len(counts) <= 1:
        return ", ".join(f"{value:.2f}" for value in counts) or "none"
    return ", ".join(f"{value:.2f} ({count}x)" for value, count in sorted(counts.items(), key=lambda item: -item[1]))


# RECORDS

def read_record(path, faults):
    entries = {}
    if not faults.expect(path.is_file(), f"{path} is missing"):
        return entries
    for line in path.read_text().splitlines():
        words = line.split()
        if words:
            entries.setdefault(words[0], []).append(words[1:])
    return entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# TABLES

def table(title, header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, "", ""])


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off and summarize the figures that the integration notes quote.")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True, help="abstract of the block")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of LEVEL_signoff.json")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--files", type=Path, nargs="+", required=True, help="every file that the hand-off must hold")
    args = parser.parse_args()
    faults = Faults()
    sections = []

    # FILES
    for path in args.files:
        faults.expect(path.is_file() and path.stat().st_size > 0, f"missing or empty: {path}")

    # SIGN-OFF
    rows = []
    ir = {}
    for level in LEVELS:
        path = args.signoff / f"{level}_signoff.json"
        if not faults.expect(path.is_file(), f"no sign-off report of {level} at {path}"):
            continue
        report = json.loads(path.read_text())
        verdict = report.get("verdict")
        faults.expect(verdict in ("PASS", "OPEN"), f"the sign-off of {level} ends in {verdict}, not PASS or OPEN")
        judged = 0
        for name, digest in report.get("inputs", {}).items():
            if not name.startswith("build/"):
                continue
            local = args.build / name[len("build/"):]
            same = local.is_file() and sha256(local) == digest
            faults.expect(same, f"the sign-off report of {level} judged another {name} than {local}")
            judged += same
        checks = report.get("checks", {})
        statuses = {}
        for check in checks.values():
            statuses[check.get("status")] = statuses.get(check.get("status"), 0) + 1
        rows.append([level, verdict, ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())), judged])
        for item in checks.get("ir", {}).get("items", []):
            match = re.match(r"drop/(\S+)$", item.get("name", ""))
            figures = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""))
            if match and faults.expect(figures, f"the IR item {item.get('name')} of {level} reads '{item.get('text')}'"):
                ir[level, match.group(1)] = tuple(map(float, figures.groups()))
    sections.append(table("Sign-off", ["level", "verdict", "checks", "build files matched"], rows))

    # BLOCK ABSTRACT
    lef = read_lef(args.lef) if faults.expect(args.lef.is_file(), f"no abstract at {args.lef}") else None
    abstract = read_record(args.work / "dcb_abstract.record", faults)
    if lef and lef["size"] and "keepout" in abstract:
        width, height = lef["size"]
        keepout = tuple(map(float, abstract["keepout"][0]))
        x0, y0, x1, y1 = keepout
        faults.expect(x0 <= width * (1 - KEEPOUT_SHARE[0]) + EDGE and y0 <= EDGE and x1 >= width - EDGE
                      and y1 >= height * KEEPOUT_SHARE[1] - EDGE,
                      f"the keep-out {keepout} does not cover an eighth of the width by a tenth of the height")
        shapes = [rect for pin in lef["pins"].values() for rect in pin["rects"]] + lef["obstructions"]
        inside = [rect for rect in shapes
                  if min(rect[3], x1) - max(rect[1], x0) > EDGE and min(rect[4], y1) - max(rect[2], y0) > EDGE]
        faults.expect(not inside, f"FAIL keep-out: the abstract has {len(inside)} shapes in it: {inside[:5]}")
        sections.append(table("Outline and keep-out (um)", ["item", "x", "y", "size"], [
            ["die", f"0 to {width:.2f}", f"0 to {height:.2f}", f"{width * height / 1e6:.3f} mm2"],
            ["keep-out", f"{x0:.2f} to {x1:.2f}", f"{y0:.2f} to {y1:.2f}", f"{x1 - x0:.2f} x {y1 - y0:.2f}"],
            ["shapes in the keep-out", "", "", len(inside)],
        ]))

        # Pins by edge and layer
        groups = {}
        for name, pin in lef["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            rect = pin["rects"][0]
            groups.setdefault((edge_of(rect, width, height), rect[0]), []).append(name)
        sections.append(table("Signal pins", ["edge", "layer", "pins", "names"],
                              [[edge, layer, len(names), bus_ranges(names)] for (edge, layer), names in sorted(groups.items())]))

        positions = []
        for name in sorted(lef["pins"]):
            if name.startswith(("ring_", "clk_")):
                layer, px0, py0, px1, py1 = lef["pins"][name]["rects"][0]
                positions.append([name, edge_of(lef["pins"][name]["rects"][0], width, height), layer,
                                  f"{(px0 + px1) / 2:.2f}", f"{(py0 + py1) / 2:.2f}"])
        disc = sorted((int(re.search(r"\d+", name).group()), pin["rects"][0])
                      for name, pin in lef["pins"].items() if name.startswith("disc_i["))
        steps = [round(b[1][1] - a[1][1], 2) for a, b in zip(disc, disc[1:])]
        if disc:
            positions.append(["disc_i[0]", "north", disc[0][1][0], f"{(disc[0][1][1] + disc[0][1][3]) / 2:.2f}", ""])
            positions.append(["disc_i[511]", "north", disc[-1][1][0], f"{(disc[-1][1][1] + disc[-1][1][3]) / 2:.2f}", ""])
            positions.append(["disc_i pitch", "north", "", spread(steps), ""])
        sections.append(table("Pin positions (um, pin centre)", ["pin", "edge", "layer", "x", "y"], positions))

        # Supply straps
        rows = []
        for name, pin in sorted(lef["pins"].items()):
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            for layer in sorted({rect[0] for rect in pin["rects"]}):
                rects = [rect for rect in pin["rects"] if rect[0] == layer]
                horizontal = all(rect[3] - rect[1] >= rect[4] - rect[2] for rect in rects)
                widths = [(rect[4] - rect[2]) if horizontal else (rect[3] - rect[1]) for rect in rects]
                centres = sorted(((rect[2] + rect[4]) / 2) if horizontal else ((rect[1] + rect[3]) / 2) for rect in rects)
                pitches = [b - a for a, b in zip(centres, centres[1:])]
                full = max(rect[3] for rect in rects) if horizontal else max(rect[4] for rect in rects)
                short = [rect for rect in rects if (rect[3] if horizontal else rect[4]) < full - EDGE]
                rows.append([name, layer, "horizontal" if horizontal else "upright", len(rects), spread(widths),
                             spread(pitches), f"{centres[0]:.2f} to {centres[-1]:.2f}",
                             f"{min(rect[1] for rect in rects):.2f} to {full:.2f}",
                             f"{len(short)} end at x {spread([rect[3] for rect in short])}" if short else "none"])
        sections.append(table("Supply straps (um)", ["net", "layer", "direction", "straps", "width", "pitch", "centres",
                                                     "extent", "cut short"], rows))

    # IR DROP
    rows = []
    for rail in ("VDD", "VSS"):
        used = 0.0
        for level in LEVELS:
            if faults.expect((level, rail) in ir, f"the sign-off report of {level} gives no IR drop of {rail}"):
                percent, limit, millivolts = ir[level, rail]
                used += percent
                rows.append([rail, level, f"{percent:.4f}", f"{millivolts:.3f}", f"{limit:.1f}", f"{LEVEL_BUDGET_PCT - percent:.4f}"])
        rows.append([rail, "block", f"{used:.4f}", "", f"{RAIL_BUDGET_PCT:.1f}", f"{RAIL_BUDGET_PCT - used:.4f}"])
    sections.append(table("Static IR drop (% of the supply)", ["rail", "level", "drop %", "drop mV", "limit %", "left %"], rows))

    # CONSTRAINT RECORDS
    insertion = []
    budgets = {}
    references = []
    checks = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                stem = f"{level}_{mode}_{corner}"
                record = read_record(args.work / f"{stem}.record", faults)
                for clock, port, direction, side, value, _ in record.get("budget", []):
                    key = (level, mode, clock, direction, side, float(value))
                    budgets.setdefault(key, set()).add(port)
                for clock, pin, early, late in record.get("reference", []):
                    references.append([level, mode, corner, clock, f"{float(early):.4f}", f"{float(late):.4f}", pin])
                for clock, earliest, latest, early_pin, late_pin in record.get("insertion", []):
                    insertion.append([level, clock, corner, f"{float(earliest):.3f}", f"{float(latest):.3f}", early_pin, late_pin])
                if mode == "func":
                    faults.expect(record.get("insertion"), f"{stem} records no insertion delay")
                log = args.work / f"{stem}_check.log"
                passed = re.search(r"^PASS plain sdc .*?(\d+) endpoints .*? at most ([\d.]+) ns more pessimistic \(spread ([\d.]+) ns\)",
                                   log.read_text() if log.is_file() else "", re.M)
                if faults.expect(passed, f"{log} holds no passing check of the plain constraints"):
                    checks.append([level, mode, corner, passed.group(1), passed.group(2), passed.group(3)])

    sections.append(table("Insertion delay at the rising edge, without derates (ns)",
                          ["level", "clock", "corner", "earliest", "latest", "earliest at", "latest at"], insertion))

    ports = {}
    for (level, mode, clock, direction, side, value), names in budgets.items():
        for name in names:
            ports.setdefault((level, mode, clock, direction, name), {})[side] = value
    merged = {}
    for (level, mode, clock, direction, name), sides in ports.items():
        key = (level, mode, clock, direction, sides.get("max"), sides.get("min"))
        merged.setdefault(key, []).append(name)
    rows = [[level, mode, bus_ranges(names), clock, direction, f"{high:.3f}", f"{low:.3f}"]
            for (level, mode, clock, direction, high, low), names in sorted(merged.items(), key=lambda item: (item[0][:4], sorted(item[1])))]
    sections.append(table("Port budgets against the mean clock arrival (ns)",
                          ["level", "mode", "ports", "clock", "delay", "max", "min"], rows))
    rows = []
    for mode in MODES:
        path = next((path for path in args.files if path.name == f"dcb_{mode}_slow.sdc"), None)
        if path is None or not path.is_file():
            continue
        for command in path.read_text().replace("\\\n", " ").splitlines():
            words = command.split()
            if words[:1] not in (["set_max_delay"], ["set_false_path"]) or "-from" not in words:
                continue
            sources = command.split("-from", 1)[1].split("-to", 1)[0]
            names = re.findall(r"\[get_ports \{([^}]*)\}\]", sources)
            if names:
                if words[0] == "set_max_delay":
                    rule = f"max delay {float(words[-1]):.3f}" + (", clock latency ignored" if "-ignore_clock_latency" in words else "")
                else:
                    rule = {"-hold": "no hold check", "-setup": "no setup check"}.get(words[1], "false path")
                rows.append(["dcb", mode, bus_ranges(names), rule])
    sections.append(table("Port exceptions", ["level", "mode", "ports", "rule"], rows))
    sections.append(table("Reference arrival folded into the plain constraints (ns, with derates)",
                          ["level", "mode", "corner", "clock", "early", "late", "reference pin"], references))
    sections.append(table("Plain constraints read alone",
                          ["level", "mode", "corner", "endpoints", "more pessimistic by up to", "spread"], checks))

    # CLOCK SLEW
    rows = []
    for level in LEVELS:
        for corner in CORNERS:
            for mode in MODES:
                path = next((path for path in args.files if path.name == f"{level}_clock_slew_{corner}_{mode}.rpt"), None)
                if path is None or not path.is_file():
                    faults.expect(False, f"no clock slew report of {level} at {corner} in {mode}")
                    continue
                slews = [(float(words[1]), words[0]) for words in (line.split() for line in path.read_text().splitlines()[1:])
                         if len(words) >= 2]
                if faults.expect(slews, f"{path} lists no pin"):
                    worst = max(slews, key=lambda slew: slew[0])
                    rows.append([level, corner, mode, len(slews), f"{worst[0]:.3f}", worst[1]])
    sections.append(table("Clock-tree slew (ns)", ["level", "corner", "mode", "tree pins", "worst", "at"], rows))

    # VIEWS
    rows = [[str(path.relative_to(args.out.parent)) if path.is_relative_to(args.out.parent) else str(path),
             path.stat().st_size if path.is_file() else "missing"] for path in args.files]
    sections.append(table("Files", ["file", "bytes"], rows))

    # A failed hand-off still gets its summary, with the faults ahead of the figures.
    lines = [item if item.startswith("FAIL") else f"FAIL handoff: {item}" for item in faults.items]
    faults_section = table("Faults", ["fault"], [[line] for line in lines]) if lines else ""
    args.out.write_text("Hand-off summary\n================\n\n" + faults_section + "".join(sections))
    for line in lines:
        print(line)
    if lines:
        sys.exit(1)
    print(f"PASS handoff: {len(args.files)} files, summary in {args.out}")


if __name__ == "__main__":
    main()
