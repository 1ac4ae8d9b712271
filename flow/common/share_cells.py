import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def same_layout(layout, first, second):
    """Whether two cells draw the same shapes on every layer, hierarchy flattened."""
    for layer in layout.layer_indexes():
        drawn = db.Region(first.begin_shapes_rec(layer))
        other = db.Region(second.begin_shapes_rec(layer))
        if not (drawn ^ other).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Join the cells that a block's GDS brought in a second time, named NAME$N, with NAME.")
    parser.add_argument("gds", type=Path, help="merged layout, rewritten in place")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(str(args.gds))

    # KLayout renames a cell that a later file brings again, although the
    # kit's cells in a block's GDS are the kit's own. Each copy must draw
    # what the first does, or the merge stops.
    joined = 0
    names = [cell.name for cell in layout.each_cell()]
    for name in names:
        match = re.fullmatch(r"(.+)\$\d+", name)
        if not match or not layout.has_cell(name) or not layout.has_cell(match[1]):
            continue
        copy = layout.cell(name)
        first = layout.cell(match[1])
        if not same_layout(layout, first, copy):
            sys.exit(f"share cells: {name} draws other shapes than {first.name}")
        for parent in list(copy.each_parent_inst()):
            parent.child_inst().cell_index = first.cell_index()
        layout.prune_cell(copy.cell_index(), -1)
        joined += 1

    left = [cell.name for cell in layout.each_cell() if re.fullmatch(r".+\$\d+", cell.name)]
    if left:
        sys.exit(f"share cells: {len(left)} copies are left, first {left[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"share cells: the layout has {len(tops)} top cells: {', '.join(tops[:5])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(str(args.gds), save)
    cells = sum(1 for cell in layout.each_cell())
    print(f"share cells: {joined} copies joined with their first, {cells} cells under {tops[0]}")


if __name__ == "__main__":
    main()
