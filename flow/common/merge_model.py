import argparse
import re
import sys
from pathlib import Path

CHECKS = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")


def groups(text):
    """Each timing() group as (key, start, end), keyed by its pin, related pin, type and order."""
    found = []
    stack = []
    counts = {}
    position = 0
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if opened:
            stack.append((opened.group(1), opened.group(2), position))
        elif line.strip() == "}":
            if not stack:
                sys.exit("merge model: a brace closes nothing")
            kind, name, start = stack.pop()
            if kind == "timing":
                body = text[start:position + len(line)]
                related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", body)
                arc = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
                pins = "/".join(entry[1] for entry in stack if entry[0] in ("cell", "bus", "pin"))
                key = (pins, related.group(1) if related else "", arc.group(1) if arc else "")
                counts[key] = counts.get(key, 0) + 1
                found.append((key + (counts[key],), start, position + len(line)))
        position += len(line)
    if stack:
        sys.exit("merge model: a group is not closed")
    return found


def main():
    parser = argparse.ArgumentParser(description="Take a timing model's setup and hold arcs from a copy written with the derates in force.")
    parser.add_argument("--plain", type=Path, required=True)
    parser.add_argument("--derated", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    plain = args.plain.read_text()
    derated = args.derated.read_text()
    plain_groups = groups(plain)
    derated_groups = {key: derated[start:end] for key, start, end in groups(derated)}
    if sorted(key for key, _, _ in plain_groups) != sorted(derated_groups):
        sys.exit(f"merge model: {args.plain} and {args.derated} hold other timing arcs")

    merged = []
    position = 0
    replaced = 0
    for key, start, end in plain_groups:
        if CHECKS.match(key[2]):
            merged.append(plain[position:start])
            merged.append(derated_groups[key])
            position = end
            replaced += 1
    merged.append(plain[position:])
    if replaced == 0:
        sys.exit(f"merge model: {args.plain} has no setup or hold arc")
    args.out.write_text("".join(merged))
    print(f"merge model: {replaced} setup and hold arcs of {len(plain_groups)} from {args.derated.name}")


if __name__ == "__main__":
    main()
