#!/usr/bin/env python3
"""Outline and pins of two LEF abstracts of one block, compared shape for shape.

Antenna figures and obstructions are left out, since they follow the routing
inside the block and not its boundary.
"""
import argparse
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", text, re.M)
    if size is None:
        raise ValueError(f"{path} gives no SIZE")
    outline = (size.group(1), size.group(2), origin.groups() if origin else ("0", "0"))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT ") or line.startswith("POLYGON "):
                shapes.append((layer, " ".join(line.rstrip(" ;").split())))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise ValueError(f"{path} holds no pins")
    return macros[0], outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    try:
        reference = read_abstract(arguments.reference)
        candidate = read_abstract(arguments.candidate)
    except (OSError, ValueError) as error:
        print(f"FAIL lef pins: {error}")
        return 1

    problems = []
    if reference[0] != candidate[0]:
        problems.append(f"macro {candidate[0]}, the reference {reference[0]}")
    if reference[1] != candidate[1]:
        problems.append(f"outline {candidate[1]}, the reference {reference[1]}")
    for name in sorted(set(reference[2]) | set(candidate[2])):
        if name not in candidate[2]:
            problems.append(f"pin {name} is missing")
        elif name not in reference[2]:
            problems.append(f"pin {name} is new")
        elif reference[2][name] != candidate[2][name]:
            problems.append(f"pin {name} differs in direction, use or shapes")
    if problems:
        print(f"FAIL lef pins: {len(problems)} differences between {arguments.reference} and {arguments.candidate}")
        for problem in problems[:20]:
            print(f"     {problem}")
        return 1
    shapes = sum(len(pin[2]) for pin in candidate[2].values())
    print(f"ok   lef pins: {candidate[0]} has the reference's outline {candidate[1][0]} x {candidate[1][1]} um "
          f"and its {len(candidate[2])} pins with {shapes} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
