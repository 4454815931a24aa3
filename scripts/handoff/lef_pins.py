#!/usr/bin/env python3
"""lef_pins.py LEF [REFERENCE]

Writes the outline and the pins of a hand-off LEF, in file order, one line each: the
macro's class, size and origin, then each pin's name, direction, use and every port shape
(layer and rectangle). With a REFERENCE listing, compares the two and exits 1 on any
difference, so that a new build can be held to an earlier release's outline, pin names,
shapes and pin order.
"""

import sys


def listing(path):
    lines = []
    macro = None
    pin = None
    layer = None
    pins = 0
    with open(path) as lef:
        for raw in lef:
            words = raw.split()
            if not words or words[0] == "#":
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
                lines.append(f"macro {macro}")
            elif macro is None:
                continue
            elif pin is None and key in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY"):
                lines.append(" ".join(w for w in words if w != ";").lower())
            elif key == "PIN":
                pin = words[1]
                pins += 1
                lines.append(f"pin {pin}")
            elif pin is not None and key in ("DIRECTION", "USE", "SHAPE"):
                lines.append(f"  {key.lower()} {words[1]}")
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                coordinates = " ".join(f"{float(w):.3f}" for w in words[1:5])
                lines.append(f"  {layer} {coordinates}")
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "OBS":
                break
    if macro is None or pins == 0:
        raise SystemExit(f"FAIL lef {path}: no macro or no pins")
    return lines


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    lines = listing(sys.argv[1])
    if len(sys.argv) == 2:
        print("\n".join(lines))
        return 0
    with open(sys.argv[2]) as reference_file:
        reference = [line.rstrip("\n") for line in reference_file if not line.startswith("#")]
    if reference == lines:
        pin_count = sum(line.startswith("pin ") for line in lines)
        print(f"PASS lef {sys.argv[1]}: outline and {pin_count} pins with their shapes, in order, equal {sys.argv[2]}")
        return 0
    for index, (old, new) in enumerate(zip(reference, lines)):
        if old != new:
            print(f"FAIL lef {sys.argv[1]}: line {index + 1} reads '{new}' where {sys.argv[2]} has '{old}'")
            return 1
    print(f"FAIL lef {sys.argv[1]}: {len(lines)} lines where {sys.argv[2]} has {len(reference)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
