#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


class Unreadable(Exception):
    pass


def read_dump(path):
    pins = {}
    spreads = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("# "):
        raise Unreadable(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if fields[:1] == ["spread"] and len(fields) == 4:
            spreads[fields[1]] = (float(fields[2]), float(fields[3]))
        elif len(fields) == 3 and fields[2] == "unconnected":
            pins[fields[0]] = (fields[1], None, None, [])
        elif len(fields) == 6 and fields[1] in ("input", "output"):
            figures = []
            for value in fields[2:4]:
                if value != "none" and not re.fullmatch(r"-?\d+(\.\d+)?", value):
                    raise Unreadable(f"{path}:{number}: unreadable figure '{value}'")
                figures.append(None if value == "none" else float(value))
            trees = [] if fields[5] == "-" else fields[5].split(",")
            pins[fields[0]] = (fields[1], *figures, trees)
        else:
            raise Unreadable(f"{path}:{number}: unreadable line '{line}'")
    return pins, spreads


def pin_name(pin):
    return pin.split("/", 1)[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allowance", action="append", required=True,
                        help="CORNER=PS, the edge allowance of one corner")
    parser.add_argument("--uncompared", default="", help="channel pins left out, as patterns")
    parser.add_argument("--report", required=True)
    parser.add_argument("runs", nargs="+", help="MODE_CORNER=MODEL_DUMP,FLAT_DUMP")
    args = parser.parse_args()
    uncompared = args.uncompared.split()
    allowances = {}
    for item in args.allowance:
        corner, _, value = item.partition("=")
        try:
            allowances[corner] = float(value)
        except ValueError:
            sys.exit(f"check_model: unreadable allowance '{item}'")

    lines = []
    failures = 0
    runs = []
    for run in args.runs:
        name, _, files = run.partition("=")
        mode, _, corner = name.partition("_")
        model_dump, _, flat_dump = files.partition(",")
        if not (mode and corner and model_dump and flat_dump):
            sys.exit(f"check_model: unreadable run '{run}'")
        runs.append((mode, corner, model_dump, flat_dump))

    # the spread of each corner's trees, from its functional flat session
    spreads = {}
    dumps = {}
    for mode, corner, model_dump, flat_dump in runs:
        try:
            dumps[(mode, corner)] = (read_dump(model_dump)[0], *read_dump(flat_dump))
        except Unreadable as error:
            lines.append(f"FAIL {mode} {corner}: {error}")
            failures += 1
            continue
        if mode == "func":
            spreads[corner] = dumps[(mode, corner)][2]

    for mode, corner, _, _ in runs:
        if (mode, corner) not in dumps:
            continue
        model, flat, _ = dumps[(mode, corner)]
        trees = spreads.get(corner)
        if not trees:
            lines.append(f"FAIL {mode} {corner}: no spread of the channel's trees measured at {corner}")
            failures += 1
            continue
        if corner not in allowances:
            lines.append(f"FAIL {mode} {corner}: no edge allowance given for {corner}")
            failures += 1
            continue
        allowance = allowances[corner]

        # the spread of the tree behind a pin in its own copy, or of every tree
        # of that copy where the view relates the pin to no clock
        def tolerance_of(pin, pin_trees):
            instance = pin.split("/", 1)[0]
            spans = [latest - earliest for name, (earliest, latest) in trees.items()
                     if name.split("/", 1)[0] == instance
                     and (not pin_trees or name.split("/", 1)[1] in pin_trees)]
            return max(spans) + allowance if spans else None

        compared = 0
        over = []
        worst = None
        over_ratio = []
        for pin in sorted(set(model) | set(flat)):
            if any(fnmatch.fnmatchcase(pin_name(pin), pattern) for pattern in uncompared):
                continue
            if pin not in model or pin not in flat:
                lines.append(f"FAIL {mode} {corner} {pin}: only in the {'flat' if pin in flat else 'model'} view")
                failures += 1
                continue
            direction, *model_figures, pin_trees = model[pin]
            _, *flat_figures, _ = flat[pin]
            tolerance = tolerance_of(pin, pin_trees)
            if tolerance is None:
                lines.append(f"FAIL {mode} {corner} {pin}: no spread measured for its tree")
                failures += 1
                continue
            sides = ("setup slack", "hold slack") if direction == "input" else ("late arrival", "early arrival")
            for side, model_figure, flat_figure in zip(sides, model_figures, flat_figures):
                if model_figure is None and flat_figure is None:
                    continue
                if model_figure is None or flat_figure is None:
                    timed = "flat" if model_figure is None else "model"
                    over.append(f"FAIL {mode} {corner} {pin} {side}: found only in the {timed} view")
                    continue
                compared += 1
                difference = model_figure - flat_figure
                over_ratio.append((abs(difference) / tolerance, pin, side))
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, pin, side, model_figure, flat_figure, tolerance)
                if abs(difference) > tolerance:
                    over.append(f"FAIL {mode} {corner} {pin} {side}: model {model_figure:.1f} ps, "
                                f"flat {flat_figure:.1f} ps, difference {difference:+.1f} ps, "
                                f"tolerance {tolerance:.1f} ps")
        if not compared:
            lines.append(f"FAIL {mode} {corner}: no crossing path timed in both views")
            failures += 1
            continue
        lines.extend(over)
        failures += len(over)
        status = "FAIL" if over else "PASS"
        difference, pin, side, model_figure, flat_figure, tolerance = worst
        closest = max(over_ratio)
        lines.append(f"{status} {mode} {corner}: largest difference {difference:+.1f} ps at {pin} {side} "
                     f"(model {model_figure:.1f}, flat {flat_figure:.1f}, tolerance {tolerance:.1f} ps), "
                     f"largest share of its tolerance {closest[0]:.0%} at {closest[1]} {closest[2]}, "
                     f"{compared} figures compared, {len(over)} beyond")
        widest = {}
        for name, (earliest, latest) in trees.items():
            clock_pin = name.split("/", 1)[1]
            widest[clock_pin] = max(widest.get(clock_pin, 0.0), latest - earliest)
        for clock_pin, spread in sorted(widest.items()):
            lines.append(f"tree {mode} {corner} {clock_pin}: spread up to {spread:.1f} ps in a copy, "
                         f"tolerance {spread + allowance:.1f} ps (edge {allowance:.1f} ps)")

    if uncompared:
        lines.append("left out: " + " ".join(uncompared))
    lines.append("MODEL CHECK FAIL" if failures else "MODEL CHECK PASS")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("FAIL ") or " ps at " in line:
            print(line)
    print(f"{failures} failures, report {args.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
