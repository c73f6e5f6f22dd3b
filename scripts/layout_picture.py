#!/usr/bin/env python3
# ==============================================================
# layout_picture.py  Routed block picture with macros, pins, power
# ==============================================================

import argparse
import math
import re
import struct
import subprocess
import sys
import tempfile
import tomllib
import zlib
from pathlib import Path

import numpy

# Picture
WIDTH          = 900
PIXELS_PER_UM  = 4.4
BIN_PIXELS     = 5
TOP            = 84
SIDE           = 60
LEGEND_HEIGHT  = 150
TEXT_SIZE      = 14
FONT           = "DejaVu-Sans"
FONT_BOLD      = "DejaVu-Sans-Bold"
CELL_LIGHT     = (246, 246, 244)
CELL_DARK      = (150, 150, 146)

MACRO_KINDS = [
    ("data",  "D0 to D7, line data, 64x64",         "#2f6fb5", "#173d66"),
    ("mask",  "M, byte-valid mask, 64x64",          "#e07b10", "#7a4005"),
    ("queue", "Q0 and Q1, descriptor queue, 32x46", "#2e9444", "#15501f"),
]
RAIL_COLOURS = {"VDD": "#d0312d", "VSS": "#2359c4"}
PIN_GROUPS = [
    ("mesh",   "mesh AXI",          ["mesh_*"],                        "#7d3c98"),
    ("link",   "root-complex link", ["rc_*"],                          "#b9770e"),
    ("ahb",    "AHB",               ["ahb_*"],                         "#138d75"),
    ("clocks", "clock",             ["clk_core", "hclk"],              "#000000"),
    ("resets", "reset",             ["rst_core_n", "hresetn"],         "#c0392b"),
    ("scan",   "scan and test",     ["scan_*", "test_mode"],           "#5d6d7e"),
]


class Unreadable(Exception):
    pass


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------
def read_settings(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*", line)
        if match:
            value = match.group(2)
            values[match.group(1)] = value[1:-1] if value.startswith("{") else value
    for key in ("data_macro_pattern", "mask_macro_pattern", "queue_macro_pattern", "bump_pad_um"):
        if key not in values:
            raise Unreadable(f"{path}: no {key}")
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = path.read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not masters:
        raise Unreadable("no MACRO in the LEF files given")
    return masters


def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no {name} section")
    statements = [item.strip() for item in found.group(2).split(";") if item.strip()]
    return int(found.group(1)), statements


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"name": design.group(1), "die": [int(value) / scale for value in die.groups()]}

    count, statements = section(text, "COMPONENTS", path)
    if count != len(statements):
        raise Unreadable(f"{path}: COMPONENTS declares {count}, holds {len(statements)}")
    components = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unplaced or unreadable component '{statement[:80]}'")
        name, master, x, y, orientation = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
    layout["components"] = components

    count, statements = section(text, "PINS", path)
    if count != len(statements):
        raise Unreadable(f"{path}: PINS declares {count}, holds {len(statements)}")
    pins = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read pin '{statement[:80]}'")
        if "+ SPECIAL" in match.group(2):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        if not place:
            raise Unreadable(f"{path}: pin {match.group(1)} is not placed")
        pins.append((match.group(1).replace("\\", ""), int(place.group(1)) / scale, int(place.group(2)) / scale))
    layout["pins"] = pins

    _, statements = section(text, "SPECIALNETS", path)
    straps = []
    for statement in statements:
        net = re.match(r"-\s+(\S+)", statement)
        if not net:
            raise Unreadable(f"{path}: cannot read special net '{statement[:80]}'")
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                statement):
            end_x = x0 if x1 == "*" else x1
            end_y = y0 if y1 == "*" else y1
            straps.append((net.group(1), int(width) / scale, int(x0) / scale, int(y0) / scale,
                           int(end_x) / scale, int(end_y) / scale))
    if not straps:
        raise Unreadable(f"{path}: no M9 strap in SPECIALNETS")
    layout["straps"] = straps
    return layout


def read_bumps(path, pad_um):
    """Bump centres, each the mean of its own landing points."""
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    bumps = []
    for rail in RAIL_COLOURS:
        points = sources.get(rail)
        if not points:
            raise Unreadable(f"{path}: no landing points for {rail}")
        clusters = []
        for _, x, y in points:
            for cluster in clusters:
                if abs(cluster[0][0] - x) <= pad_um and abs(cluster[0][1] - y) <= pad_um:
                    cluster.append((x, y))
                    break
            else:
                clusters.append([(x, y)])
        for cluster in clusters:
            bumps.append((rail, sum(x for x, _ in cluster) / len(cluster), sum(y for _, y in cluster) / len(cluster),
                          cluster))
    return bumps


# --------------------------------------------------------------
# Layout content
# --------------------------------------------------------------
def footprint(master, orientation):
    width, height, _ = master
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def macro_kind(name, settings):
    for kind in ("data", "mask", "queue"):
        found = re.search(settings[f"{kind}_macro_pattern"], name)
        if found:
            index = found.group(1) if found.groups() else ""
            if kind == "queue":
                index = re.search(r"\[(\d+)\]", name)
                index = index.group(1) if index else ""
            return kind, {"data": f"D{index}", "mask": "M", "queue": f"Q{index}"}[kind]
    raise Unreadable(f"macro {name} matches no macro pattern of the settings")


def pin_group(name):
    plain = re.sub(r"\[\d+\]$", "", name)
    for key, _, patterns, _ in PIN_GROUPS:
        if any(re.fullmatch(pattern.replace("*", ".*"), plain) for pattern in patterns):
            return key
    raise Unreadable(f"pin {name} belongs to no pin group")


def density_map(layout, masters):
    x0, y0, x1, y1 = layout["die"]
    bin_um = BIN_PIXELS / PIXELS_PER_UM
    columns = int(math.ceil((x1 - x0) / bin_um))
    rows = int(math.ceil((y1 - y0) / bin_um))
    area = numpy.zeros((rows, columns))
    cells = 0
    for name, master, x, y, orientation in layout["components"]:
        if master not in masters:
            raise Unreadable(f"no LEF for {master} ({name})")
        kind = masters[master][2]
        if kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        width, height = footprint(masters[master], orientation)
        column = min(columns - 1, int((x + width / 2 - x0) / bin_um))
        row = min(rows - 1, int((y + height / 2 - y0) / bin_um))
        area[row, column] += width * height
        cells += 1
    # Two passes of a 3x3 mean take out the row-scale grain
    density = area / (bin_um * bin_um)
    for _ in range(2):
        padded = numpy.pad(density, 1, mode="edge")
        density = sum(padded[row:row + rows, column:column + columns] for row in range(3) for column in range(3)) / 9.0
    return numpy.clip(density, 0.0, 1.0), cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


# --------------------------------------------------------------
# Drawing in ImageMagick's vector language
# --------------------------------------------------------------
class Canvas:
    def __init__(self, die):
        self.die = die
        self.left = SIDE
        self.top = TOP
        self.width = (die[2] - die[0]) * PIXELS_PER_UM
        self.height = (die[3] - die[1]) * PIXELS_PER_UM
        self.total_height = int(round(self.top + self.height + 34 + LEGEND_HEIGHT))
        self.lines = []

    def x(self, um):
        return self.left + (um - self.die[0]) * PIXELS_PER_UM

    def y(self, um):
        return self.top + (self.die[3] - um) * PIXELS_PER_UM

    def add(self, line):
        self.lines.append(line)

    def rectangle(self, x0, y0, x1, y1, fill, stroke="none", width=1.0, opacity=1.0):
        if fill == "none":
            fill, opacity = "#ffffff", 0.0
        self.add(f"push graphic-context fill '{fill}' fill-opacity {opacity:.2f} stroke '{stroke}' "
                 f"stroke-width {width:.1f} rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f} pop graphic-context")

    def circle(self, x, y, radius, fill, stroke, width=1.0, opacity=1.0):
        self.add(f"push graphic-context fill '{fill}' fill-opacity {opacity:.2f} stroke '{stroke}' "
                 f"stroke-width {width:.1f} circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f} pop graphic-context")

    def line(self, x0, y0, x1, y1, stroke, width=1.0):
        self.add(f"push graphic-context stroke '{stroke}' stroke-width {width:.1f} "
                 f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f} pop graphic-context")

    def text(self, x, y, words, size=12, colour="#000000", bold=False, anchor="start", angle=0):
        words = words.replace("'", "")
        self.add(f"push graphic-context font '{FONT_BOLD if bold else FONT}' font-size {size} fill '{colour}' "
                 f"stroke none text-anchor {anchor} translate {x:.1f},{y:.1f} rotate {angle} "
                 f"text 0,0 '{words}' pop graphic-context")


def draw_key(canvas, shape, x, y, fill, edge):
    if shape == "box":
        canvas.rectangle(x, y - 11, x + 22, y + 2, fill, edge, 1.2, 0.92)
    elif shape == "cells":
        canvas.rectangle(x, y - 11, x + 11, y + 2, "#ececea", "#404040", 0.6)
        canvas.rectangle(x + 11, y - 11, x + 22, y + 2, "#a0a09c", "#404040", 0.6)
    elif shape == "strap":
        canvas.rectangle(x + 7, y - 13, x + 14, y + 4, fill, opacity=0.20)
        canvas.line(x + 10.5, y - 13, x + 10.5, y + 4, fill, 1.0)
    elif shape == "bump":
        canvas.circle(x + 11, y - 4, 8, fill, fill, 1.6, 0.10)
        canvas.circle(x + 11, y - 4, 1.6, fill, fill, 0.5)
    else:
        canvas.line(x, y - 4, x + 22, y - 4, fill, 3.0)


def draw(layout, masters, settings, bumps, source, work, heading=""):
    canvas = Canvas(layout["die"])
    die_x0, die_y0, die_x1, die_y1 = layout["die"]

    # Standard cells by density
    density, cells = density_map(layout, masters)
    shades = numpy.array(CELL_LIGHT) + (numpy.array(CELL_DARK) - numpy.array(CELL_LIGHT)) * density[..., None]
    density_png = work / "density.png"
    shades = numpy.repeat(numpy.repeat(numpy.flipud(shades), BIN_PIXELS, axis=0), BIN_PIXELS, axis=1)
    write_png(density_png, shades.astype(numpy.uint8))
    canvas.add(f"image over {canvas.x(die_x0):.1f},{canvas.y(die_y1):.1f} "
               f"{shades.shape[1]},{shades.shape[0]} '{density_png}'")
    canvas.rectangle(canvas.x(die_x0), canvas.y(die_y1), canvas.x(die_x1), canvas.y(die_y0), "none", "#404040", 1.5)

    # M9 straps, drawn at their width in a light tint with a sharp centre line
    for net, width, x0, y0, x1, y1 in layout["straps"]:
        half = width / 2
        if x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        colour = RAIL_COLOURS.get(net, "#808080")
        canvas.rectangle(canvas.x(box[0]), canvas.y(box[3]), canvas.x(box[2]), canvas.y(box[1]), colour, opacity=0.10)
        canvas.line(canvas.x(x0), canvas.y(y0), canvas.x(x1), canvas.y(y1), colour, 1.0)

    # Macros by role
    macros = {}
    styles = {kind: (fill, edge) for kind, _, fill, edge in MACRO_KINDS}
    for name, master, x, y, orientation in layout["components"]:
        if not masters[master][2].startswith("BLOCK"):
            continue
        kind, label = macro_kind(name, settings)
        macros.setdefault(kind, []).append(name)
        width, height = footprint(masters[master], orientation)
        fill, edge = styles[kind]
        canvas.rectangle(canvas.x(x), canvas.y(y + height), canvas.x(x + width), canvas.y(y), fill, edge, 1.6, 0.92)
        canvas.text(canvas.x(x + width / 2), canvas.y(y + height / 2) + 5, label, 15, "#ffffff", True, "middle")
    expected = {"data": 8, "mask": 1, "queue": 2}
    found = {kind: len(macros.get(kind, [])) for kind in expected}
    if found != expected:
        raise Unreadable(f"macros by role {found}, expected {expected}")

    # Bumps over the straps
    radius = float(settings["bump_pad_um"]) / 2 * PIXELS_PER_UM
    for rail, x, y, points in bumps:
        canvas.circle(canvas.x(x), canvas.y(y), radius, RAIL_COLOURS[rail], RAIL_COLOURS[rail], 2.0, 0.10)
        for point_x, point_y in points:
            canvas.circle(canvas.x(point_x), canvas.y(point_y), 1.6, RAIL_COLOURS[rail], RAIL_COLOURS[rail], 0.5)
        canvas.text(canvas.x(x), canvas.y(y) - radius - 3, rail, 11, RAIL_COLOURS[rail], True, "middle")

    # Pins as ticks outside the die edge
    colours = {key: colour for key, _, _, colour in PIN_GROUPS}
    counts = {key: 0 for key, _, _, _ in PIN_GROUPS}
    edges = {key: set() for key, _, _, _ in PIN_GROUPS}
    named = {}
    tick = 7
    for name, x, y in layout["pins"]:
        group = pin_group(name)
        counts[group] += 1
        colour = colours[group]
        px, py = canvas.x(x), canvas.y(y)
        if x <= die_x0 + 1.0:
            edges[group].add("west")
            canvas.line(px - tick, py, px, py, colour, 1.0)
        elif x >= die_x1 - 1.0:
            edges[group].add("east")
            canvas.line(px, py, px + tick, py, colour, 1.0)
        elif y >= die_y1 - 1.0:
            edges[group].add("north")
            canvas.line(px, py - tick, px, py, colour, 1.6 if group in ("clocks", "resets") else 1.0)
        else:
            edges[group].add("south")
            canvas.line(px, py, px, py + tick, colour, 1.0)
        if group in ("clocks", "resets"):
            named[name] = (px, py)

    # Edge labels
    for key, title, _, _ in PIN_GROUPS:
        pins = [(x, y) for name, x, y in layout["pins"] if pin_group(name) == key]
        if not pins or key in ("clocks", "resets"):
            continue
        low_x, high_x = min(x for x, _ in pins), max(x for x, _ in pins)
        low_y, high_y = min(y for _, y in pins), max(y for _, y in pins)
        words = f"{title}, {counts[key]} pins"
        if edges[key] == {"west"}:
            middle = canvas.y((low_y + high_y) / 2)
            canvas.line(canvas.x(die_x0) - tick - 4, canvas.y(high_y), canvas.x(die_x0) - tick - 4, canvas.y(low_y),
                        colours[key], 2.0)
            canvas.text(canvas.x(die_x0) - tick - 12, middle, words, TEXT_SIZE, colours[key], True, "middle", -90)
        elif edges[key] == {"east"}:
            middle = canvas.y((low_y + high_y) / 2)
            canvas.line(canvas.x(die_x1) + tick + 4, canvas.y(high_y), canvas.x(die_x1) + tick + 4, canvas.y(low_y),
                        colours[key], 2.0)
            canvas.text(canvas.x(die_x1) + tick + 12, middle, words, TEXT_SIZE, colours[key], True, "middle", 90)
        elif key == "ahb":
            canvas.line(canvas.x(low_x), canvas.y(die_y1) - tick - 4, canvas.x(high_x), canvas.y(die_y1) - tick - 4,
                        colours[key], 2.0)
            canvas.text(canvas.x(high_x), canvas.y(die_y1) - tick - 9, words, TEXT_SIZE, colours[key], True, "end")
        else:
            canvas.text(canvas.x(low_x), canvas.y(die_y1) - tick - 9, words, TEXT_SIZE, colours[key], True, "start")

    # Clock and reset pins by name, staggered above the north edge
    for index, (name, (px, py)) in enumerate(sorted(named.items(), key=lambda item: item[1][0])):
        lift = 30 + 14 * (index % 2)
        colour = colours[pin_group(name)]
        canvas.line(px, py - tick, px, py - lift + 2, colour, 0.8)
        canvas.text(px, py - lift, name, 12, colour, False, "middle")

    # Title and scale bar
    x_size, y_size = die_x1 - die_x0, die_y1 - die_y0
    canvas.text(SIDE, 20, f"{heading or layout['name']}, routed layout", 17, "#000000", True)
    canvas.text(WIDTH - SIDE, 20, f"die {x_size:.1f} x {y_size:.1f} um, {cells:,} cells, {sum(found.values())} macros", TEXT_SIZE,
                "#303030", False, "end")
    bar_y = canvas.y(die_y0) + 20
    canvas.line(canvas.x(die_x1) - 20 * PIXELS_PER_UM, bar_y, canvas.x(die_x1), bar_y, "#000000", 2.0)
    canvas.text(canvas.x(die_x1) - 10 * PIXELS_PER_UM, bar_y - 5, "20 um", 12, "#000000", False, "middle")

    # Legend
    top = canvas.y(die_y0) + 40
    columns = [
        [("box", fill, edge, title) for _, title, fill, edge in MACRO_KINDS]
        + [("cells", None, None, "standard cells, darker where dense")],
        [("strap", RAIL_COLOURS[rail], None, f"M9 {rail} strap") for rail in RAIL_COLOURS]
        + [("bump", RAIL_COLOURS[rail], None, f"{rail} bump, landing points") for rail in RAIL_COLOURS],
        [("pin", colour, None, f"{title} pins ({counts[key]})") for key, title, _, colour in PIN_GROUPS],
    ]
    lefts = [SIDE, SIDE + 320, SIDE + 560]
    for left, column in zip(lefts, columns):
        for row, (shape, fill, edge, words) in enumerate(column):
            draw_key(canvas, shape, left, top + row * 21, fill, edge)
            canvas.text(left + 30, top + row * 21, words, TEXT_SIZE)
    canvas.text(SIDE, canvas.total_height - 8, f"drawn by scripts/layout_picture.py from {source}", 11, "#707070")
    return canvas


def render(canvas, out, source):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "picture.mvg"
        header = [f"viewbox 0 0 {WIDTH} {canvas.total_height}",
                  f"push graphic-context fill white rectangle 0,0 {WIDTH},{canvas.total_height} pop graphic-context"]
        script.write_text("\n".join(header + canvas.lines) + "\n")
        command = ["convert", "-density", "96", f"mvg:{script}",
                   "-set", "comment", f"generated by scripts/layout_picture.py from {source}",
                   "-define", "png:exclude-chunks=date,time", "+dither", "-colors", "96", f"PNG8:{out}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise Unreadable(f"convert failed: {result.stderr.strip()[:400]}")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="PNG of a routed DEF with macros, pins, M9 straps and bumps")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--bumps", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--title", default="", help="level and release; default the DEF's design name")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs(arguments.lef)
        layout = read_def(arguments.def_path)
        bumps = read_bumps(arguments.bumps, float(settings["bump_pad_um"]))
        with tempfile.TemporaryDirectory() as folder:
            canvas = draw(layout, masters, settings, bumps, arguments.def_path, Path(folder), arguments.title)
            render(canvas, arguments.out, arguments.def_path)
    except (Unreadable, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"layout picture cannot be drawn: {error}", file=sys.stderr)
        return 1
    print(f"wrote {arguments.out}: {arguments.out.stat().st_size // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
