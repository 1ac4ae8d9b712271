import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def technology_copy(kit_lyt, map_file, lefs, copy):
    """Write the kit's technology with absolute LEF and map paths, and load it."""
    text = kit_lyt.read_text()
    # The kit's file names no LEFs and finds its map beside the DEF, and a
    # DEF read from elsewhere then loses its vias with only a warning.
    entries = "".join(f"<lef-files>{lef.resolve()}</lef-files>" for lef in lefs)
    text, lef_count = re.subn(r"<lef-files>\s*</lef-files>", entries, text)
    text, map_count = re.subn(r"<map-file>[^<]*</map-file>", f"<map-file>{map_file.resolve()}</map-file>", text)
    text = re.sub(r"<read-lef-with-def>\s*true\s*</read-lef-with-def>", "<read-lef-with-def>false</read-lef-with-def>", text)
    if lef_count != 1 or map_count != 1:
        sys.exit(f"stream: {kit_lyt} has no single place for the LEF files and the map file")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    technology = db.Technology()
    technology.load(str(copy))
    return technology


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", type=Path, required=True, help="the kit's KLayout technology")
    parser.add_argument("--map", type=Path, required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", type=Path, nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--tech-copy", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    technology = technology_copy(args.lyt, args.map, args.lef, args.tech_copy)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.macro_layout_files = [str(path.resolve()) for path in args.gds]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.def_file} has no cell {args.top}")

    # CELLS WITHOUT LAYOUT
    # Only the cells that the DEF places are held to it, since the SRAMs
    # hold empty cells of their own.
    used = set(top.each_child_cell())
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, first {', '.join(empty[:5])}")

    # Only the design's own tree is written.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Without time stamps a stream of the same DEF gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out), save)
    print(f"stream: {args.out} holds {args.top} with {len(used)} kinds of cell placed in it")


if __name__ == "__main__":
    main()
