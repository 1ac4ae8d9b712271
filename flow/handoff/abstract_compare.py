import argparse
import re

import klayout.db as db

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M)
    if not macro:
        raise SystemExit(f'FAIL abstract: no MACRO in {path}')
    body = macro.group(2)
    pins = {name: block for name, block in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1\n', body, re.S | re.M)}
    header = re.split(r'^  PIN ', body, maxsplit=1, flags=re.M)[0]
    obstructions = {}
    obs = re.search(r'^  OBS\n(.*?)^  END\n', body, re.S | re.M)
    layer = None
    for line in (obs.group(1) if obs else '').splitlines():
        words = line.split()
        if words[:1] == ['LAYER']:
            layer = words[1]
        elif words[:1] == ['RECT']:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            obstructions.setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
    for region in obstructions.values():
        region.merge()
    size = re.search(r'SIZE (\S+) BY (\S+)', header)
    if not pins or not size or not obstructions:
        raise SystemExit(f'FAIL abstract: no pins, SIZE or OBS in {path}')
    die = db.Box(0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return header, pins, obstructions, die


def antenna_lines(block):
    return [line.strip() for line in block.splitlines() if line.strip().startswith('ANTENNA')]


def shape_lines(block):
    return [line.strip() for line in block.splitlines() if not line.strip().startswith('ANTENNA')]


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True, help="release 1.1's abstract")
    parser.add_argument('--abstract', required=True, help="the layout's own abstract")
    parser.add_argument('--keepout', required=True, nargs=4, type=float, metavar=('X1', 'Y1', 'X2', 'Y2'))
    parser.add_argument('--list', help='file for the pins that differ')
    args = parser.parse_args()

    ref_header, ref_pins, ref_obs, die = read_abstract(args.reference)
    new_header, new_pins, new_obs, new_die = read_abstract(args.abstract)
    failures = []

    # OUTLINE
    same_outline = ref_header == new_header and die == new_die
    print(f"abstract: class, origin, size and site {'equal' if same_outline else 'DIFFER'}")
    if not same_outline:
        failures.append('outline')

    # PINS
    # Pin order is the order of the PIN blocks.
    if list(ref_pins) != list(new_pins):
        failures.append('pin list or order')
        print(f'abstract: pin list or order differs ({len(ref_pins)} pins against {len(new_pins)})')
    shapes = [name for name in ref_pins if name in new_pins and shape_lines(ref_pins[name]) != shape_lines(new_pins[name])]
    antennas = [name for name in ref_pins if name in new_pins and antenna_lines(ref_pins[name]) != antenna_lines(new_pins[name])]
    print(f'abstract: {len(ref_pins)} pins, {len(shapes)} with other direction, use or shapes, {len(antennas)} with other antenna figures')
    if shapes:
        failures.append(f'{len(shapes)} pin shapes')
    if antennas:
        failures.append(f'{len(antennas)} pin antenna figures')
    if args.list:
        with open(args.list, 'w') as listing:
            for name in shapes:
                listing.write(f'shapes {name}\n')
            for name in antennas:
                ref_lines = antenna_lines(ref_pins[name])
                new_lines = antenna_lines(new_pins[name])
                listing.write(f'antenna {name}\n')
                for line in ref_lines:
                    if line not in new_lines:
                        listing.write(f'  - {line}\n')
                for line in new_lines:
                    if line not in ref_lines:
                        listing.write(f'  + {line}\n')

    # KEEP-OUT
    # The keep-out stays obstructed on every layer, as in release 1.1.
    keepout = db.Region(db.Box(*(round(value * 1000) for value in args.keepout)))
    for layer in LAYERS:
        before = ref_obs.get(layer, db.Region()) & keepout
        after = new_obs.get(layer, db.Region()) & keepout
        if not (before - after).is_empty():
            failures.append(f'keep-out open on {layer}')

    # OBSTRUCTIONS
    # These may change. The differences are listed for the integration notes.
    for layer in LAYERS:
        before = ref_obs.get(layer, db.Region())
        after = new_obs.get(layer, db.Region())
        added = after - before
        taken = before - after
        print(f'abstract: {layer:9s} obstruction added {added.area() / 1e6:10.2f} um2, taken away {taken.area() / 1e6:10.2f} um2')

    if failures:
        print('FAIL abstract: ' + ', '.join(failures) + " differ from release 1.1's")
        raise SystemExit(1)
    print("PASS abstract: outline, pins, pin shapes, pin order, pin antenna figures and keep-out equal to release 1.1's")
