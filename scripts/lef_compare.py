#!/usr/bin/env python3
# ==============================================================
# lef_compare.py  Two block abstracts and bump maps compared
# ==============================================================

import argparse
import collections
import pathlib
import re
import sys
import tomllib


class Unreadable(Exception):
    pass


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------
def read_lef(path):
    """Macro name, class, size, pins {name: (direction, use, shapes)} and obstructions."""
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO section")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\w+)\s*;", body, re.M)
    if not size or not kind:
        raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = shapes_of(pin_body, f"{path}: pin {pin}")
        if not shapes:
            raise Unreadable(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "", shapes)
    if not pins:
        raise Unreadable(f"{path}: macro {name} has no pins")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes_of(obstruction.group(1), f"{path}: OBS") if obstruction else collections.Counter()
    return {"name": name, "class": kind.group(1), "size": (size.group(1), size.group(2)),
            "pins": pins, "obstructions": obstructions}


def shapes_of(text, where):
    """Counter of (layer, rectangle) in a PORT or OBS body."""
    shapes = collections.Counter()
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 6:
                raise Unreadable(f"{where}: unreadable line '{line.strip()}'")
            shapes[(layer, tuple(f"{float(value):.4f}" for value in words[1:5]))] += 1
        elif words[0] in ("POLYGON", "VIA"):
            raise Unreadable(f"{where}: {words[0]} is not read")
    return shapes


def read_bumps(path):
    data = tomllib.loads(path.read_text())
    sources = data.get("power", {}).get("sources", {})
    if not sources:
        raise Unreadable(f"{path}: no power.sources")
    return {net: sorted(tuple(point) for point in points) for net, points in sources.items()}


# --------------------------------------------------------------
# Comparison
# --------------------------------------------------------------
def compare(reference, other):
    """Lines of PASS or FAIL for each part of the abstract."""
    lines = []

    def verdict(good, words):
        lines.append(f"{'PASS' if good else 'FAIL'} {words}")

    verdict(reference["name"] == other["name"] and reference["class"] == other["class"],
            f"macro {other['name']} class {other['class']} (reference {reference['name']} {reference['class']})")
    verdict(reference["size"] == other["size"], f"size {' x '.join(other['size'])} um "
            f"(reference {' x '.join(reference['size'])})")
    missing = sorted(set(reference["pins"]) - set(other["pins"]))
    extra = sorted(set(other["pins"]) - set(reference["pins"]))
    verdict(not missing and not extra, f"pin names: {len(other['pins'])} "
            f"(reference {len(reference['pins'])}), missing {missing[:5]}, extra {extra[:5]}")
    moved = [pin for pin in sorted(set(reference["pins"]) & set(other["pins"]))
             if reference["pins"][pin] != other["pins"][pin]]
    verdict(not moved, f"pin direction, use, layers and shapes: {len(moved)} differ"
            + (f", such as {', '.join(moved[:5])}" if moved else ""))
    layers = sorted({layer for layer, _ in reference["obstructions"]} | {layer for layer, _ in other["obstructions"]})
    differ = [layer for layer in layers
              if {key: count for key, count in reference["obstructions"].items() if key[0] == layer}
              != {key: count for key, count in other["obstructions"].items() if key[0] == layer}]
    verdict(not differ, f"obstructions: {sum(other['obstructions'].values())} shapes on {len(layers)} layers, "
            + (f"differ on {', '.join(differ)}" if differ else "equal on every layer"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare a block's LEF abstract and bump map with a reference")
    parser.add_argument("--reference", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--reference-bumps", type=pathlib.Path, required=True)
    parser.add_argument("--bumps", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    try:
        lines = compare(read_lef(arguments.reference), read_lef(arguments.lef))
        reference_bumps = read_bumps(arguments.reference_bumps)
        bumps = read_bumps(arguments.bumps)
    except (Unreadable, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL could not run: {error}")
        return 1
    for net in sorted(set(reference_bumps) | set(bumps)):
        ours = bumps.get(net, [])
        theirs = reference_bumps.get(net, [])
        good = ours == theirs
        lines.append(f"{'PASS' if good else 'FAIL'} bump landings of {net}: {len(ours)} "
                     f"(reference {len(theirs)}){'' if good else ', positions differ'}")
    for line in lines:
        print(line)
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"{len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
