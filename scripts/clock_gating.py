#!/usr/bin/env python3
# ==============================================================
# clock_gating.py  Flops behind clock gates, by unit and clock
# ==============================================================

import argparse
import collections
import pathlib
import re
import statistics
import sys

from scan_chains import Design, Unreadable, plain, read_lefs, read_netlist

TOP_LEVEL = "(top level)"


# --------------------------------------------------------------
# Units of the top-level RTL
# --------------------------------------------------------------
def read_units(path):
    """Instance name to module name for each unit instantiated in the top-level RTL."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    units = dict((instance, module) for module, instance in
                 re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\(", text, re.M))
    if not units:
        raise Unreadable(f"{path}: no unit instance (u_*)")
    return units


def unit_of(name, units):
    name = plain(name)
    if "." not in name:
        return TOP_LEVEL
    head = name.split(".")[0]
    if head not in units:
        raise Unreadable(f"{name} belongs to no unit of the top-level RTL")
    return head


def register_of(name):
    """Register name of a flop: bit indices folded, the synthesis suffix dropped."""
    name = re.sub(r"\$.*$", "", plain(name))
    return re.sub(r"\[\d+\]", "[*]", name)


# --------------------------------------------------------------
# Clock tracing
# --------------------------------------------------------------
def trace(design, net, cache):
    """(root port, gates passed, inversions) behind a clock pin, or (None, reason, 0)."""
    start = net
    if start in cache:
        return cache[start]
    gates = []
    inversions = 0
    result = None
    for _ in range(1000):
        if net is None or net.startswith("1'b"):
            result = (None, f"clock pin tied to {net}", 0)
            break
        driver = design.drivers.get(net)
        if driver is None:
            result = (None, f"undriven clock net {net}", 0)
            break
        if driver[0] == "port":
            result = (driver[1], gates, inversions)
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, pin = driver
        kind = design.kinds[instance]
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = design.pin(instance, "A")
        elif kind == "gate" and pin == "GCLK":
            gates.append(instance)
            net = design.pin(instance, "CLK")
        else:
            result = (None, f"clock from {plain(instance)} ({design.master(instance)}) pin {pin}", 0)
            break
    if result is None:
        result = (None, f"a clock loop at {net}", 0)
    cache[start] = result
    return result


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="share of flops behind a clock gate, by unit and clock")
    parser.add_argument("netlist", type=pathlib.Path, help="flat structural netlist")
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True, help="cell views, repeated")
    parser.add_argument("--rtl-top", type=pathlib.Path, required=True, help="top-level RTL, for the unit names")
    parser.add_argument("--clock", action="append", required=True, help="clock port, repeated")
    parser.add_argument("--out", type=pathlib.Path, help="TSV of units and clocks")
    parser.add_argument("--ungated", type=pathlib.Path, help="TSV of the registers outside every gate")
    arguments = parser.parse_args()

    try:
        units = read_units(arguments.rtl_top)
        modules = read_netlist(arguments.netlist)
        if len(modules) != 1:
            raise Unreadable(f"{arguments.netlist}: {len(modules)} modules, a flat netlist has one")
        design = Design(next(iter(modules.values())), read_lefs(arguments.lef))
        if design.problems:
            raise Unreadable(design.problems[0])
        flops = sorted(name for name, kind in design.kinds.items() if kind in ("scan", "flop"))
        gates = sorted(name for name, kind in design.kinds.items() if kind == "gate")
        if not flops:
            raise Unreadable(f"{arguments.netlist}: no flops")
        flop_units = {name: unit_of(name, units) for name in flops}
        gate_units = {name: unit_of(name, units) for name in gates}
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"FAIL clock gating cannot run: {error}")
        return 1

    # Every flop and every gate back to a clock port
    cache = {}
    problems = []
    counts = collections.defaultdict(lambda: [0, 0, 0])
    gate_load = collections.Counter()
    ungated = collections.Counter()
    for name in flops:
        root, passed, inversions = trace(design, design.pin(name, "CLK"), cache)
        if root is None:
            problems.append(f"{plain(name)}: no clock traced ({passed})")
            continue
        if root not in arguments.clock:
            problems.append(f"{plain(name)}: clocked from port {root}, which is no clock")
            continue
        if inversions % 2:
            problems.append(f"{plain(name)}: clocked on the falling edge of {root}")
            continue
        row = counts[(flop_units[name], root)]
        row[0] += 1
        if passed:
            row[1] += 1
            gate_load[passed[0]] += 1
        else:
            ungated[(flop_units[name], root, register_of(name))] += 1
    for name in gates:
        root, passed, _ = trace(design, design.pin(name, "CLK"), cache)
        if root not in arguments.clock:
            problems.append(f"{plain(name)}: gate input not traced to a clock ({passed if root is None else root})")
            continue
        counts[(gate_units[name], root)][2] += 1
    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        print(f"FAIL clock gating: {len(problems)} flops or gates whose clock cannot be traced")
        return 1
    idle = [plain(name) for name in gates if not gate_load[name]]
    if idle:
        print(f"clock gating: {len(idle)} clock gates drive no flop, such as {idle[0]}")

    # Table by unit and clock, then totals by clock
    rows = [("unit", "module", "clock", "flops", "behind_gate", "ungated", "gated_pct", "clock_gates")]
    order = [TOP_LEVEL] + sorted(units)
    for unit in order:
        for clock in arguments.clock:
            if (unit, clock) not in counts:
                continue
            total, gated, gate_count = counts[(unit, clock)]
            share = f"{100.0 * gated / total:.1f}" if total else "-"
            rows.append((unit, units.get(unit, "sundew_omb"), clock, str(total), str(gated), str(total - gated),
                         share, str(gate_count)))
    for clock in arguments.clock:
        total = sum(row[0] for (unit, root), row in counts.items() if root == clock)
        gated = sum(row[1] for (unit, root), row in counts.items() if root == clock)
        gate_count = sum(row[2] for (unit, root), row in counts.items() if root == clock)
        share = f"{100.0 * gated / total:.1f}" if total else "-"
        rows.append(("all", "", clock, str(total), str(gated), str(total - gated), share, str(gate_count)))

    source = f"# generated by scripts/clock_gating.py from {arguments.netlist}"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join([source] + ["\t".join(row) for row in rows]) + "\n")
    if arguments.ungated:
        lines = [source, "unit\tclock\tregister\tflops"]
        lines += [f"{unit}\t{clock}\t{register}\t{number}" for (unit, clock, register), number in sorted(ungated.items())]
        arguments.ungated.parent.mkdir(parents=True, exist_ok=True)
        arguments.ungated.write_text("\n".join(lines) + "\n")

    for row in rows:
        print(f"{row[0]:<16} {row[1]:<18} {row[2]:<9} {row[3]:>6} {row[4]:>11} {row[5]:>7} {row[6]:>9} {row[7]:>11}")
    loads = sorted(gate_load.values()) or [0]
    print(f"clock gating: {len(flops)} flops traced, {len(gates)} clock gates, "
          f"{loads[0]} to {loads[-1]} flops each (median {statistics.median(loads):g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
