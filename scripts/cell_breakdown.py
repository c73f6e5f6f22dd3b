#!/usr/bin/env python3
# ==============================================================
# cell_breakdown.py  Routed instances by origin, from synthesis on
# ==============================================================

import argparse
import collections
import pathlib
import re
import sys

from scan_chains import Unreadable, read_netlist


# --------------------------------------------------------------
# Classes
# --------------------------------------------------------------
# Each routed instance takes the first class whose name and master
# patterns it matches. Classes marked "synthesis" take only names that
# the synthesized netlist holds. The last column says whether sign-off's
# placed_cells counts the class (no fill, decap, tap or macro).
MACRO_MASTER = r"fakeregfile_\w+"

CLASSES = [
    ("macros",                       "physical",  r".*",                                  MACRO_MASTER,                   False),
    ("fill",                         "physical",  r"FILLER_.*",                           r"(FILLER|FILLERxp5)_\w+",      False),
    ("decap",                        "physical",  r"DECAP_.*",                            r"DECAP\w+",                    False),
    ("tap cells",                    "physical",  r"TAP_TAPCELL_ROW_.*",                  r"TAPCELL_\w+",                 False),
    ("end cells",                    "physical",  r"PHY_EDGE_ROW_.*",                     r"TAPCELL_\w+",                 False),
    ("functional ECO cells",         "eco",       r".*",                                  r".*",                          True),
    ("scan flops",                   "synthesis", r".*",                                  r"SDFH\w+",                     True),
    ("flops outside scan",           "synthesis", r".*",                                  r"DFF\w+",                      True),
    ("clock gates",                  "synthesis", r".*",                                  r"ICG\w+",                      True),
    ("tie cells",                    "synthesis", r".*",                                  r"TIE(HI|LO)\w+",               True),
    ("buffers and inverters",        "synthesis", r".*",                                  r"(BUF|INV|CKINV|HB)\w+",       True),
    ("logic gates",                  "synthesis", r".*",                                  r".*",                          True),
    ("tie cells split per load",     "repair",    r".+_\d+",                              r"TIE(HI|LO)\w+",               True),
    ("port buffers",                 "clock",     r"(input|output)\d+",                   r"BUF\w+",                      True),
    ("clock tree buffers",           "clock",     r"clkbuf_.*",                           r"(BUF|INV|CKINV)\w+",          True),
    ("clock root delay buffers",     "clock",     r"(clk_core|hclk)_delay_\d+",           r"BUF\w+",                      True),
    ("macro clock buffers",          "clock",     r"clk_macro_\d+_(buffer|tap|delay_\d+)",    r"BUF\w+",                      True),
    ("hold buffers",                 "repair",    r"hold\d+",                             r"(BUF|INV|HB)\w+",             True),
    ("repair buffers and inverters", "repair",    r"rebuffer\d+",                         r"(BUF|INV|CKINV)\w+",          True),
    ("slew repair buffers",          "repair",    r"load_slew\d+",                        r"BUF\w+",                      True),
    ("scan lockup latches",          "scan",      r"scan_lockup_\d+",                     r"DLL\w+",                      True),
]

ORIGINS = {
    "physical":  "floorplan and finish",
    "synthesis": "synthesized netlist",
    "repair":    "design and timing repair",
    "clock":     "clock tree stage",
    "scan":      "scan stitching",
    "eco":       "functional ECO patch",
}


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------
def read_components(path):
    """(name, master) of every component, with the DEF escapes removed."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS\s*$", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no COMPONENTS section with its END")
    components = []
    for statement in found.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(\s|$)", statement)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{statement[:80]}'")
        components.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(components) != int(found.group(1)):
        raise Unreadable(f"{path}: COMPONENTS declares {found.group(1)}, holds {len(components)}")
    names = collections.Counter(name for name, _ in components)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        raise Unreadable(f"{path}: component {twice[0]} is declared {names[twice[0]]} times")
    return components


def read_synthesis(path):
    modules = read_netlist(path)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    module = next(iter(modules.values()))
    return {name.lstrip("\\"): master for name, (master, _) in module.instances.items()}


# --------------------------------------------------------------
# Classification
# --------------------------------------------------------------
def family(master):
    return master.split("_ASAP7")[0]


def size_and_flavour(master):
    match = re.match(r"(\w+?)(x\w+)?_ASAP7_75t_(\w+)$", master)
    if not match:
        return master, "", ""
    return match.group(1), match.group(2) or "", match.group(3)


def classify(components, synthesis, added=frozenset()):
    rules = [(label, origin, re.compile(name), re.compile(master), counted)
             for label, origin, name, master, counted in CLASSES]
    members = collections.defaultdict(list)
    unclassified = []
    for name, master in components:
        for label, origin, name_rule, master_rule, _ in rules:
            if not (name_rule.fullmatch(name) and master_rule.fullmatch(master)):
                continue
            if (origin == "eco") != (name in added):
                continue
            if origin == "synthesis" and name not in synthesis:
                continue
            if origin != "synthesis" and origin != "physical" and name in synthesis:
                continue
            if label == "tie cells split per load" and re.sub(r"_\d+$", "", name) not in synthesis:
                continue
            members[label].append((name, master))
            break
        else:
            unclassified.append((name, master))
    return members, unclassified


def changes(members, synthesis):
    """How the synthesized cells that remain differ from their synthesized masters."""
    kinds = collections.Counter()
    for label, origin, _, _, _ in CLASSES:
        if origin != "synthesis":
            continue
        for name, master in members[label]:
            before = synthesis[name]
            if before == master:
                kinds["same master"] += 1
                continue
            old_base, old_size, old_flavour = size_and_flavour(before)
            new_base, new_size, new_flavour = size_and_flavour(master)
            if old_base.startswith("DFF") and new_base.startswith("SDF"):
                kinds["scan twin, same drive" if old_size == new_size else "scan twin, other drive"] += 1
            elif old_base == new_base and old_size == new_size:
                kinds["threshold voltage only"] += 1
            elif old_base == new_base:
                kinds["drive strength"] += 1
            else:
                kinds["other function"] += 1
    return kinds


def top_masters(cells, count=4):
    families = collections.Counter(family(master) for _, master in cells)
    return ", ".join(f"{name} {number}" for name, number in families.most_common(count))


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="routed instances by origin, against the synthesized netlist")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    parser.add_argument("--synth", type=pathlib.Path, required=True, help="synthesized netlist")
    parser.add_argument("--added", type=pathlib.Path,
                        help="cells that a functional ECO added, one name a line, as the DEF names them")
    parser.add_argument("--out", type=pathlib.Path, help="TSV to write")
    arguments = parser.parse_args()
    try:
        components = read_components(arguments.def_path)
        synthesis = read_synthesis(arguments.synth)
        added = frozenset()
        if arguments.added:
            added = frozenset(line.strip().replace("\\", "") for line in arguments.added.read_text().splitlines() if line.strip())
            if not added:
                raise Unreadable(f"{arguments.added} names no cell")
            missing = added - {name for name, _ in components}
            if missing:
                raise Unreadable(f"{len(missing)} cells of {arguments.added} are not in the layout, such as {sorted(missing)[0]}")
    except (Unreadable, OSError) as error:
        print(f"FAIL cell breakdown cannot run: {error}")
        return 1

    members, unclassified = classify(components, synthesis, added)
    if unclassified:
        for name, master in unclassified[:10]:
            print(f"FAIL {name} ({master}) falls in no class")
        print(f"FAIL {len(unclassified)} instances fall in no class")
        return 1

    synthesized_cells = {name for name, master in synthesis.items() if not re.fullmatch(MACRO_MASTER, master)}
    routed = {name for name, _ in components}
    removed = collections.Counter(family(synthesis[name]) for name in synthesized_cells - routed)
    counted = sum(len(members[label]) for label, _, _, _, flag in CLASSES if flag)
    added = sum(len(members[label]) for label, origin, _, _, flag in CLASSES if flag and origin != "synthesis")
    if len(synthesized_cells) - sum(removed.values()) + added != counted:
        print(f"FAIL {len(synthesized_cells)} synthesized - {sum(removed.values())} removed + {added} added "
              f"is not {counted} placed cells")
        return 1

    rows = [("section", "class", "origin", "instances", "placed_cells", "masters")]
    for label, origin, _, _, flag in CLASSES:
        rows.append(("routed", label, ORIGINS[origin], str(len(members[label])), "yes" if flag else "no",
                     top_masters(members[label])))
    rows.append(("total", "routed instances", "", str(len(components)), "", ""))
    rows.append(("total", "placed cells", "", str(counted), "yes", ""))
    rows.append(("reconcile", "synthesized cells", "synthesized netlist", str(len(synthesized_cells)), "", ""))
    rows.append(("reconcile", "removed since synthesis", "design and timing repair", str(-sum(removed.values())), "",
                 ", ".join(f"{name} {number}" for name, number in removed.most_common(4))))
    rows.append(("reconcile", "added by the flow", "", str(added), "", ""))
    kinds = changes(members, synthesis)
    for kind in ("same master", "threshold voltage only", "drive strength", "scan twin, same drive",
                 "scan twin, other drive", "other function"):
        rows.append(("kept", kind, "synthesized netlist", str(kinds[kind]), "yes", ""))

    lines = [f"# generated by scripts/cell_breakdown.py from {arguments.def_path} and {arguments.synth}"]
    lines += ["\t".join(row) for row in rows]
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(lines) + "\n")
    width = max(len(row[1]) for row in rows)
    for row in rows[1:]:
        print(f"{row[0]:<10} {row[1]:<{width}} {row[3]:>8}  {row[4]:<3} {row[5]}")
    print(f"cell breakdown: {len(components)} instances in {len(CLASSES)} classes, {counted} placed cells, "
          f"{len(synthesized_cells)} at synthesis")
    return 0


if __name__ == "__main__":
    sys.exit(main())
