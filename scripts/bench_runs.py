#!/usr/bin/env python3
# ==============================================================
# bench_runs.py  Bench runs in parallel against expected verdicts
# ==============================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys


class Unreadable(Exception):
    pass


END_LINE = re.compile(r"^test (\S+) seed (\d+): (\d+) core cycles, (\d+) AHB transfers, "
                      r"core ready (\d+) cycles after a reset, (\d+) failures$")
END_FIELDS = ("core cycles", "AHB transfers", "ready cycles", "failures")


# --------------------------------------------------------------
# Run list
# --------------------------------------------------------------
class Run:
    def __init__(self, name, bench, plusargs, expect):
        self.name = name
        self.bench = bench
        self.plusargs = plusargs
        self.expect = expect
        self.pattern = None
        self.first_only = expect.startswith("first ")
        if expect.startswith(("fail ", "first ")):
            self.pattern = re.compile(expect.split(" ", 1)[1].strip())
        elif expect not in ("pass", "any"):
            raise Unreadable(f"run {name}: expectation '{expect}' is not pass, any, 'fail REGEX' or 'first REGEX'")
        self.verdict = "NONE"
        self.note = ""
        self.lines = []

    def expected_text(self):
        if self.pattern:
            return "FAIL, first" if self.first_only else "FAIL, line"
        return "PASS" if self.expect == "pass" else "PASS or FAIL"

    def first_fail(self):
        return next((line for line in self.lines if line.startswith("BENCH FAIL:")), None)

    def caught(self):
        """The line that the expected pattern matches: the first BENCH FAIL line, or any line."""
        if self.first_only:
            line = self.first_fail()
            return line if line and self.pattern.search(line) else None
        return next((line for line in self.lines if self.pattern.search(line)), None)


def with_period(plusargs, period):
    words = [word for word in plusargs.split() if not word.startswith("+period_ns=")]
    return " ".join(words + [f"+period_ns={period}"])


def read_runs(path, benches):
    """Rows of name, bench key, plusargs and expectation; '#' starts a comment line."""
    runs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, expected name, bench, plusargs, expect")
        name, bench, plusargs, expect = (field.strip() for field in fields)
        if bench not in benches:
            raise Unreadable(f"{path}:{number}: bench '{bench}' not given with --bench")
        runs.append(Run(name, bench, plusargs, expect))
    return runs


def read_design(key, path, period, skip):
    """Every plusargs entry of a design file, expected to pass; returns the runs and the entries left out."""
    entries = json.loads(path.read_text())["bench"]["plusargs"]
    if not entries:
        raise Unreadable(f"{path}: no plusargs entries")
    runs = []
    left_out = []
    for number, plusargs in enumerate(entries, 1):
        if period:
            plusargs = with_period(plusargs, period)
        if any(word in plusargs.split() for word in skip):
            left_out.append(plusargs)
            continue
        runs.append(Run(f"{key}-{number}", key, plusargs, "pass"))
    return runs, left_out


# --------------------------------------------------------------
# Running
# --------------------------------------------------------------
def execute(run, bench, log, timeout):
    """Runs the bench; the verdict is NONE for a timeout, a crash or a log without a verdict."""
    command = [str(bench)] + run.plusargs.split()
    with log.open("w") as output:
        try:
            process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            run.note = f"timed out after {timeout} s"
            code = None
        except OSError as error:
            output.write(f"could not start: {error}\n")
            run.note = f"could not start: {error.strerror}"
            code = None
    run.lines = log.read_text(errors="replace").splitlines()
    if code is None:
        return
    if code != 0:
        run.note = f"exit {code}"
        return
    if any(line.startswith("BENCH FAIL") for line in run.lines):
        run.verdict = "FAIL"
    elif "BENCH PASS" in run.lines:
        run.verdict = "PASS"
    else:
        run.note = "no verdict in the log"


def accepted(run):
    if run.verdict == "NONE":
        return False
    if run.expect == "any":
        return True
    if run.expect == "pass":
        return run.verdict == "PASS"
    return run.verdict == "FAIL" and run.caught() is not None


# --------------------------------------------------------------
# Tables
# --------------------------------------------------------------
def end_counts(run):
    for line in run.lines:
        match = END_LINE.match(line)
        if match:
            return tuple(int(value) for value in match.groups()[2:])
    return None


def figures(run):
    return [line for line in run.lines if line.startswith("FIGURE ")]


def print_table(runs, show):
    width = max(len(run.name) for run in runs)
    print(f"{'run':<{width}}  {'verdict':<7}  {'expected':<12}  {'as expected':<11}  bench, plusargs")
    for run in runs:
        mark = "yes" if accepted(run) else "NO"
        print(f"{run.name:<{width}}  {run.verdict:<7}  {run.expected_text():<12}  {mark:<11}  {run.bench}: {run.plusargs}")
        indent = " " * (width + 4)
        if run.note:
            print(f"{indent}{run.note}")
        for line in figures(run):
            print(f"{indent}{line}")
        for line in run.lines:
            if any(pattern.search(line) for pattern in show):
                print(f"{indent}{line}")
        if run.first_fail():
            print(f"{indent}first: {run.first_fail()}")
        if run.pattern:
            where = "as the first failure" if run.first_only else "in the log"
            caught = run.caught()
            seen = "not seen" if caught is None else "seen" if caught == run.first_fail() else f"seen, {caught}"
            print(f"{indent}expected /{run.pattern.pattern}/ {where}: {seen}")


def print_comparison(runs, first, second):
    """Runs of the same plusargs on two benches: end line counts and FIGURE lines side by side."""
    by_bench = {first: {}, second: {}}
    for run in runs:
        if run.bench in by_bench:
            by_bench[run.bench][run.plusargs] = run
    shared = [plusargs for plusargs in by_bench[first] if plusargs in by_bench[second]]
    print(f"\n{first} against {second}: {len(shared)} entries")
    print(f"{'entry':<8}  {'quantity':<14}  {first:>14}  {second:>14}  {'change':>8}")
    differences = 0
    changes = {field: [] for field in END_FIELDS}
    for number, plusargs in enumerate(shared, 1):
        one = by_bench[first][plusargs]
        two = by_bench[second][plusargs]
        print(f"{number:<8}  {plusargs}")
        print(f"{'':<8}  {'verdict':<14}  {one.verdict:>14}  {two.verdict:>14}")
        counts_one = end_counts(one)
        counts_two = end_counts(two)
        if counts_one is None or counts_two is None:
            print(f"{'':<8}  no end line in {'either log' if counts_one == counts_two else 'one log'}")
            differences += 1
            continue
        for field, a, b in zip(END_FIELDS, counts_one, counts_two):
            differences += a != b
            changes[field].append(b - a)
            print(f"{'':<8}  {field:<14}  {a:>14}  {b:>14}  {b - a:>+8}")
        figures_one = dict(line.split()[1:3] for line in figures(one) if len(line.split()) >= 3)
        figures_two = dict(line.split()[1:3] for line in figures(two) if len(line.split()) >= 3)
        for key in sorted(set(figures_one) | set(figures_two)):
            a = figures_one.get(key, "-")
            b = figures_two.get(key, "-")
            differences += a != b
            print(f"{'':<8}  {key:<14}  {a:>14}  {b:>14}")
    for field, values in changes.items():
        if values:
            print(f"{field}: change {min(values):+d} to {max(values):+d} over {len(values)} entries")
    print(f"{differences} quantities differ")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", action="append", default=[], metavar="KEY=PATH", required=True)
    parser.add_argument("--runs", action="append", default=[], type=pathlib.Path,
                        help="table of name, bench key, plusargs and expectation (pass, any, fail REGEX, first REGEX)")
    parser.add_argument("--design", action="append", default=[], metavar="KEY=JSON",
                        help="every plusargs entry of a design file on bench KEY, each expected to pass")
    parser.add_argument("--period", help="clk_core period in ns for the design entries")
    parser.add_argument("--skip", action="append", default=[], metavar="PLUSARG",
                        help="leave out the design entries holding this plusarg")
    parser.add_argument("--show", action="append", default=[], metavar="REGEX", help="log lines to print")
    parser.add_argument("--compare", action="append", default=[], metavar="KEY:KEY")
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds per run")
    arguments = parser.parse_args()

    try:
        benches = dict(item.split("=", 1) for item in arguments.bench)
        runs = []
        for path in arguments.runs:
            runs += read_runs(path, benches)
        for item in arguments.design:
            key, path = item.split("=", 1)
            if key not in benches:
                raise Unreadable(f"design {path}: bench '{key}' not given with --bench")
            design_runs, left_out = read_design(key, pathlib.Path(path), arguments.period, arguments.skip)
            runs += design_runs
            for plusargs in left_out:
                print(f"left out on {key}: {plusargs}")
        if not runs:
            raise Unreadable("no runs given")
        names = [run.name for run in runs]
        if len(set(names)) != len(names):
            raise Unreadable("run names repeat")
        pairs = [item.split(":", 1) for item in arguments.compare]
        for pair in pairs:
            if len(pair) != 2 or not set(pair) <= set(benches):
                raise Unreadable(f"--compare {':'.join(pair)}: two bench keys expected")
        show = [re.compile(pattern) for pattern in arguments.show]
    except (Unreadable, OSError, ValueError, KeyError, re.error) as error:
        print(f"FAIL could not run: {error}")
        return 1

    # Runs
    arguments.logs.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(execute, run, benches[run.bench], arguments.logs / f"{run.name}.log", arguments.timeout)
                for run in runs]
        for job in jobs:
            job.result()

    # Report
    print_table(runs, show)
    for first, second in pairs:
        print_comparison(runs, first, second)
    missed = [run for run in runs if not accepted(run)]
    print(f"\n{len(runs) - len(missed)} of {len(runs)} runs as expected, {len(missed)} not"
          + (f": {', '.join(run.name for run in missed)}" if missed else ""))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
