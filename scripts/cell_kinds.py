#!/usr/bin/env python3
# ==============================================================
# cell_kinds.py  Cells of netlists by kind and threshold flavour
# ==============================================================

import argparse
import collections
import gzip
import pathlib
import re
import sys

from scan_chains import Unreadable, read_netlist


# --------------------------------------------------------------
# Kinds
# --------------------------------------------------------------
# A master takes the first kind whose pattern matches its name without
# the kit's suffix. Every cell of the Liberty files must take one, so a
# cell that the list misses fails the run instead of going uncounted.
KINDS = [
    ("macros",                    r"fakeregfile_\w+"),
    ("flops, asynchronous clear", r"DFFASRHQNx\w+"),
    ("scan flops",                r"SDF[HL]x\w+"),
    ("flops",                     r"DFF[HL]QN?x\w+"),
    ("latches",                   r"D[HL]Lx\w+"),
    ("clock gates",               r"ICGx\w+"),
    ("tie cells",                 r"TIE(HI|LO)x\w+"),
    ("inverters",                 r"(INV|CKINVDC)x\w+"),
    ("buffers",                   r"BUFx\w+"),
    ("delay cells",               r"HB\dx\w+"),
    ("NAND",                      r"NAND\dx\w+"),
    ("NOR",                       r"NOR\dx\w+"),
    ("AND",                       r"AND\dx\w+"),
    ("OR",                        r"OR\dx\w+"),
    ("XOR, XNOR",                 r"XN?OR2x\w+"),
    ("AOI, OAI",                  r"(AOI|OAI)\d+x\w+|A2O1A1(O1)?Ix\w+|O2A1O1Ix\w+"),
    ("AO, OA",                    r"(AO|OA)\d+x\w+"),
    ("majority",                  r"MAJI?x\w+"),
    ("half and full adders",      r"(HA|FA)x\w+"),
]

FLAVOURS = ["R", "L", "SL"]
STANDARD = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)")


def kind_of(master):
    """(kind, flavour) of a master, or None where no kind takes it."""
    found = STANDARD.fullmatch(master)
    base, flavour = (found.group(1), found.group(2)) if found else (master, "-")
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, base):
            if (kind == "macros") == (flavour == "-"):
                return kind, flavour
            return None
    return None


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
AREA = re.compile(r"^\s*area\s*:\s*\"?([-+0-9.eE]+)\"?\s*;?\s*$", re.M)


def read_areas(paths):
    areas = {}
    for path in paths:
        try:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        headers = list(CELL_GROUP.finditer(text))
        if not headers:
            raise Unreadable(f"{path}: no cell group")
        for header, following in zip(headers, headers[1:] + [None]):
            end = following.start() if following else len(text)
            area = AREA.search(text, header.end(), end)
            if not area:
                raise Unreadable(f"{path}: cell {header.group(1)} has no area")
            name, value = header.group(1), float(area.group(1))
            if name in areas and areas[name] != value:
                raise Unreadable(f"{path}: cell {name} has area {value}, another file {areas[name]}")
            areas[name] = value
    return areas


def read_instances(path):
    """master of every instance of a flat gate-level netlist"""
    modules = read_netlist(path)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    module = next(iter(modules.values()))
    if not module.instances:
        raise Unreadable(f"{path}: no instance")
    return [master for master, _ in module.instances.values()]


# --------------------------------------------------------------
# Table
# --------------------------------------------------------------
def tally(masters, areas):
    counts = collections.Counter()
    sizes = collections.Counter()
    for master, number in collections.Counter(masters).items():
        kind, flavour = kind_of(master)
        counts[kind, flavour] += number
        sizes[kind, flavour] += number * areas[master]
    return counts, sizes


def table_rows(tallies):
    """(label, flavour, [(cells, area) per netlist]) of kinds, flavours and totals"""
    def row(label, flavour, keys):
        return (label, flavour, [(sum(counts[key] for key in keys), sum(sizes[key] for key in keys))
                                 for counts, sizes in tallies])

    present = set().union(*(counts.keys() for counts, _ in tallies))
    rows = []
    for kind, _ in KINDS:
        keys = [(kind, flavour) for flavour in FLAVOURS + ["-"] if (kind, flavour) in present]
        rows += [row(kind, flavour, [(kind, flavour)]) for _, flavour in keys]
        if len(keys) > 1:
            rows.append(row(kind, "all", keys))
    cells = [key for key in present if key[0] != "macros"]
    for flavour in FLAVOURS:
        rows.append(row("standard cells", flavour, [key for key in cells if key[1] == flavour]))
    rows.append(row("standard cells", "all", cells))
    rows.append(row("all instances", "all", list(present)))
    return rows


def write_text(names, rows):
    base = names[-2] if len(names) > 1 else None
    header = f"{'kind':<26} {'Vt':<4}" + "".join(f" {name + ' cells':>11} {name + ' um2':>10}" for name in names)
    if base:
        header += f" {'diff cells':>11} {'diff um2':>10}"
    lines = [header, "-" * len(header)]
    previous = None
    for label, flavour, values in rows:
        if previous is not None and label != previous:
            lines.append("")
        previous = label
        line = f"{label:<26} {flavour:<4}" + "".join(f" {count:>11,} {area:>10.1f}" for count, area in values)
        if base:
            line += f" {values[-1][0] - values[-2][0]:>+11,} {values[-1][1] - values[-2][1]:>+10.1f}"
        lines.append(line)
    if base:
        lines.append("")
        lines.append(f"diff: {names[-1]} minus {base}; area from the Liberty files given")
    return lines


def write_tsv(path, names, rows, sources):
    lines = [f"# generated by scripts/cell_kinds.py from {', '.join(sources)}"]
    columns = ["kind", "vt"] + [f"{name}_{what}" for name in names for what in ("cells", "area_um2")]
    if len(names) > 1:
        columns += ["diff_cells", "diff_area_um2"]
    lines.append("\t".join(columns))
    for label, flavour, values in rows:
        fields = [label, flavour] + [item for count, area in values for item in (str(count), f"{area:.3f}")]
        if len(names) > 1:
            fields += [str(values[-1][0] - values[-2][0]), f"{values[-1][1] - values[-2][1]:.3f}"]
        lines.append("\t".join(fields))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="cells of gate-level netlists by kind and threshold flavour")
    parser.add_argument("netlists", nargs="+", metavar="NAME=PATH")
    parser.add_argument("--liberty", type=pathlib.Path, action="append", required=True,
                        help="a Liberty file of the flow, once each")
    parser.add_argument("--tsv", type=pathlib.Path, help="table to write as TSV")
    arguments = parser.parse_args()

    netlists = []
    for item in arguments.netlists:
        name, _, path = item.partition("=")
        if not name or not path:
            print(f"FAIL could not run: '{item}' is not NAME=PATH")
            return 1
        if name in (known for known, _ in netlists):
            print(f"FAIL could not run: netlist name {name} given twice")
            return 1
        netlists.append((name, pathlib.Path(path)))

    try:
        areas = read_areas(arguments.liberty)
        masters = {name: read_instances(path) for name, path in netlists}
    except (Unreadable, OSError) as error:
        print(f"FAIL could not run: {error}")
        return 1

    # Kit cells without a kind, then masters that the libraries lack
    failures = [f"FAIL library cell {cell} takes no kind" for cell in sorted(areas) if kind_of(cell) is None]
    for name, path in netlists:
        unknown = collections.Counter(master for master in masters[name]
                                      if master not in areas or kind_of(master) is None)
        for master, number in sorted(unknown.items()):
            reason = "takes no kind" if master in areas else "is in no Liberty file given"
            failures.append(f"FAIL {name} ({path}): unknown master {master}, {number} instance(s), {reason}")
    if failures:
        print("\n".join(failures))
        print(f"FAIL nothing counted: {len(failures)} faults above")
        return 1

    tallies = [tally(masters[name], areas) for name, _ in netlists]
    names = [name for name, _ in netlists]
    rows = table_rows(tallies)
    lines = write_text(names, rows)
    print("\n".join(lines))
    if arguments.tsv:
        write_tsv(arguments.tsv, names, rows, [str(path) for _, path in netlists])
    print("cell kinds: " + ", ".join(f"{name} {len(masters[name]):,} instances" for name in names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
