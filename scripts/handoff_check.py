#!/usr/bin/env python3
# ==============================================================
# handoff_check.py  Hand-off trial results against sign-off
# ==============================================================

import argparse
import bisect
import hashlib
import json
import pathlib
import re
import sys

DESIGN = "sundew_omb"
VIEWS = [
    "sundew_omb.gds", "sundew_omb.v", "sundew_omb.lef", "sundew_omb.bumps.toml",
    "sundew_omb_SS.lib", "sundew_omb_FF.lib", "sundew_omb_SS.spef", "sundew_omb_FF.spef",
    "sdc/func_SS.sdc", "sdc/func_FF.sdc", "sdc/shift_SS.sdc", "sdc/shift_FF.sdc",
    "ir/sundew_omb_VDD_ir.png", "ir/sundew_omb_VSS_ir.png", "ir/sundew_omb_ir.txt",
]
# The standalone SDC must time as the project's constraints do
SAME_AS_PROJECT_PS = 0.1


class Check:
    def __init__(self):
        self.faults = []

    def fail(self, text):
        self.faults.append(text)
        print(f"FAIL  {text}")


# --------------------------------------------------------------
# Manifest
# --------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(check, views):
    path = views / "MANIFEST.tsv"
    if not path.is_file():
        check.fail(f"{path} is missing")
        return
    header = {}
    rows = {}
    for line in path.read_text().splitlines():
        field = re.match(r"# (release|commit|tree)\s+(.+)$", line)
        if field:
            header[field.group(1)] = field.group(2)
        elif line and not line.startswith("#") and not line.startswith("file\t"):
            parts = line.split("\t")
            if len(parts) != 6 or not parts[1].isdigit():
                check.fail(f"{path}: cannot parse '{line}'")
                continue
            rows[parts[0]] = parts
    for key in ("release", "commit", "tree"):
        if key not in header:
            check.fail(f"{path}: no {key} line")
    for name in VIEWS:
        if name not in rows:
            check.fail(f"view {name} is not in the manifest")
    matched = 0
    for name, (_, size, digest, corner, mode, kind) in sorted(rows.items()):
        view = views / name
        if not view.is_file():
            check.fail(f"view {name} is missing")
        elif view.stat().st_size != int(size) or sha256(view) != digest:
            check.fail(f"view {name} differs from the manifest")
        else:
            matched += 1
    print(f"manifest  {header.get('release', '?')}, commit {header.get('commit', '?')}, "
          f"tree {header.get('tree', '?')}; {matched} of {len(rows)} files match")


# --------------------------------------------------------------
# Trial reports
# --------------------------------------------------------------
def parse_report(check, path, with_arcs):
    if not path.is_file():
        check.fail(f"report {path} is missing")
        return None
    text = path.read_text()
    found = {}
    clocked = re.search(r"^registers (\d+) without a rising clock edge (\d+)$", text, re.M)
    if not clocked:
        check.fail(f"{path}: cannot parse the count of registers without a clock")
        return None
    if int(clocked.group(1)) == 0 or int(clocked.group(2)):
        check.fail(f"{path}: {clocked.group(2)} of {clocked.group(1)} registers without a rising clock edge")
    for side in ("max", "min"):
        value = re.search(rf"^worst slack {side} (-?[0-9.]+)\s*$", text, re.M)
        if not value:
            check.fail(f"{path}: cannot parse the worst {side} slack")
            return None
        found[side] = float(value.group(1))
    annotation = re.search(r"^Found (\d+) unannotated drivers\.", text, re.M)
    if not annotation:
        check.fail(f"{path}: cannot parse the parasitic annotation")
        return None
    found["unannotated"] = int(annotation.group(1))
    found["arcs"] = {}
    for line in re.findall(r"^model_arc .*$", text, re.M):
        words = line.split()
        try:
            numbers = dict(zip(words[5::2], map(float, words[6::2])))
            found["arcs"][(words[1], words[3])] = (words[2], float(words[4]), numbers)
        except (IndexError, ValueError):
            check.fail(f"{path}: cannot parse '{line}'")
            return None
    if not with_arcs:
        return found
    capacitance = re.search(r"^model_cap (\S+) ([0-9.]+)$", text, re.M)
    if len(found["arcs"]) != 4 or not capacitance:
        check.fail(f"{path}: the port figures for the Liberty comparison are incomplete")
        return None
    found["capacitance"] = float(capacitance.group(2))
    return found


def project_slack(check, path):
    try:
        lines = path.read_text().splitlines()
        _, _, setup, hold = lines[1].split("\t")
        return float(setup), float(hold)
    except (OSError, IndexError, ValueError):
        check.fail(f"cannot parse the project constraints' slack in {path}")
        return None


def signoff_slack(check, path, mode, corner):
    try:
        figures = json.loads(path.read_text())["figures"]
        return (figures[f"setup_slack_{mode}_{corner}_ns"] * 1e3,
                figures[f"hold_slack_{mode}_{corner}_ns"] * 1e3)
    except (OSError, KeyError, TypeError, ValueError):
        check.fail(f"cannot read sign-off's {mode} {corner} slack from {path}")
        return None


# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------
def block(text, start):
    """Text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for at in range(opening, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:at]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"\\]+", text) if value]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block(text, match.end())
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indices = {number: numbers(values) for number, values in re.findall(r"index_(\d)\s*\(([^)]*)\)", body)}
        found[match.group(1)] = [(name, indices[number]) for number, name in sorted(variables)]
    return found


def interpolate(axis, value):
    """Lower index and weight along one axis, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(table, variables, point):
    axes = [values for _, values in variables]
    if len(axes) == 1:
        at, weight = interpolate(axes[0], point[variables[0][0]])
        return table[at] + weight * (table[at + 1] - table[at])
    row, row_weight = interpolate(axes[0], point[variables[0][0]])
    column, column_weight = interpolate(axes[1], point[variables[1][0]])
    width = len(axes[1])
    corners = [table[(row + down) * width + column + right] for down in (0, 1) for right in (0, 1)]
    top = corners[0] + column_weight * (corners[1] - corners[0])
    bottom = corners[2] + column_weight * (corners[3] - corners[2])
    return top + row_weight * (bottom - top)


def pin_arcs(text, port):
    """(timing_type, related pin, early, {table: (template, values)}) of a pin's timing groups."""
    start = re.search(r'pin\s*\(\s*"' + re.escape(port) + r'"\s*\)', text)
    if not start:
        raise ValueError(f"no pin {port}")
    body = block(text, start.end())
    capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", body).group(1))
    arcs = []
    for match in re.finditer(r"\btiming\s*\(\s*\)", body):
        group = block(body, match.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1)
        tables = {}
        for table in re.finditer(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)", group):
            tables[table.group(1)] = (table.group(2), numbers(re.search(r"values\s*\(([^)]*)\)", block(group, table.end())).group(1)))
        arcs.append((kind, related, "sdf_cond" in group, tables))
    return capacitance, arcs


def model_figures(text, input_port, output_port, arcs, load):
    """The model's figures at the flat session's slews, in the order of the flat ones."""
    shapes = templates(text)
    capacitance, input_arcs = pin_arcs(text, input_port)
    _, output_arcs = pin_arcs(text, output_port)
    figures = {}
    for check_kind in ("setup", "hold"):
        _, _, slews = arcs[("input", check_kind)]
        point = {"related_pin_transition": slews["clock_slew"], "constrained_pin_transition": slews["data_slew"]}
        values = [lookup(values, shapes[template], point)
                  for kind, related, _, tables in input_arcs if kind == f"{check_kind}_rising" and related == "clk_core"
                  for template, values in tables.values()]
        if not values:
            raise ValueError(f"no {check_kind} arc of {input_port} against clk_core")
        figures[("input", check_kind)] = max(values)
    for side in ("max", "min"):
        _, _, slews = arcs[("output", side)]
        point = {"input_net_transition": slews["clock_slew"], "total_output_net_capacitance": load}
        values = [lookup(values, shapes[template], point)
                  for kind, related, early, tables in output_arcs
                  if kind == "rising_edge" and related == "clk_core" and early == (side == "min")
                  for name, (template, values) in tables.items() if name.startswith("cell_")]
        if not values:
            raise ValueError(f"no clk_core {side} arc of {output_port}")
        figures[("output", side)] = max(values) if side == "max" else min(values)
    return capacitance, figures


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off trial with sign-off")
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--project", required=True, type=pathlib.Path, help="folder of the project constraints' slack")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off's report.json")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--output-load", type=float, required=True, help="set_load of the output port, fF")
    args = parser.parse_args()

    check = Check()
    check_manifest(check, args.views)

    print()
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'trial ps':>9} {'project ps':>10} {'sign-off ps':>11} {'trial - sign-off':>16}")
    results = {}
    for mode in args.modes:
        for corner in args.corners:
            report = parse_report(check, args.reports / f"{mode}_{corner}.rpt", mode == "func")
            project = project_slack(check, args.project / f"{mode}_{corner}.slack")
            signoff = signoff_slack(check, args.signoff, mode, corner)
            if report is None:
                continue
            results[(mode, corner)] = report
            if report["unannotated"]:
                print(f"note  {mode} {corner}: {report['unannotated']} drivers have no parasitics in the SPEF")
            for index, (check_kind, side) in enumerate((("setup", "max"), ("hold", "min"))):
                trial = report[side]
                project_value = project[index] if project else float("nan")
                signoff_value = signoff[index] if signoff else float("nan")
                print(f"{mode:<6} {corner:<6} {check_kind:<6} {trial:>9.2f} {project_value:>10.2f} {signoff_value:>11.2f} {trial - signoff_value:>+16.2f}")
                if trial < 0:
                    check.fail(f"{mode} {corner} {check_kind} slack is negative: {trial:.2f} ps")
                if project and abs(trial - project_value) > SAME_AS_PROJECT_PS:
                    check.fail(f"{mode} {corner} {check_kind}: the standalone SDC gives {trial:.2f} ps, "
                               f"the project's constraints {project_value:.2f} ps")

    print()
    print(f"{'corner':<6} {'arc':<22} {'Liberty':>9} {'flat':>9} {'flat/Liberty':>12}")
    for corner in args.corners:
        report = results.get(("func", corner))
        if report is None:
            continue
        liberty = args.views / f"{DESIGN}_{corner}.lib"
        try:
            capacitance, figures = model_figures(liberty.read_text(), *[report["arcs"][key][0] for key in (("input", "setup"), ("output", "max"))],
                                                 report["arcs"], args.output_load)
        except (OSError, ValueError, KeyError, AttributeError) as fault:
            check.fail(f"cannot read the arcs back from {liberty}: {fault}")
            continue
        for key, value in figures.items():
            port, flat, _ = report["arcs"][key]
            label = f"{port} {key[1]}"
            print(f"{corner:<6} {label:<22} {value:>9.2f} {flat:>9.2f} {flat / value if value else float('nan'):>12.3f}")
        label = f"{report['arcs'][('input', 'setup')][0]} cap fF"
        print(f"{corner:<6} {label:<22} {capacitance:>9.4f} {report['capacitance']:>9.4f} {report['capacitance'] / capacitance:>12.3f}")

    print()
    print(f"hand-off trial: {'FAILED, ' + str(len(check.faults)) + ' faults' if check.faults else 'passed'}")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
