import argparse
import fnmatch
import math
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"FAIL model check: {path}:{number} is not 'pin max min': {line!r}")
        values = []
        for field in fields[1:]:
            try:
                values.append(float(field))
            except ValueError:
                values.append(None)
        slacks[fields[0]] = values
    if not slacks:
        sys.exit(f"FAIL model check: {path} lists no pin")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the slack that the partitions' timing models give at their inputs with flat timing.")
    parser.add_argument("--label", required=True)
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns by which the model may read a pin better than flat timing")
    parser.add_argument("--skip", nargs="*", default=[], help="pin patterns left out")
    args = parser.parse_args()

    model = read_slacks(args.model)
    flat = read_slacks(args.flat)
    if sorted(model) != sorted(flat):
        sys.exit(f"FAIL model check {args.label}: the model and flat timing list other pins")
    index = 0 if args.side == "max" else 1

    compared = 0
    skipped = 0
    worst = None
    over = []
    for pin in sorted(model):
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.skip):
            skipped += 1
            continue
        model_slack = model[pin][index]
        flat_slack = flat[pin][index]
        timed = [value is not None and math.isfinite(value) for value in (model_slack, flat_slack)]
        if not any(timed):
            continue
        if not all(timed):
            over.append((math.inf, pin, model_slack, flat_slack))
            continue
        compared += 1
        gain = model_slack - flat_slack
        if worst is None or gain > worst[0]:
            worst = (gain, pin, model_slack, flat_slack)
        if gain > args.tolerance:
            over.append((gain, pin, model_slack, flat_slack))

    if compared == 0:
        sys.exit(f"FAIL model check {args.label}: no pin is timed by both")
    gain, pin, model_slack, flat_slack = worst
    print(f"model check {args.label}: {compared} pins compared, {skipped} left out; the model reads at most "
          f"{gain:+.3f} ns against flat timing, at {pin} ({model_slack:.3f} against {flat_slack:.3f} ns)")
    if over:
        over.sort(reverse=True)
        gain, pin, model_slack, flat_slack = over[0]
        print(f"FAIL model check {args.label}: {len(over)} pins read over {args.tolerance:.3f} ns better by the model, "
              f"first {pin} (model {model_slack}, flat {flat_slack})")
        sys.exit(1)
    print(f"PASS model check {args.label}: no pin reads over {args.tolerance:.3f} ns better by the model")


if __name__ == "__main__":
    main()
