#!/usr/bin/env python3
# ==============================================================
# workload_activity.py  Verdict of a workload run and its VCD window
# ==============================================================

import argparse
import re
import sys
from pathlib import Path

WINDOW = re.compile(r"^ACTIVITY window (\w+) from ([0-9.]+) ns to ([0-9.]+) ns")
RATES = re.compile(r"^ACTIVITY ingress_gbps ([0-9.]+) egress_gbps ([0-9.]+)$")
FIGURE = re.compile(r"^FIGURE (ingress|egress)_gbps ([0-9.]+)$")

# One beat more or less at either end of 4000 cycles
RATE_TOLERANCE_GBPS = 0.05

UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class Unreadable(Exception):
    pass


# --------------------------------------------------------------
# Run log
# --------------------------------------------------------------
def read_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    run = {"verdict": None, "figures": {}, "window": None, "rates": None, "failures": []}
    for line in lines:
        if line == "BENCH PASS":
            run["verdict"] = "PASS"
        elif line.startswith("BENCH FAIL"):
            run["verdict"] = "FAIL"
            if line.startswith("BENCH FAIL:"):
                run["failures"].append(line)
        elif found := FIGURE.match(line):
            run["figures"][found.group(1)] = float(found.group(2))
        elif found := WINDOW.match(line):
            run["window"] = (found.group(1), float(found.group(2)), float(found.group(3)))
        elif found := RATES.match(line):
            run["rates"] = (float(found.group(1)), float(found.group(2)))
    return run


def check(arguments):
    run = read_log(arguments.log)
    faults = []
    if run["verdict"] != "PASS":
        faults.append(f"the bench ended {run['verdict'] or 'without a verdict'}")
    for kind in ("ingress", "egress"):
        rate = run["figures"].get(kind)
        if rate is None:
            faults.append(f"no {kind} figure")
        elif rate < arguments.min_gbps:
            faults.append(f"{kind} {rate:.2f} GB/s is below {arguments.min_gbps:.1f}")
    if run["window"] is None:
        faults.append("no activity window")
    elif run["window"][0] != arguments.window:
        faults.append(f"the activity window is {run['window'][0]}, not {arguments.window}")
    elif arguments.window == "workload":
        if run["rates"] is None:
            faults.append("no rates counted over the activity window")
        else:
            for kind, counted in zip(("ingress", "egress"), run["rates"]):
                rate = run["figures"].get(kind)
                if rate is not None and abs(rate - counted) > RATE_TOLERANCE_GBPS:
                    faults.append(f"{kind} over the activity window is {counted:.2f} GB/s, "
                                  f"the bench's {rate:.2f} GB/s: the windows differ")

    figures = ", ".join(f"{kind} {rate:.2f} GB/s" for kind, rate in sorted(run["figures"].items()))
    window = "none" if run["window"] is None else f"{run['window'][1]:.3f} to {run['window'][2]:.3f} ns"
    print(f"workload run {arguments.log}: bench {run['verdict'] or 'no verdict'}, {figures or 'no figures'}, "
          f"activity window {window}")
    for line in run["failures"]:
        print(f"  {line}")
    for fault in faults:
        print(f"REFUSED {fault}")
    return 1 if faults else 0


# --------------------------------------------------------------
# VCD window
# --------------------------------------------------------------
# The simulator dumps from the start of the window to the end of the
# run, so the file is cut at the window's end, which becomes its last
# time, as the timer takes the last time for the end of the activity.
def cut(arguments):
    run = read_log(arguments.log)
    if run["window"] is None:
        raise Unreadable(f"{arguments.log}: no activity window")
    _, from_ns, to_ns = run["window"]

    scale_ps = None
    first_ps = None
    last_ps = None
    changes = 0
    with open(arguments.vcd, "rb") as source, open(arguments.out + ".part", "wb") as target:
        header = []
        for line in source:
            header.append(line)
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise Unreadable(f"{arguments.vcd}: no $enddefinitions")
        text = b"".join(header).decode(errors="replace")
        found = re.search(r"\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not found:
            raise Unreadable(f"{arguments.vcd}: no timescale")
        scale_ps = int(found.group(1)) * UNITS_PS[found.group(2)]
        end = round(to_ns * 1e3 / scale_ps)
        target.write(b"".join(header))

        for line in source:
            if line.startswith(b"#"):
                time = int(line[1:])
                if first_ps is None:
                    first_ps = time * scale_ps
                if time > end:
                    break
                last_ps = time * scale_ps
            elif first_ps is not None and line[:1] not in (b"$", b"\n"):
                changes += 1
            target.write(line)
        if last_ps is None:
            raise Unreadable(f"{arguments.vcd}: no value changes")
        if last_ps < end * scale_ps:
            target.write(b"#%d\n" % end)

    if abs(first_ps - from_ns * 1e3) > scale_ps:
        raise Unreadable(f"{arguments.vcd} starts at {first_ps / 1e3:.3f} ns, the window at {from_ns:.3f} ns")
    Path(arguments.out + ".part").rename(arguments.out)
    print(f"activity {arguments.out}: {from_ns:.3f} to {to_ns:.3f} ns, {changes} value changes")
    return 0


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    verdict = steps.add_parser("check")
    verdict.add_argument("log")
    verdict.add_argument("--min-gbps", type=float, required=True)
    verdict.add_argument("--window", choices=("workload", "run"), required=True)
    window = steps.add_parser("cut")
    window.add_argument("--log", required=True)
    window.add_argument("--vcd", required=True)
    window.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.step == "check" else cut(arguments)
    except (Unreadable, OSError, ValueError) as error:
        print(f"workload activity cannot be judged: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
