#!/usr/bin/env python3
"""Compare two abstracts of one block: outline, pin names, directions and pin shapes."""
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL)
    if len(macros) != 1:
        sys.exit(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.MULTILINE)
    if not size:
        sys.exit(f"{path}: no SIZE in {name}")
    outline = (tuple(float(value) for value in size.groups()),
               tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0))
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(round(float(value), 4) for value in words[1:5])))
        pins[pin] = (direction.group(1) if direction else None, sorted(shapes))
    return name, outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE.lef CANDIDATE.lef")
    reference, candidate = (read_abstract(path) for path in sys.argv[1:])
    faults = []
    if reference[0] != candidate[0]:
        faults.append(f"macro {candidate[0]}, expected {reference[0]}")
    if reference[1] != candidate[1]:
        faults.append(f"outline {candidate[1]}, expected {reference[1]}")
    missing = sorted(set(reference[2]) - set(candidate[2]))
    extra = sorted(set(candidate[2]) - set(reference[2]))
    if missing:
        faults.append(f"{len(missing)} pins missing, first {missing[:3]}")
    if extra:
        faults.append(f"{len(extra)} pins added, first {extra[:3]}")
    moved = [pin for pin in sorted(set(reference[2]) & set(candidate[2])) if reference[2][pin] != candidate[2][pin]]
    if moved:
        faults.append(f"{len(moved)} pins differ in direction or shapes, first {moved[:3]}")
    shapes = sum(len(pin[1]) for pin in reference[2].values())
    if faults:
        for fault in faults:
            print(f"FAIL: {sys.argv[2]}: {fault}")
        return 1
    print(f"LEF MATCH {candidate[0]}: outline {candidate[1][0][0]} x {candidate[1][0][1]} um, "
          f"{len(candidate[2])} pins with {shapes} shapes as in {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
