#!/usr/bin/env python3
"""fulmar_rzf abstract pins and outline against a reference"""

import argparse
import re
import sys

OUTLINE_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class LefError(Exception):
    pass


def note(message):
    print(f"lef_compare: {message}", flush=True)


def read_abstract(path, macro):
    """Outline statements and the shapes, direction and use of every pin of one macro."""
    try:
        with open(path) as handle:
            lines = [line.split("#", 1)[0].strip() for line in handle]
    except OSError as error:
        raise LefError(f"{path} can't be read ({error.strerror})")

    outline = {}
    pins = {}
    inside = False
    pin = None
    layer = None
    found = False
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        if not inside:
            if words[:2] == ["MACRO", macro]:
                inside = found = True
            continue
        if words == ["END", macro]:
            inside = False
            continue
        if pin is None:
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{path} line {number}: pin {pin} appears twice")
                pins[pin] = {"DIRECTION": "", "USE": "", "SHAPE": "", "shapes": []}
                layer = None
            elif words[0] in OUTLINE_KEYS:
                outline[words[0]] = " ".join(words[1:])
            continue
        if words == ["END", pin]:
            pin = None
        elif words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][words[0]] = " ".join(words[1:])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            try:
                points = tuple(round(float(value) * 1000) for value in re.findall(r"-?\d+(?:\.\d+)?", " ".join(words[1:])))
            except ValueError:
                raise LefError(f"{path} line {number}: shape not understood: {line}")
            if words[1] == "MASK":
                points = points[1:]
            pins[pin]["shapes"].append((layer, words[0], points))
    if not found:
        raise LefError(f"{path} has no macro {macro}")
    if inside or pin is not None:
        raise LefError(f"{path} ends inside macro {macro}")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pin")
    for entry in pins.values():
        entry["shapes"].sort()
    return outline, pins


def describe(entry):
    shapes = "; ".join(f"{layer} {kind} {' '.join(f'{value / 1000:g}' for value in points)}"
                       for layer, kind, points in entry["shapes"][:3])
    more = f" and {len(entry['shapes']) - 3} more" if len(entry["shapes"]) > 3 else ""
    return f"{entry['DIRECTION'] or '-'} {entry['USE'] or '-'}, {len(entry['shapes'])} shapes ({shapes}{more})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the abstract whose pins and outline must be kept")
    parser.add_argument("abstract", help="the abstract under test")
    parser.add_argument("--macro", default="fulmar_rzf")
    args = parser.parse_args()

    try:
        reference_outline, reference_pins = read_abstract(args.reference, args.macro)
        outline, pins = read_abstract(args.abstract, args.macro)
    except LefError as error:
        note(f"FAIL  {error}")
        return 1
    note(f"{args.abstract} against {args.reference}, macro {args.macro}")

    failures = 0
    for key in OUTLINE_KEYS:
        if reference_outline.get(key) != outline.get(key):
            failures += 1
            note(f"FAIL  {key} is '{outline.get(key, '')}', was '{reference_outline.get(key, '')}'")
    if not failures:
        note("PASS  outline: " + ", ".join(f"{key} {outline[key]}" for key in OUTLINE_KEYS if key in outline))

    # Compare every pin, signal and supply alike
    changed = []
    for name in sorted(reference_pins.keys() | pins.keys()):
        if name not in pins:
            changed.append(f"pin {name} is gone")
        elif name not in reference_pins:
            changed.append(f"pin {name} is new: {describe(pins[name])}")
        elif pins[name] != reference_pins[name]:
            changed.append(f"pin {name} is {describe(pins[name])}, was {describe(reference_pins[name])}")
    for line in changed[:10]:
        note(f"FAIL  {line}")
    if len(changed) > 10:
        note(f"FAIL  {len(changed) - 10} more pins changed")
    failures += len(changed)

    shapes = sum(len(entry["shapes"]) for entry in pins.values())
    if not changed:
        note(f"PASS  pins: {len(pins)} pins with {shapes} shapes, each as in the reference")
    if failures:
        note(f"{failures} differences")
        return 1
    note("pins and outline as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
