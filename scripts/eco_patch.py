#!/usr/bin/env python3
# ==============================================================
# eco_patch.py  Functional patch from two synthesized netlists
# ==============================================================
"""Derive the cells that a functional change needs, and write them as a patch.

The registers and output ports whose next-state function differs between
the released synthesized netlist (--base) and the patched one (--new) are
the change's endpoints. Each net is given a signature by simulating random
words from every register output, macro output and input port, so that
nets of one function match across netlists whatever their gates. The cone
of each changed endpoint in the patched netlist is then built against the
routed netlist (--layout): a net whose function the layout already has is
taken from it, every other gate is new. The patch is written as a Tcl file
of OpenROAD commands that the layout's ECO script sources.
"""

import argparse
import collections
import gzip
import hashlib
import pathlib
import random
import re
import sys

from scan_chains import Unreadable, read_lefs, read_netlist

sys.setrecursionlimit(200000)


# --------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------
def blocks(text, keyword):
    """(name, body) of each 'keyword (name) { ... }' at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*{{", text):
        depth, position = 1, match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if closing < 0:
                raise Unreadable(f"{keyword} {match.group(1)} has no closing brace")
            if 0 <= opening < closing:
                depth, position = depth + 1, opening + 1
            else:
                depth, position = depth - 1, closing + 1
        yield match.group(1).strip(), text[match.end():position - 1]


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise Unreadable(f"cannot read the Liberty function '{function}'")
    return expression.strip()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in blocks(text, "cell"):
            pins = {}
            for pin, block in blocks(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                pins[pin] = (direction.group(1) if direction else "",
                             to_python(function.group(1)) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[(:]", body))
            cells[cell] = (pins, sequential)
    if not cells:
        raise Unreadable("no cell in the Liberty files given")
    return cells


COMPILED = {}


def compiled(expression):
    if expression not in COMPILED:
        COMPILED[expression] = compile(expression, "<liberty>", "eval")
    return COMPILED[expression]


# --------------------------------------------------------------
# Netlists with simulated signatures
# --------------------------------------------------------------
class Netlist:
    """A flat netlist with one simulated word per net."""

    def __init__(self, path, cells, directions, width, seed, held):
        modules = read_netlist(pathlib.Path(path))
        if len(modules) != 1:
            raise Unreadable(f"{path}: {len(modules)} modules, one flat module expected")
        self.path = path
        self.module = next(iter(modules.values()))
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.values = {}
        for port, direction in self.module.ports.items():
            if direction == "input":
                for bit in self.bits(port):
                    self.drivers[bit] = ("port", bit)
        for name, (master, pins) in self.module.instances.items():
            if master not in directions:
                raise Unreadable(f"{path}: no LEF for {master}")
            for pin, net in pins.items():
                direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise Unreadable(f"{path}: net {net} has two drivers")
                    self.drivers[net] = ("cell", name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        for left, right in self.module.assigns:
            self.drivers[left] = ("assign", right)

    def bits(self, port):
        bounds = self.module.ranges.get(port)
        if bounds is None:
            return [port]
        low, high = min(bounds), max(bounds)
        return [f"{port}[{index}]" for index in range(low, high + 1)]

    def master(self, name):
        return self.module.instances[name][0]

    def is_boundary(self, master):
        if master not in self.cells:
            return True
        return self.cells[master][1]

    def random_word(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        """(value, None) or (None, input nets still to evaluate)."""
        if net.startswith("1'b"):
            return (self.mask if net == "1'b1" else 0), None
        driver = self.drivers.get(net)
        if driver is None:
            raise Unreadable(f"{self.path}: net {net} has no driver")
        if driver[0] == "port":
            if driver[1] in self.held:
                return (self.mask if self.held[driver[1]] else 0), None
            return self.random_word(("port", driver[1])), None
        if driver[0] == "assign":
            source = driver[1]
            if source not in self.values and not source.startswith("1'b"):
                return None, [source]
            return self.value(source), None
        _, name, pin = driver
        master, pins = self.module.instances[name]
        if self.is_boundary(master):
            return self.random_word(("cell", name, pin)), None
        function = self.cells[master][0][pin][1]
        if function is None:
            raise Unreadable(f"{master} pin {pin} has no function")
        inputs = {p: n for p, n in pins.items() if self.cells[master][0].get(p, ("",))[0] == "input"}
        pending = [n for n in inputs.values() if n not in self.values and not n.startswith("1'b")]
        if pending:
            return None, pending
        scope = {p: self.value(n) for p, n in inputs.items()}
        return eval(compiled(function), {"__builtins__": {}}, scope) & self.mask, None

    def endpoints(self):
        """Input pins of registers, gates and macros, and output ports."""
        found = {}
        for name, (master, pins) in self.module.instances.items():
            if not self.is_boundary(master):
                continue
            for pin, net in pins.items():
                if self.cells.get(master, ({}, 0))[0].get(pin, ("",))[0] == "input" or master not in self.cells:
                    found[(name, pin)] = net
        for port, direction in self.module.ports.items():
            if direction == "output":
                for bit in self.bits(port):
                    found[("port", bit)] = bit
        return found


# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------
def plain(name):
    return name[1:] if name.startswith("\\") else name


def db_name(name):
    """The database's form of a netlist name: literal brackets of escaped names are escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(name):
    if any(c in name for c in "{}"):
        raise Unreadable(f"name {name} holds a brace")
    return "{" + db_name(name) + "}"


class Patch:
    def __init__(self, new, layout, arguments):
        self.new = new
        self.layout = layout
        self.arguments = arguments
        self.instances = []          # (name, master, {pin: net}, origin)
        self.nets = []
        self.built = {}              # patched-netlist net -> patch or layout net
        self.reused = 0
        self.counter = 0
        self.scan_map = dict(zip(arguments.scan_map[0::2], arguments.scan_map[1::2]))
        minimum = arguments.min_ones
        self.by_value = {}
        for net, driver in layout.drivers.items():
            if driver[0] != "cell":
                continue
            master = layout.master(driver[1])
            if not layout.is_boundary(master) and master.startswith(("BUF", "HB")):
                continue
            word = layout.value(net)
            ones = bin(word).count("1")
            if minimum <= ones <= layout.width - minimum:
                self.by_value.setdefault(word, net)

    def fresh(self, kind):
        self.counter += 1
        return f"eco1_{kind}_{self.counter}"

    def net_for(self, net):
        """A net of the patched layout that carries the patched netlist's net."""
        if net in self.built:
            return self.built[net]
        if net.startswith("1'b"):
            self.built[net] = net
            return net
        driver = self.new.drivers[net]
        if driver[0] == "port":
            self.built[net] = driver[1]
            return driver[1]
        if driver[0] == "assign":
            result = self.net_for(driver[1])
            self.built[net] = result
            return result
        _, name, pin = driver
        master, pins = self.new.module.instances[name]
        if self.new.is_boundary(master):
            result = self.boundary(name, pin)
            self.built[net] = result
            return result
        word = self.new.value(net)
        if word in self.by_value:
            self.reused += 1
            self.built[net] = self.by_value[word]
            return self.built[net]
        if master.startswith(("BUF", "HB")):
            result = self.net_for(pins["A"])
            self.built[net] = result
            return result
        complement = ~word & self.layout.mask
        if complement in self.by_value:
            # The layout has the complement: one inverter takes it.
            self.reused += 1
            output = self.fresh("net")
            self.nets.append(output)
            self.built[net] = output
            self.instances.append((self.fresh("cell"), self.arguments.inverter,
                                   {"A": self.by_value[complement], "Y": output}, f"{plain(name)}/{pin} inverted"))
            return output
        output = self.fresh("net")
        self.nets.append(output)
        self.built[net] = output
        connections = {}
        for p, n in pins.items():
            direction = self.new.cells[master][0].get(p, ("",))[0]
            if direction == "input":
                connections[p] = self.net_for(n)
            elif p == pin:
                connections[p] = output
        self.instances.append((self.fresh("cell"), master, connections, f"{plain(name)}/{pin}"))
        return output

    def boundary(self, name, pin):
        """A register, gate or macro output: the layout's net, or a new register's."""
        if name in self.layout.module.instances:
            net = self.layout.module.instances[name][1].get(pin)
            if net is None:
                raise Unreadable(f"{plain(name)} has no pin {pin} in the layout")
            return net
        if name not in self.new_registers:
            raise Unreadable(f"{plain(name)} drives the change but is in neither the layout nor the change")
        return self.new_registers[name]["QN"]

    def build(self, changed, added):
        self.new_registers = {}
        self.reconnect = []
        for name in added:
            master, pins = self.new.module.instances[name]
            base = master.split("_ASAP7")[0]
            suffix = master[len(base):]
            if base not in self.scan_map:
                raise Unreadable(f"new register {plain(name)} ({master}) has no scan twin")
            if "QN" not in pins:
                raise Unreadable(f"new register {plain(name)} has no QN")
            output = self.fresh("net")
            self.nets.append(output)
            self.new_registers[name] = {"QN": output, "master": self.scan_map[base] + suffix, "pins": pins}
        for name in added:
            entry = self.new_registers[name]
            clock = self.clock_of(name, entry["pins"]["CLK"])
            data = self.net_for(entry["pins"]["D"])
            self.instances.append((name, entry["master"],
                                   {"D": data, "CLK": clock, "QN": entry["QN"]}, "new register"))
        for key in changed:
            name, pin = key
            if name == "port":
                raise Unreadable(f"output port {pin} changes; the patch handles register inputs only")
            net = self.net_for(self.new.module.instances[name][1][pin])
            old = self.layout.module.instances[name][1].get(pin)
            self.reconnect.append((name, pin, old, net))

    def clock_of(self, name, clock):
        """The layout's clock net of a register that shares the new one's clock in the patched netlist."""
        for sibling, pin in self.new.loads.get(clock, []):
            if sibling == name or pin != "CLK" or sibling not in self.layout.module.instances:
                continue
            net = self.layout.module.instances[sibling][1].get("CLK")
            if net:
                return net
        raise Unreadable(f"no register of the layout shares the clock of {plain(name)}")

    def write(self, path):
        """Tcl of eco_net, eco_cell, eco_connect and eco_disconnect calls, which the ECO script defines."""
        lines = [
            "# eco patch generated by scripts/eco_patch.py; do not edit",
            f"# base {self.arguments.base}",
            f"# new {self.arguments.new}",
            f"# layout {self.arguments.layout}",
        ]
        for net in self.nets:
            lines.append(f"eco_net {tcl_word(net)}")
        for name, master, pins, origin in self.instances:
            kind = "register" if origin == "new register" else "logic"
            lines.append(f"eco_cell {tcl_word(name)} {master} {kind}")
            for pin, net in sorted(pins.items()):
                if net.startswith("1'b"):
                    raise Unreadable(f"{plain(name)} pin {pin} is tied to {net}; ties are not patched")
                lines.append(f"eco_connect {tcl_word(net)} {tcl_word(name)} {pin}")
        for name, pin, old, net in self.reconnect:
            lines.append(f"eco_disconnect {tcl_word(name)} {pin}")
            lines.append(f"eco_connect {tcl_word(net)} {tcl_word(name)} {pin}")
        pathlib.Path(path).write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed start database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-map", nargs="+", required=True, help="flop and scan twin, pairwise")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--width", type=int, default=4096, help="random patterns per net")
    parser.add_argument("--min-ones", type=int, default=8,
                        help="a layout net is reused only with at least this many ones and zeros")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell that inverts a reused net")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="change list to write")
    arguments = parser.parse_args()

    try:
        directions = read_lefs([pathlib.Path(p) for p in arguments.lef])
        cells = read_liberty(arguments.liberty)
        held = {}
        for item in arguments.hold:
            port, _, level = item.partition("=")
            held[port] = level == "1"
        load = lambda path: Netlist(path, cells, directions, arguments.width, arguments.seed, held)
        base, new, layout = load(arguments.base), load(arguments.new), load(arguments.layout)

        base_ends, new_ends = base.endpoints(), new.endpoints()
        missing = sorted(key for key in base_ends if key not in new_ends)
        if missing:
            raise Unreadable(f"{len(missing)} endpoints of the base are not in the patched netlist, such as {missing[0]}")
        added_keys = sorted(key for key in new_ends if key not in base_ends)
        changed = sorted(key for key in new_ends if key in base_ends
                         and new.value(new_ends[key]) != base.value(base_ends[key]))
        added = sorted({name for name, _ in added_keys})
        for name in added:
            if name == "port" or not new.cells.get(new.master(name), ({}, 0))[1]:
                raise Unreadable(f"new endpoint {name} is not a register")

        patch = Patch(new, layout, arguments)
        patch.build(changed, added)
        patch.write(arguments.patch)

        logic = [i for i in patch.instances if i[3] != "new register"]
        report = [
            "# change list generated by scripts/eco_patch.py",
            f"endpoints\tbase {len(base_ends)}\tpatched {len(new_ends)}",
            f"new_registers\t{len(added)}",
            f"changed_endpoints\t{len(changed)}",
            f"new_logic_cells\t{len(logic)}",
            f"reused_layout_nets\t{patch.reused}",
            f"patterns\t{arguments.width}",
        ]
        for name in added:
            report.append(f"register\t{plain(name)}\t{patch.new_registers[name]['master']}")
        for name, pin in changed:
            report.append(f"changed\t{plain(name)}/{pin}")
        for name, master, _, origin in logic:
            report.append(f"cell\t{name}\t{master}\t{origin}")
        pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
        print("\n".join(report[1:7]))
    except (Unreadable, OSError, KeyError) as error:
        print(f"eco patch: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
