#!/usr/bin/env python3
# ==============================================================
# check_floorplan.py  Floorplan and scan targets of the layout
# ==============================================================

import argparse
import fnmatch
import pathlib
import re
import subprocess
import sys
import tomllib


# --------------------------------------------------------------
# The specification's targets
# --------------------------------------------------------------
# The placed design and the flow's settings are both held to these, so
# that a change of the settings cannot move a target with it.
# Section 12.2: a 3:2 outline at 54% utilization, kept while the
# utilization stays within 53% to 55%.
OUTLINE_RATIO = 1.5
OUTLINE_RATIO_TOLERANCE = 0.005
UTILIZATION = 0.54
UTILIZATION_BAND = 0.01
# Section 13.3: mesh ports on the west edge, link ports on the east edge,
# AHB, clocks, resets and scan on the north edge.
SIDES = {
    "west": ["mesh_*"],
    "east": ["rc_*"],
    "north": ["ahb_*", "clk_core", "hclk", "rst_core_n", "hresetn", "scan_en", "test_mode",
              "scan_in[[]*", "scan_out[[]*"],
}
SCAN_PORTS = {"scan_in_port": "scan_in", "scan_out_port": "scan_out", "scan_enable_port": "scan_en"}
# Section 15.1: 16 chains, the longest within 10% of the shortest.
CHAINS = 16
CHAIN_BALANCE = 0.10
# Section 13.2: a 2 um halo around each macro.
MACRO_HALO_UM = 2.0
# Section 14: flops and clock buffers are LVT or RVT.
CLOCK_BUFFER_SETTINGS = ("cts_buffers", "cts_root_buffer", "root_delay_buffers",
                         "hclk_delay_buffer", "macro_clock_buffer")
CLOCK_BUFFER_FLAVORS = ("L", "R")


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------
class Unreadable(Exception):
    pass


# The settings are sourced by Tcl in the order given, as the flow's set-up
# sources release 1.0's and then a speed grade's, in the caller's
# environment; each variable they set is printed on a line of its own.
SETTINGS_DUMP = r"""
set before [info globals]
foreach path $argv {
  source $path
}
foreach name [lsort [info globals]] {
  if {$name in $before || $name in {before path} || [array exists ::$name]} continue
  set value [set ::$name]
  if {[string first "\n" $value] >= 0} {
    error "setting $name holds a line break"
  }
  puts "$name\t$value"
}
"""


def read_settings(paths):
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"no settings file {path}")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", *map(str, paths)], input=SETTINGS_DUMP,
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"tclsh could not read the settings: {error}")
    if result.returncode != 0:
        raise Unreadable(f"tclsh could not read the settings: {(result.stderr.strip().splitlines() or ['no message'])[0]}")
    values = {}
    for line in result.stdout.splitlines():
        name, tab, value = line.partition("\t")
        if not tab:
            raise Unreadable(f"cannot read the settings line '{line}'")
        values[name] = value
    if not values:
        raise Unreadable("the settings set nothing")
    return values


def read_lefs(paths):
    """Size, class and pin directions of every macro; the tech's grid and layer order."""
    masters = {}
    layers = []
    grid = None
    for path in paths:
        text = path.read_text()
        found = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if found:
            grid = float(found.group(1))
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = dict(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body))
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1), "pins": pins}
    if grid is None or not layers:
        raise Unreadable("no technology LEF with MANUFACTURINGGRID and routing layers")
    return masters, layers, grid


def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no {name} section")
    return found.group(1)


def read_def(path):
    text = path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, count, _, step, _ in rows]

    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{statement[:80]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None}
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read pin '{statement[:80]}'")
        body = match.group(3)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
        pins[match.group(1)] = {"net": match.group(2), "special": "+ SPECIAL" in body,
                                "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
                                "layer": layer.group(1) if layer else None}
    design["pins"] = pins

    nets = {}
    wired = set()
    for statement in section(text, "NETS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read net '{statement[:80]}'")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[match.group(1)] = connections
        wired.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
    design["nets"] = nets
    design["wired_layers"] = wired
    return design


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)


# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def core_box(design):
    rows = design["rows"]
    top = max(y for _, y, _ in rows)
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + length for x, _, length in rows), top + design["row_height"])


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            x, y, orientation = component["place"] or (None, None, None)
            if x is None:
                boxes[name] = None
                continue
            turned = orientation in ("E", "W", "FE", "FW")
            width, height = (master["height"], master["width"]) if turned else (master["width"], master["height"])
            boxes[name] = (x, y, x + width, y + height, orientation)
    return boxes


def is_cell(master):
    return master["class"].startswith("CORE") and not re.search(r"WELLTAP|ENDCAP|SPACER|ANTENNA", master["class"])


def check_settings(report, settings):
    """The flow's settings against the specification's targets."""
    def number(name):
        try:
            return float(settings[name])
        except ValueError:
            raise Unreadable(f"setting {name} is '{settings[name]}', not a number")

    ratio = number("aspect_ratio")
    report.check("settings outline", abs(ratio / OUTLINE_RATIO - 1.0) <= OUTLINE_RATIO_TOLERANCE,
                 f"aspect_ratio {settings['aspect_ratio']} against the specification's {OUTLINE_RATIO}")
    share = number("target_utilization")
    report.check("settings utilization", abs(share - UTILIZATION) < 1e-9,
                 f"target_utilization {settings['target_utilization']} against the specification's {UTILIZATION}")

    faults = []
    ports = {name: settings[name] for name in SCAN_PORTS}
    for name, want in SCAN_PORTS.items():
        if ports[name] != want:
            faults.append(f"{name} is '{ports[name]}', not {want}")
    given = {"west": settings["west_ports"].split(), "east": settings["east_ports"].split(),
             "north": settings["north_ports"].split() + [ports["scan_in_port"] + "[[]*", ports["scan_out_port"] + "[[]*"]}
    for side, patterns in SIDES.items():
        if sorted(given[side]) != sorted(patterns):
            faults.append(f"{side}_ports give {' '.join(sorted(given[side])) or 'nothing'}, "
                          f"the specification {' '.join(sorted(patterns))}")
    report.check("settings pin sides", not faults,
                 "; ".join(faults) if faults else "west, east and north ports as the specification's")

    count = number("scan_chain_count")
    balance = number("scan_balance")
    faults = []
    if count != CHAINS:
        faults.append(f"scan_chain_count {settings['scan_chain_count']}, not {CHAINS}")
    if balance > CHAIN_BALANCE + 1e-9 or balance < 0:
        faults.append(f"scan_balance {settings['scan_balance']}, above {CHAIN_BALANCE}")
    report.check("settings chains", not faults,
                 "; ".join(faults) if faults else f"{CHAINS} chains within {CHAIN_BALANCE:.0%}")

    halo = number("macro_halo_um")
    report.check("settings keep-outs", halo >= MACRO_HALO_UM,
                 f"macro_halo_um {settings['macro_halo_um']} against at least {MACRO_HALO_UM} um")

    faults = []
    for name in CLOCK_BUFFER_SETTINGS:
        for cell in settings[name].split():
            flavor = cell.rsplit("_", 1)[-1]
            if not cell.startswith("BUF") or flavor not in CLOCK_BUFFER_FLAVORS:
                faults.append(f"{name} offers {cell}")
    report.check("settings clock buffers", not faults,
                 "; ".join(faults) if faults else "LVT or RVT buffers only, in " + ", ".join(CLOCK_BUFFER_SETTINGS))


def check_outline(report, design):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report.check("outline", abs(ratio / OUTLINE_RATIO - 1.0) <= OUTLINE_RATIO_TOLERANCE,
                 f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, ratio {ratio:.4f} against {OUTLINE_RATIO}")


def check_utilization(report, design, masters, label):
    left, bottom, right, top = core_box(design)
    core = (right - left) * (top - bottom)
    area = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if is_cell(master) or master["class"].startswith("BLOCK"):
            area += master["width"] * master["height"]
    if missing:
        raise Unreadable(f"no LEF for {sorted(missing)[:5]}")
    share = area / core
    report.check(f"utilization ({label})", abs(share - UTILIZATION) <= UTILIZATION_BAND,
                 f"{100 * share:.2f}% of a {core:.1f} um2 core, target {100 * UTILIZATION:.0f} "
                 f"+- {100 * UTILIZATION_BAND:.0f} point")
    return share


def check_scan_inserted(report, design, settings):
    flops = [name for name, component in design["components"].items()
             if re.match(r"DFFHQN", component["master"]) and not matches(name, settings["scan_exclude"].split())]
    report.check("scan inserted", not flops, f"{len(flops)} flops without their scan twin" +
                 (f", such as {plain(flops[0])}" if flops else ""))


def check_macros(report, design, masters, settings):
    left, bottom, right, top = core_box(design)
    boxes = macro_boxes(design, masters)
    halo = float(settings["macro_halo_um"])
    row_height = design["row_height"]
    site = design["site_width"]
    faults = []
    for name, box in boxes.items():
        if box is None:
            faults.append(f"{plain(name)} unplaced")
            continue
        x0, y0, x1, y1, orientation = box
        if orientation not in ("N", "FN"):
            faults.append(f"{plain(name)} in {orientation}, not R0 or MY")
        if x0 < left or y0 < bottom or x1 > right or y1 > top:
            faults.append(f"{plain(name)} leaves the core")
        on_site = abs((x0 - left) / site - round((x0 - left) / site)) < 1e-6
        on_row = abs((y0 - bottom) / row_height - round((y0 - bottom) / row_height)) < 1e-6
        on_track = abs(y0 / 0.048 - round(y0 / 0.048)) < 1e-6
        if not (on_site and on_row and on_track):
            faults.append(f"{plain(name)} at ({x0:.3f}, {y0:.3f}) is off the site, row or M4 track grid")
    report.check("macro placement", bool(boxes) and not faults,
                 f"{len(boxes)} macros" + (": " + "; ".join(faults[:5]) if faults else ", all R0 or MY on the grid inside the core"))

    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not is_cell(master) or not component["place"]:
            continue
        x, y, _ = component["place"]
        for macro, box in boxes.items():
            if box and x < box[2] + halo and box[0] - halo < x + master["width"] and \
                    y < box[3] + halo and box[1] - halo < y + master["height"]:
                intruders.append(f"{plain(name)} in the halo of {plain(macro)}")
                break
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(report, design, layers):
    x0, y0, x1, y1 = design["die"]
    sides = SIDES
    tolerance = 1.0
    faults = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        counted += 1
        wanted = [side for side, patterns in sides.items() if matches(name, patterns)]
        if len(wanted) != 1:
            faults.append(f"{plain(name)} has {len(wanted)} sides in the specification")
            continue
        if pin["place"] is None:
            faults.append(f"{plain(name)} unplaced")
            continue
        x, y = pin["place"]
        at = {"west": abs(x - x0) <= tolerance, "east": abs(x - x1) <= tolerance,
              "north": abs(y - y1) <= tolerance}
        if not at[wanted[0]]:
            faults.append(f"{plain(name)} at ({x:.2f}, {y:.2f}) is not on the {wanted[0]} edge")
        if pin["layer"] and pin["layer"] in layers and layers.index(pin["layer"]) > layers.index(design["top_layer"]):
            faults.append(f"{plain(name)} on {pin['layer']}")
    report.check("pin sides", counted > 0 and not faults,
                 f"{counted} signal pins" + (": " + "; ".join(faults[:5]) if faults else " on their edges"))


def check_layers(report, design, settings, layers, limits):
    top = limits["routing"]["top_layer"]
    faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if high not in layers or low not in layers:
            faults.append(f"{key} {settings[key]} names an unknown layer")
        elif layers.index(high) > layers.index(top):
            faults.append(f"{key} {settings[key]} goes above {top}")
    above = sorted(layer for layer in design["wired_layers"] if layer in layers and layers.index(layer) > layers.index(top))
    if above:
        faults.append(f"signal wires on {above}")
    report.check("routing layers", not faults,
                 "; ".join(faults) if faults else f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, within {top}")


def check_chains(report, design, masters, settings):
    components = design["components"]
    nets = design["nets"]
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def loads(net):
        return [(instance, pin) for instance, pin in nets.get(net, []) if instance != "PIN" and
                masters[components[instance]["master"]]["pins"].get(pin) == "INPUT"]

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                return None
            if masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in nets.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            cell = source[0]
            inputs = [pin for pin in ("CLK", "A") if (cell, pin) in net_of]
            net = net_of[(cell, inputs[0])] if inputs else None
        return None

    def next_links(net, end):
        """The scan inputs, lockup latches or the chain's port that a net reaches through buffers."""
        found = []
        queue = [net]
        for _ in range(16):
            if not queue:
                break
            following = []
            for current in queue:
                if current == end:
                    found.append(("PIN", end))
                    continue
                for instance, pin in loads(current):
                    master = components[instance]["master"]
                    if pin == "SI" and instance in scan_flops:
                        found.append((instance, pin))
                    elif pin == "D" and master.startswith("DLL"):
                        found.append((instance, pin))
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and (instance, "Y") in net_of:
                        following.append(net_of[(instance, "Y")])
            queue = following
        return found

    count = CHAINS
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    seen = set()
    lengths = []
    faults = []
    for index in range(count):
        start = pin_net.get(f"{SCAN_PORTS['scan_in_port']}[{index}]")
        end = pin_net.get(f"{SCAN_PORTS['scan_out_port']}[{index}]")
        if start is None or end is None:
            faults.append(f"chain {index} has no scan ports")
            lengths.append(0)
            continue
        net = start
        flops = []
        clock = None
        lockup = False
        ended = False
        for _ in range(len(components) + 1):
            targets = next_links(net, end)
            if len(targets) != 1:
                faults.append(f"chain {index} forks or stops at net {plain(net)} after {len(flops)} flops")
                break
            instance, pin = targets[0]
            if instance == "PIN":
                ended = True
                break
            master = components[instance]["master"]
            if pin == "SI":
                root = clock_root(instance)
                if clock is not None and root != clock and not lockup:
                    faults.append(f"chain {index} goes from {clock} to {root} without a lockup latch at {plain(instance)}")
                clock = root
                lockup = False
                flops.append(instance)
                net = net_of.get((instance, "QN"))
            else:
                lockup = True
                net = net_of.get((instance, "Q"))
            if net is None:
                faults.append(f"chain {index} ends open at {plain(instance)}")
                break
        if not ended and not any(fault.startswith(f"chain {index} ") for fault in faults):
            faults.append(f"chain {index} never reaches its scan output")
        lengths.append(len(flops))
        seen.update(flops)
        if flops and matches(flops[-1], settings["scan_no_chain_end"].split()):
            faults.append(f"chain {index} ends on {plain(flops[-1])}")
        if len(set(flops)) != len(flops):
            faults.append(f"chain {index} passes a flop twice")
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {plain(sorted(missing)[0])}")
    kept_out = [name for name in components if matches(name, settings["scan_exclude"].split()) and name in seen]
    if kept_out:
        faults.append(f"{plain(kept_out[0])} is in a chain")
    shortest, longest = min(lengths), max(lengths)
    balanced = shortest > 0 and longest <= (1.0 + CHAIN_BALANCE) * shortest
    if not balanced:
        faults.append(f"longest {longest} against shortest {shortest}")
    report.check("scan chains", not faults,
                 f"{count} chains of {shortest} to {longest} flops" + (": " + "; ".join(faults[:5]) if faults else ""))


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", type=pathlib.Path, required=True, help="DEF after scan insertion")
    parser.add_argument("--placed", type=pathlib.Path, required=True, help="DEF after stitching and placement")
    parser.add_argument("--settings", type=pathlib.Path, action="append", required=True,
                        help="settings files, each read after the one before, as the flow reads them")
    parser.add_argument("--limits", type=pathlib.Path, required=True)
    parser.add_argument("--lef-dir", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        limits = tomllib.loads(arguments.limits.read_text())
        lefs = [arguments.lef_dir / "asap7_tech_1x_201209.lef"]
        lefs += [arguments.lef_dir / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in settings["threshold_flavors"].split()]
        lefs += [arguments.lef_dir / f"{name}.lef" for name in (settings["data_macro_master"], settings["queue_macro_master"])]
        masters, layers, _ = read_lefs(lefs)
        size = None
        for lef in lefs:
            site = re.search(r"^SITE\s+" + settings["site_name"] + r"\s*\n(.*?)^END", lef.read_text(), re.M | re.S)
            size = size or (site and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(1)))
        if not size:
            raise Unreadable(f"no SITE {settings['site_name']} in the LEF files")
        designs = {}
        for label, path in (("floorplan", arguments.floorplan), ("placed", arguments.placed)):
            design = read_def(path)
            design["site_width"], design["row_height"] = float(size.group(1)), float(size.group(2))
            design["top_layer"] = limits["routing"]["top_layer"]
            designs[label] = design

        check_settings(report, settings)
        check_outline(report, designs["floorplan"])
        check_utilization(report, designs["floorplan"], masters, "scan inserted, taps excluded")
        check_scan_inserted(report, designs["floorplan"], settings)
        check_macros(report, designs["placed"], masters, settings)
        check_pins(report, designs["placed"], layers)
        check_layers(report, designs["placed"], settings, layers, limits)
        check_chains(report, designs["placed"], masters, settings)
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL could not run: {error}")
        report.failed += 1

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
