import argparse
import collections
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF before the ECO")
parser.add_argument("--eco", required=True, help="DEF after the ECO")
parser.add_argument("--gds", required=True, help="GDS after the ECO")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--zoom", required=True)
parser.add_argument("--list", required=True, help="changed cells, one a line")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--margin", type=float, default=20.0, help="um around the changes")
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco picture: {message}")


# DEF COMPONENTS
def read_def(path):
    units = die = declared = None
    components = {}
    inside = False
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            entry += words
            if entry[-1] != ";":
                continue
            if entry[0] != "-":
                fail(f"{path}: unexpected component entry {' '.join(entry)}")
            name, master = entry[1], entry[2]
            place = None
            for index, word in enumerate(entry):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(entry[index + 2]), int(entry[index + 3]), entry[index + 5])
            components[name] = (master, place)
            entry = []
    if units is None or die is None or declared is None:
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return units, die, components


base_units, base_die, base = read_def(args.base)
eco_units, eco_die, eco = read_def(args.eco)
if (base_units, base_die) != (eco_units, eco_die):
    fail(f"die or units differ: {base_die} at {base_units} against {eco_die} at {eco_units}")
units = eco_units

# CHANGED CELLS
# Fillers are taken out and placed again by the ECO under the same names, so
# they are left out of every list.
def is_filler(master):
    return master.startswith("sg13g2_fill_")


added = sorted(name for name, (master, _) in eco.items() if name not in base and not is_filler(master))
removed = sorted(name for name, (master, _) in base.items() if name not in eco and not is_filler(master))
kept = [name for name, (master, _) in eco.items() if name in base and not is_filler(master)]
moved = sorted(name for name in kept if eco[name] != base[name])

# CELL SIZES
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                macro = None


def outline(components, name):
    master, place = components[name]
    if place is None:
        fail(f"{name} ({master}) is not placed")
    if master not in sizes:
        fail(f"{name}: no size for {master} in the LEF files")
    width, height = sizes[master]
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


added_boxes = [outline(eco, name) for name in added]
removed_boxes = [outline(base, name) for name in removed]
moved_boxes = [outline(eco, name) for name in moved]

# SUMMARY
with open(args.list, "w") as stream:
    for label, components, names in (("added", eco, added), ("removed", base, removed), ("moved", eco, moved)):
        for name in names:
            master, (x, y, orientation) = components[name]
            stream.write(f"{label} {name} {master} {x / units:.2f} {y / units:.2f} {orientation}\n")

print(f"cells added {len(added)}, removed {len(removed)}, moved or resized {len(moved)}"
      f" (fillers left aside, {len(kept)} other cells kept)")
for label, components, names in (("added", eco, added), ("removed", base, removed)):
    counts = collections.Counter(components[name][0] for name in names)
    print(f"{label} by master:")
    for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {master:24s} {count:4d}")

if not added_boxes and not removed_boxes and not moved_boxes:
    fail("the two DEF files hold the same cells")
changes = db.DBox()
for box in added_boxes + removed_boxes + moved_boxes:
    changes += box
print(f"box of the changes: ({changes.left:.2f}, {changes.bottom:.2f}) to ({changes.right:.2f}, {changes.top:.2f}) um,"
      f" {changes.width():.2f} x {changes.height():.2f} um")

# VIEW
# Metals of the kit's GDS map at a third of their usual brightness, under the
# markers
metals = [
    (8, "Metal1", 0x3050ff),
    (10, "Metal2", 0x30c030),
    (30, "Metal3", 0xe0a020),
    (50, "Metal4", 0xc040c0),
    (67, "Metal5", 0x20c0c0),
    (126, "TopMetal1", 0xe04040),
    (134, "TopMetal2", 0xf0f0f0),
]


def dim(color):
    return sum(((color >> shift) & 0xff) // 3 << shift for shift in (16, 8, 0))


view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "4")
view.set_config("text-visible", "false")
layout_index = view.load_layout(args.gds, True)

# MARKERS
# A layout of its own, drawn over the GDS. Each picture has a top cell with
# the changes and its own legend.
marker_index = view.create_layout(True)
marker_view = view.cellview(marker_index)
markers = marker_view.layout()
markers.dbu = view.cellview(layout_index).layout().dbu
styles = {
    "added": (1, 0xffff00, 0, 1),
    "moved": (2, 0xff8000, 1, 2),
    "removed": (3, 0x00ffff, 1, 2),
    "box": (4, 0xffffff, 1, 1),
    "panel": (5, 0x000000, 0, 1),
    "text": (6, 0xffffff, 0, 1),
}
marker_layers = {name: markers.layer(style[0], 0) for name, style in styles.items()}

changes_cell = markers.create_cell("changes")
for name, boxes in (("added", added_boxes), ("removed", removed_boxes), ("moved", moved_boxes)):
    for box in boxes:
        changes_cell.shapes(marker_layers[name]).insert(box)
margin_box = changes.enlarged(args.margin, args.margin)
changes_cell.shapes(marker_layers["box"]).insert(margin_box)

# LAYERS
# Later layers are drawn over earlier ones.
view.clear_layers()
for number, name, color in metals:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{layout_index + 1}"
    props.name = name
    props.fill_color = props.frame_color = dim(color)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
for name in ("panel", "added", "moved", "removed", "box", "text"):
    number, color, pattern, line = styles[name]
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{marker_index + 1}"
    props.name = name
    props.fill_color = props.frame_color = color
    props.dither_pattern = pattern
    props.width = line
    view.insert_layer(view.end_layers(), props)

# LEGEND
font = db.TextGenerator.default_generator()


def legend(cell, frame, pixel):
    rows = [("added", f"{len(added)} cells added"), ("removed", f"{len(removed)} cells removed")]
    if moved:
        rows.append(("moved", f"{len(moved)} cells moved or resized"))
    rows.append(("box", f"changes with {args.margin:g} um margin"))
    size = 10 * pixel
    pad = 6 * pixel
    cell.shapes(marker_layers["panel"]).insert(db.DBox(frame.left, frame.bottom, frame.right, frame.bottom + size + 2 * pad))
    left = frame.left + pad
    bottom = frame.bottom + pad
    for name, label in rows:
        text = font.text(label, markers.dbu, size / font.dheight())
        cell.shapes(marker_layers[name]).insert(db.DBox(left, bottom, left + size, bottom + size))
        offset = db.DCplxTrans(1, 0, False, left + 1.6 * size, bottom).to_itrans(markers.dbu)
        cell.shapes(marker_layers["text"]).insert(text.transformed(offset))
        left += 1.6 * size + text.bbox().width() * markers.dbu + 2 * size


# The legend takes a strip under the drawn box.
def save(picture, box, width, name):
    pixel = box.width() / width
    frame = box.enlarged(0, 11 * pixel).moved(0, -11 * pixel)
    cell = markers.create_cell(name)
    cell.insert(db.DCellInstArray(changes_cell.cell_index(), db.DTrans()))
    legend(cell, frame, pixel)
    marker_view.cell = cell
    view.max_hier()
    view.zoom_box(frame)
    height = round(width * frame.height() / frame.width())
    view.save_image(picture, width, height)
    print(f"wrote {picture} ({width} x {height})")


# WHOLE DIE
die = db.DBox(eco_die[0] / units, eco_die[1] / units, eco_die[2] / units, eco_die[3] / units)
save(args.out, die, args.width, "die")

# ZOOM
# The margin box is shown whole. A flat strip of changes gets rows above and
# below it until the picture is a third as high as it is wide.
zoom = margin_box.enlarged(args.margin, args.margin)
if zoom.height() < zoom.width() / 3:
    zoom = zoom.enlarged(0, (zoom.width() / 3 - zoom.height()) / 2)
save(args.zoom, zoom, args.width, "zoom")
