#!/usr/bin/env python3
# ==============================================================
# path_excerpts.py  Short excerpts of sign-off's worst paths
# ==============================================================

import argparse
import pathlib
import re
import sys


class Unreadable(Exception):
    pass


# --------------------------------------------------------------
# Reader
# --------------------------------------------------------------
STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-0-9.]+\s+)*?([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
PORT = re.compile(r"^\s*(?:\d+\s+)?(?:[-0-9.]+\s+)*?([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((in|out)\)\s*$")


def split_paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def parse_path(block):
    fields = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        found = re.search(rf"^{key}: (\S+)", block, re.M)
        if not found:
            raise Unreadable(f"path without {key}")
        fields[key] = found.group(1)
    fields["port"] = bool(re.search(r"^Startpoint: \S+\s*\n?\s*\(input port", block, re.M))
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    arrival = re.search(r"^\s*(-?[0-9.]+)\s+data arrival time", block, re.M)
    required = re.search(r"^\s*(-?[0-9.]+)\s+data required time", block, re.M)
    if not (slack and arrival and required):
        raise Unreadable(f"path to {fields['Endpoint']} without slack, arrival or required time")

    # Launch half of the path up to the arrival line
    launch = block[:arrival.start()]
    stages = []
    clock_at_start = None
    for line in launch.splitlines():
        match = STAGE.match(line) or PORT.match(line)
        if not match:
            continue
        delay, time, pin, cell = match.groups()
        stages.append((float(delay), float(time), pin, cell))
        if pin.endswith("/CLK") or pin.endswith("/clk") or cell == "in":
            clock_at_start = float(time)
    if not stages:
        raise Unreadable(f"path to {fields['Endpoint']} with no stages")

    # Data stages start after the launch register's clock pin
    start_index = 0
    for index, stage in enumerate(stages):
        if stage[2].endswith("/CLK"):
            start_index = index + 1
    data = stages[start_index:]
    capture = block[arrival.end():required.start()]
    capture_clock = None
    for line in capture.splitlines():
        match = STAGE.match(line)
        if match and (match.group(3).endswith("/CLK") or match.group(3).endswith("clk")):
            capture_clock = float(match.group(2))
    return {
        "start": fields["Startpoint"],
        "port": fields["port"],
        "end": fields["Endpoint"],
        "group": fields["Path Group"],
        "type": fields["Path Type"],
        "slack": float(slack.group(1)),
        "arrival": float(arrival.group(1)),
        "required": float(required.group(1)),
        "launch_clock": clock_at_start,
        "capture_clock": capture_clock,
        "data": data,
    }


# --------------------------------------------------------------
# Excerpt
# --------------------------------------------------------------
def excerpt(path, count, scale):
    lines = []
    lines.append(f"{path['group']:<9} {path['start']} -> {path['end']}")
    launch = "-" if path["launch_clock"] is None else f"{path['launch_clock'] * scale:.1f}"
    capture = "-" if path["capture_clock"] is None else f"{path['capture_clock'] * scale:.1f}"
    origin = "input" if path["port"] else "launch clock"
    lines.append(f"          slack {path['slack'] * scale:+.1f} ps, {origin} at {launch} ps, "
                 f"data at {path['arrival'] * scale:.1f} ps, capture clock at {capture} ps, "
                 f"{len(path['data'])} data stages")
    largest = sorted(path["data"], key=lambda stage: -stage[0])[:count]
    for delay, _, pin, cell in sorted(largest, key=lambda stage: stage[1]):
        lines.append(f"          {delay * scale:6.1f} ps  {pin} ({cell})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="sign-off's timing folder")
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("--scale", type=float, default=1000.0, help="report unit to ps")
    arguments = parser.parse_args()

    wanted = [("func", "SS", "setup"), ("shift", "SS", "setup"),
              ("func", "FF", "hold"), ("shift", "FF", "hold")]
    try:
        for mode, corner, side in wanted:
            report = arguments.timing / mode / corner / f"{side}.rpt"
            if not report.is_file():
                raise Unreadable(f"{report}: missing")
            paths = [parse_path(block) for block in split_paths(report.read_text())]
            if not paths:
                raise Unreadable(f"{report}: no paths")
            worst = {}
            for path in paths:
                if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
                    worst[path["group"]] = path
            print(f"{mode} {corner} {side}")
            for group in sorted(worst):
                print("\n".join(excerpt(worst[group], arguments.stages, arguments.scale)))
            print()
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
