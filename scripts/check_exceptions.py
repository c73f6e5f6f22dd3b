#!/usr/bin/env python3
# ==============================================================
# check_exceptions.py  Exception reach against the reasons' predictions
# ==============================================================

import argparse
import collections
import pathlib
import sys


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------
class Unreadable(Exception):
    pass


def rows_of(path, columns):
    """Comment lines and the rows under the column line, each a dict."""
    comments, rows = [], []
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            comments.append(line[1:].strip())
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            if fields != columns:
                raise Unreadable(f"{path}:{number}: expected the columns {' '.join(columns)}")
            header = fields
            continue
        if len(fields) != len(columns):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(columns, fields))
        try:
            row["endpoints"] = int(row["endpoints"])
        except ValueError:
            raise Unreadable(f"{path}:{number}: no count in '{line}'")
        row["line"] = f"{path}:{number}"
        rows.append(row)
    if header is None:
        raise Unreadable(f"{path}: no column line")
    return comments, rows


def read_predictions(path):
    """{(mode, exception): {pin: (endpoints, derivation)}}"""
    _, rows = rows_of(path, ["mode", "exception", "pin", "endpoints", "derivation"])
    found = collections.defaultdict(dict)
    for row in rows:
        key = (row["mode"], row["exception"])
        if row["pin"] in found[key]:
            raise Unreadable(f"{row['line']}: a second prediction for {row['pin']}")
        if not row["derivation"].strip():
            raise Unreadable(f"{row['line']}: no derivation")
        found[key][row["pin"]] = (row["endpoints"], row["derivation"])
    return found


def read_measured(path):
    """Mode, timed endpoints and {(mode, exception): (site, {pin: endpoints})} of one mode."""
    comments, rows = rows_of(path, ["mode", "site", "exception", "pin", "endpoints"])
    modes = [line.split()[1] for line in comments if line.startswith("mode ")]
    timed = [line.split() for line in comments if line.startswith("timed ")]
    if len(modes) != 1 or len(timed) != 1 or len(timed[0]) != 3 or timed[0][1] != modes[0]:
        raise Unreadable(f"{path}: no mode and timed lines")
    mode = modes[0]
    if not rows:
        raise Unreadable(f"{path}: no exception rows")
    found = {}
    for row in rows:
        if row["mode"] != mode:
            raise Unreadable(f"{row['line']}: mode {row['mode']} in the file of {mode}")
        site, pins = found.setdefault((mode, row["exception"]), (row["site"], {}))
        if row["pin"] != "-":
            pins[row["pin"]] = row["endpoints"]
    notes = [line for line in comments if line.startswith("without ")]
    return mode, int(timed[0][2]), found, notes


# --------------------------------------------------------------
# Check
# --------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def spelled(pins):
    return ", ".join(f"{count} {pin}" for pin, count in sorted(pins.items())) or "none"


def check_mode(report, mode, timed, measured, predictions, notes):
    excepted = 0
    for (where, exception), (site, pins) in measured.items():
        expected = predictions.get((where, exception), {})
        over = {pin: count for pin, count in pins.items() if count > expected.get(pin, (0, ""))[0]}
        under = {pin: count for pin, count in pins.items() if count < expected.get(pin, (0, ""))[0]}
        missing = [pin for pin in expected if pin not in pins and expected[pin][0] > 0]
        detail = f"{exception}: {spelled(pins)}, predicted {spelled({pin: value[0] for pin, value in expected.items()})}"
        if not expected:
            detail += " (no prediction for this exception as written)"
        elif over:
            detail += f"; more than its reason predicts at {', '.join(sorted(over))}"
        elif under or missing:
            detail += f"; fewer at {', '.join(sorted(set(under) | set(missing)))}"
        report.check(f"{mode} {site}", bool(expected) and not over, detail)
        if "untimed" not in pins:
            excepted += sum(pins.values())

    # Predictions for this mode whose exception is no longer written so
    for (where, exception) in predictions:
        if where == mode and (where, exception) not in measured:
            report.check(f"{mode} prediction", False, f"{exception}: not in the mode's SDC as written")

    for note in notes:
        print(f"INFO {mode} {note}")
    print(f"INFO {mode} {timed} endpoints timed, {excepted} excepted (each exception's endpoints added)")
    return timed, excepted


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measured", type=pathlib.Path, nargs="+", help="one file of exception_reach.tcl a mode")
    parser.add_argument("--predictions", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    report = Report()
    totals = []
    try:
        predictions = read_predictions(arguments.predictions)
        seen = set()
        for path in arguments.measured:
            mode, timed, measured, notes = read_measured(path)
            if mode in seen:
                raise Unreadable(f"{path}: mode {mode} given twice")
            seen.add(mode)
            totals.append(check_mode(report, mode, timed, measured, predictions, notes))
    except (Unreadable, OSError) as error:
        print(f"FAIL could not run: {error}")
        report.failed += 1

    if totals:
        print(f"INFO all modes: {sum(t for t, _ in totals)} endpoints timed, {sum(e for _, e in totals)} excepted")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
