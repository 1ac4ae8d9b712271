import argparse

import klayout.db as db

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def read_abstract(path):
    die = None
    shapes = {'OBS': {}, 'PIN': {}}
    section = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'SIZE':
            die = db.Box(0, 0, round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] in ('OBS', 'PIN'):
            section = words[0]
        elif words[0] == 'END' and section == 'OBS':
            section = None
        elif words[0] == 'LAYER' and section:
            layer = words[1]
        elif words[0] == 'RECT' and section:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            shapes[section].setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
    if die is None or not shapes['OBS']:
        raise SystemExit(f'abstract room: no SIZE or no OBS in {path}')
    for region in shapes['OBS'].values():
        region.merge()
    return die, shapes['OBS'], shapes['PIN']


# A gap of the abstract on one layer is open to the chip's router when it
# touches the die's edge, or overlaps an open gap of the layer above or below.
def open_gaps(die, obstructions):
    edge = db.Region(die) - db.Region(die.enlarged(-2, -2))
    gaps = {}
    for layer in LAYERS:
        free = db.Region(die) - obstructions.get(layer, db.Region())
        free.merge()
        gaps[layer] = [db.Region(polygon) for polygon in free.each()]
    reached = {layer: [not (gap & edge).is_empty() for gap in gaps[layer]] for layer in LAYERS}
    grown = True
    while grown:
        grown = False
        for lower, upper in zip(LAYERS, LAYERS[1:]):
            for i, below in enumerate(gaps[lower]):
                for j, above in enumerate(gaps[upper]):
                    if reached[lower][i] != reached[upper][j] and not (below & above).is_empty():
                        reached[lower][i] = reached[upper][j] = True
                        grown = True
    return {layer: [gap for gap, open_ in zip(gaps[layer], reached[layer]) if open_] for layer in LAYERS}



def header(path):
    lines = []
    section = None
    for line in open(path):
        words = line.split()
        if words and words[0] == 'OBS':
            section = 'OBS'
        elif words[:1] == ['END'] and section == 'OBS':
            section = None
            continue
        if section != 'OBS':
            lines.append(line)
    return lines


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True)
    parser.add_argument('--eco', required=True)
    args = parser.parse_args()

    # PINS AND OUTLINE
    # Everything but the obstructions must be the same text.
    same_header = header(args.release) == header(args.eco)
    print(f"abstract: outline, pins and pin shapes {'equal' if same_header else 'DIFFER'}")

    # OBSTRUCTIONS
    # Metal that the change added where release 1.1's abstract has a gap, and
    # obstructions that it took away, by layer. A gap open to the chip's
    # router could hold the chip's own wires.
    die, release, _ = read_abstract(args.release)
    _, eco, _ = read_abstract(args.eco)
    gaps = open_gaps(die, release)
    added_open = 0
    for layer in LAYERS:
        before = release.get(layer, db.Region())
        after = eco.get(layer, db.Region())
        added = after - before
        taken = before - after
        reachable = [piece for piece in added.each() if any(not (gap & db.Region(piece)).is_empty() for gap in gaps[layer])]
        added_open += len(reachable)
        print(f'abstract: {layer:9s} added {added.area() / 1e6:9.2f} um2 in {added.count():3d} pieces '
              f'({len(reachable)} in gaps open to the chip), taken away {taken.area() / 1e6:9.2f} um2 in {taken.count():3d} pieces')
    if not same_header or added_open:
        print(f'FAIL abstract: {added_open} added pieces lie in gaps open to the chip' + ('' if same_header else ', and pins or outline differ'))
        raise SystemExit(1)
    print('PASS abstract: pins and outline equal, and every added piece lies in a gap closed to the chip')
