#!/usr/bin/env python3
# ==============================================================
# hold_classes.py  Hold buffers by endpoint kind and clock pair
# ==============================================================

import argparse
import collections
import pathlib
import re
import sys

import check_floorplan
from cell_breakdown import MACRO_MASTER
from clock_gating import trace as trace_clock
from scan_chains import Design, Unreadable, plain, read_lefs, read_netlist

HOLD_NAME = re.compile(r"hold\d+")
KINDS = ["scan input", "functional data", "macro input", "scan enable", "other"]


class Fault(Exception):
    pass


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# --------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------
class Netlist:
    def __init__(self, design, directions, clocks):
        self.design = design
        self.directions = directions
        self.clocks = clocks
        self.clock_cache = {}
        self.launch_memo = {}
        self.loads = collections.defaultdict(list)
        module = design.module
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                if directions[master].get(base_pin(pin)) == "INPUT":
                    self.loads[net].append(("cell", name, pin))
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in design.bits(port):
                    self.loads[bit].append(("port", bit, None))
        for left, right in module.assigns:
            self.loads[right].append(("assign", left, None))

    def master(self, instance):
        return self.design.master(instance)

    def is_macro(self, instance):
        return re.fullmatch(MACRO_MASTER, self.master(instance)) is not None

    def inputs(self, instance):
        master, pins = self.design.module.instances[instance]
        return [net for pin, net in pins.items() if self.directions[master].get(base_pin(pin)) == "INPUT"]

    def outputs(self, instance):
        master, pins = self.design.module.instances[instance]
        return [net for pin, net in pins.items()
                if self.directions[master].get(base_pin(pin)) == "OUTPUT" and not net.startswith("1'b")]

    def clock(self, instance, pin):
        """Clock port behind a clock pin of a register or macro."""
        root, detail, _ = trace_clock(self.design, self.design.pin(instance, pin), self.clock_cache)
        if root is None:
            raise Fault(f"{plain(instance)} pin {pin}: no clock traced ({detail})")
        if root not in self.clocks:
            raise Fault(f"{plain(instance)} pin {pin}: clocked from port {root}, which is no clock")
        return root

    def macro_clock(self, instance, pin):
        """Read or write clock of a register file pin, by the pin's leading letter."""
        pins = self.directions[self.master(instance)]
        clocks = sorted(name for name, direction in pins.items() if direction == "INPUT" and name.endswith("clk"))
        matching = [name for name in clocks if name[0] == pin[0]]
        if len(clocks) == 1:
            matching = clocks
        if len(matching) != 1:
            raise Fault(f"{plain(instance)} ({self.master(instance)}): no one clock pin for {pin}")
        return self.clock(instance, matching[0])

    # Backward: the clocks that launch a net
    def launch_step(self, net):
        """('done', labels) or ('through', nets, logic) for one net."""
        if net is None:
            raise Fault("an unconnected pin")
        if net.startswith("1'b"):
            return ("done", frozenset())
        driver = self.design.drivers.get(net)
        if driver is None:
            raise Fault(f"undriven net {net}")
        if driver[0] == "port":
            return ("done", frozenset(["port:" + base_pin(driver[1])]))
        if driver[0] == "assign":
            return ("through", [driver[1]], False)
        _, instance, pin = driver
        kind = self.design.kinds[instance]
        if kind in ("buffer", "inverter"):
            return ("through", [self.design.pin(instance, "A")], False)
        if kind in ("scan", "flop", "latch"):
            return ("done", frozenset([self.clock(instance, "CLK")]))
        if self.is_macro(instance):
            return ("done", frozenset([self.macro_clock(instance, base_pin(pin))]))
        if kind == "gate":
            raise Fault(f"data from the clock gate {plain(instance)} pin {pin}")
        return ("through", self.inputs(instance), True)

    def launch(self, net):
        """(launch labels, through logic) behind a net, memoized."""
        memo = self.launch_memo
        expanded = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            step = self.launch_step(current)
            if step[0] == "done":
                memo[current] = (step[1], False)
                stack.pop()
                continue
            _, nets, logic = step
            waiting = [item for item in nets if item not in memo]
            if waiting:
                if current in expanded:
                    raise Fault(f"a combinational loop through {current}")
                expanded.add(current)
                stack += waiting
                continue
            labels = frozenset().union(*(memo[item][0] for item in nets))
            memo[current] = (labels, logic or any(memo[item][1] for item in nets))
            stack.pop()
        return memo[net]

    # Forward: the endpoints that a set of nets reach
    def endpoint(self, instance, pin):
        """(kind, capture clock) of one timing endpoint pin."""
        kind = self.design.kinds[instance]
        name = base_pin(pin)
        if self.is_macro(instance):
            if name.endswith("clk"):
                raise Fault(f"data reaches the clock pin {pin} of {plain(instance)}")
            return ("macro input", self.macro_clock(instance, name))
        if name == "CLK":
            raise Fault(f"data reaches the clock pin of {plain(instance)} ({self.master(instance)})")
        capture = self.clock(instance, "CLK")
        if kind == "scan" and name == "SI":
            return ("scan input", capture)
        if kind == "scan" and name == "SE":
            return ("scan enable", capture)
        if kind in ("scan", "flop") and name == "D":
            return ("functional data", capture)
        return ("other", capture)

    def endpoints(self, nets, skip):
        """Endpoint pins reached from nets, through buffers and logic, and whether logic was passed."""
        found = {}
        logic = False
        seen = set(nets)
        queue = collections.deque(nets)
        while queue:
            net = queue.popleft()
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    found[(load[1], "")] = ("other", "port")
                    continue
                if load[0] == "assign":
                    following = [load[1]]
                else:
                    _, instance, pin = load
                    if instance in skip:
                        continue
                    kind = self.design.kinds[instance]
                    if kind in ("scan", "flop", "latch", "gate") or self.is_macro(instance):
                        found[(plain(instance), pin)] = self.endpoint(instance, pin)
                        continue
                    if kind not in ("buffer", "inverter"):
                        logic = True
                    following = self.outputs(instance)
                for item in following:
                    if item not in seen:
                        seen.add(item)
                        queue.append(item)
        return found, logic


# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------
def hold_buffers(design, sizes, problems):
    """Hold buffers of the netlist, each checked for a buffer master with a size and pins A and Y."""
    holds = {}
    for name, (master, pins) in design.module.instances.items():
        if not HOLD_NAME.fullmatch(plain(name)):
            continue
        if master not in sizes:
            problems.append(f"{plain(name)}: master {master} has no LEF size")
        elif design.kinds[name] != "buffer":
            problems.append(f"{plain(name)}: master {master} is no buffer")
        elif sorted(pins) != ["A", "Y"] or pins["Y"].startswith("1'b"):
            problems.append(f"{plain(name)} ({master}): pins {' '.join(sorted(pins))}, not A and Y")
        else:
            holds[name] = sizes[master]
    return holds


def number(name):
    return int(re.sub(r"\D", "", plain(name)))


def build_chains(design, holds):
    """Chains of hold buffers, each from the one whose driver is no hold buffer."""
    parent = {}
    for name in holds:
        driver = design.drivers.get(design.pin(name, "A"))
        if driver and driver[0] == "cell" and driver[1] in holds:
            parent[name] = driver[1]
    members = collections.defaultdict(list)
    for name in holds:
        root = name
        for _ in range(len(holds) + 1):
            if root not in parent:
                break
            root = parent[root]
        else:
            raise Unreadable(f"hold buffers in a loop at {plain(name)}")
        members[root].append(name)
    roots = sorted(members, key=number)
    return [(root, sorted(members[root], key=number)) for root in roots]


def label(values):
    """Clocks joined by '+', every input port counted as 'port'."""
    return "+".join(sorted({"port" if value.startswith("port:") else value for value in values}))


def ports(values):
    return " ".join(sorted(value[5:] for value in values if value.startswith("port:"))) or "-"


def classify(netlist, chains, problems):
    # Where logic lies between a chain and its registers, every register
    # and port of the cone counts, since the netlist alone cannot tell
    # which of their paths needed the delay.
    results = []
    for index, (root, members) in enumerate(chains, 1):
        try:
            try:
                launches, launch_logic = netlist.launch(netlist.design.pin(root, "A"))
            except Fault as fault:
                raise Fault(f"input not traced ({fault})")
            if not launches:
                raise Fault("input traced to constants only")
            outputs = [netlist.design.pin(name, "Y") for name in members]
            found, capture_logic = netlist.endpoints(outputs, set(members))
            if not found:
                raise Fault("feeds no endpoint")
        except Fault as fault:
            problems.append(f"{plain(root)} (chain {index}, {len(members)} buffers): {fault}")
            continue
        kinds = {kind for kind, _ in found.values()}
        kind = kinds.pop() if len(kinds) == 1 else "mixed (" + ", ".join(name for name in KINDS if name in kinds) + ")"
        results.append({
            "chain": index,
            "members": members,
            "kind": kind,
            "launch": label(launches),
            "launch_ports": ports(launches),
            "capture": label({clock for _, clock in found.values()}),
            "via_logic": "+".join(side for side, passed in (("launch", launch_logic), ("capture", capture_logic))
                                  if passed) or "-",
            "sinks": sorted(f"{instance}/{pin}" if pin else instance for instance, pin in found),
        })
    return results


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="hold buffers by endpoint kind and clock pair")
    parser.add_argument("netlist", type=pathlib.Path, help="flat routed netlist")
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True,
                        help="technology and cell views, repeated")
    parser.add_argument("--clock", action="append", required=True, help="clock port, repeated")
    parser.add_argument("--base", type=pathlib.Path, help="netlist of an earlier release, to tell its hold buffers apart")
    parser.add_argument("--expect-holds", action="store_true", help="fail where no hold buffer is found")
    parser.add_argument("--out", type=pathlib.Path, help="TSV of hold buffers")
    arguments = parser.parse_args()

    # Views and netlists
    problems = []
    try:
        directions = read_lefs(arguments.lef)
        masters, _, _ = check_floorplan.read_lefs(arguments.lef)
        sizes = {name: view["width"] * view["height"] for name, view in masters.items()}
        modules = read_netlist(arguments.netlist)
        if len(modules) != 1:
            raise Unreadable(f"{arguments.netlist}: {len(modules)} modules, a flat netlist has one")
        module = next(iter(modules.values()))
        if not module.instances:
            raise Unreadable(f"{arguments.netlist}: no instance")
        nested = [name for name, (master, _) in module.instances.items() if master in modules]
        if nested:
            raise Unreadable(f"{arguments.netlist}: hierarchical instance {plain(nested[0])}")
        design = Design(module, directions)
        if design.problems:
            raise Unreadable(design.problems[0])
        base = None
        if arguments.base:
            base_modules = read_netlist(arguments.base)
            if len(base_modules) != 1:
                raise Unreadable(f"{arguments.base}: {len(base_modules)} modules, a flat netlist has one")
            base = {name: master for name, (master, _) in next(iter(base_modules.values())).instances.items()
                    if HOLD_NAME.fullmatch(plain(name))}
    except (OSError, KeyError, ValueError, Unreadable, check_floorplan.Unreadable) as error:
        print(f"FAIL hold classes cannot run: {error}")
        return 1

    holds = hold_buffers(design, sizes, problems)
    if arguments.expect_holds and not holds and not problems:
        problems.append(f"{arguments.netlist}: no hold buffer (instance named hold<N>)")
    try:
        chains = build_chains(design, holds)
    except Unreadable as error:
        problems.append(str(error))
        chains = []
    netlist = Netlist(design, directions, arguments.clock)
    results = classify(netlist, chains, problems)

    # Hold buffers of the earlier release
    origin = {}
    notes = []
    if base is not None:
        origin = {name: "base" if name in base else "added" for name in holds}
        resized = sorted((name for name in holds if name in base and base[name] != design.master(name)), key=number)
        if resized:
            notes.append(f"{len(resized)} hold buffers of {arguments.base} have another master, such as {plain(resized[0])}")
        gone = sorted(set(base) - set(design.module.instances), key=number)
        if gone:
            notes.append(f"{len(gone)} hold buffers of {arguments.base} are gone, such as {plain(gone[0])}")

    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        if len(problems) > 20:
            print(f"FAIL and {len(problems) - 20} more")
        print(f"FAIL hold classes: {len(problems)} faults")
        return 1

    # Table by kind and clock pair
    table = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0, 0.0])
    for result in results:
        row = table[(result["kind"], result["launch"], result["capture"])]
        row[0] += 1
        row[1] += result["via_logic"] != "-"
        for name in result["members"]:
            row[2] += 1
            row[3] += holds[name]
            if origin.get(name) == "added":
                row[4] += 1
                row[5] += holds[name]
    rank = {kind: position for position, kind in enumerate(KINDS)}
    keys = sorted(table, key=lambda key: (rank.get(key[0], len(KINDS)), key[0], -table[key][2], key[1], key[2]))
    header = ["kind", "launch", "capture", "chains", "via_logic", "buffers", "area_um2"]
    if base is not None:
        header += ["added_buffers", "added_area_um2"]
    rows = []
    for key in keys + [("total", "", "")]:
        values = table[key] if key in table else [sum(row[column] for row in table.values()) for column in range(6)]
        line = list(key) + [str(values[0]), str(values[1]), str(values[2]), f"{values[3]:.3f}"]
        if base is not None:
            line += [str(values[4]), f"{values[5]:.3f}"]
        rows.append(line)

    source = f"# generated by scripts/hold_classes.py from {arguments.netlist}"
    if base is not None:
        source += f", against {arguments.base}"
    if arguments.out:
        lines = [source, "\t".join(["instance", "master", "area_um2", "chain", "kind", "launch", "capture",
                                    "launch_ports", "via_logic", "origin", "sinks"])]
        for result in results:
            for name in result["members"]:
                lines.append("\t".join([plain(name), design.master(name), f"{holds[name]:.4f}", str(result["chain"]),
                                        result["kind"], result["launch"], result["capture"], result["launch_ports"], result["via_logic"],
                                        origin.get(name, "-"), " ".join(result["sinks"])]))
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(lines) + "\n")

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    through = sum(1 for result in results if result["via_logic"] != "-")
    print(f"hold classes: {len(holds)} hold buffers in {len(results)} chains, "
          f"{sum(holds.values()):.3f} um2, {through} chains through logic")
    if base is not None:
        added = [name for name in holds if origin[name] == "added"]
        print(f"hold classes: {len(added)} hold buffers added since {arguments.base}, "
              f"{sum(holds[name] for name in added):.3f} um2")
    for note in notes:
        print(f"hold classes: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
