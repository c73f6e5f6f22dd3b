#!/usr/bin/env python3
# ==============================================================
# check_floorplan_cases.py  Bad settings cases of the floorplan check
# ==============================================================
# Writes a copy of the settings for each case of the cases file, with
# the case's settings replaced, runs the floorplan check on it and the
# given DEF, and fails unless the check fails with every check that the
# case lists failing. A setting that is not found once in the settings
# fails the case.

import argparse
import collections
import pathlib
import re
import subprocess
import sys


def read_cases(path):
    cases = collections.OrderedDict()
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["case", "setting", "value", "fails"]:
                raise SystemExit(f"FAIL {path}:{number}: header is not case, setting, value, fails")
            continue
        if len(fields) != 4:
            raise SystemExit(f"FAIL {path}:{number}: {len(fields)} fields, not 4")
        name, setting, value, fails = fields
        case = cases.setdefault(name, {"settings": [], "fails": set()})
        case["settings"].append((setting, value))
        case["fails"].update(part.strip() for part in fails.split("|") if part.strip())
    if not cases:
        raise SystemExit(f"FAIL {path}: no cases")
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=pathlib.Path, required=True)
    parser.add_argument("--settings", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command, without --settings")
    arguments = parser.parse_args()
    command = [part for part in arguments.check if part != "--"]
    if not command:
        raise SystemExit("FAIL no check command given")

    cases = read_cases(arguments.cases)
    text = arguments.settings.read_text()
    arguments.out.mkdir(parents=True, exist_ok=True)
    missed = 0
    for name, case in cases.items():
        changed = text
        fault = None
        for setting, value in case["settings"]:
            pattern = re.compile(rf"^set\s+{re.escape(setting)}\s+.*$", re.M)
            if len(pattern.findall(changed)) != 1:
                fault = f"setting {setting} is not found once in {arguments.settings}"
                break
            changed = pattern.sub(lambda _: f"set {setting} {value}", changed)
        if fault:
            print(f"FAIL case {name}: {fault}")
            missed += 1
            continue
        settings = arguments.out / f"{name}.tcl"
        settings.write_text(changed)
        result = subprocess.run(command + ["--settings", str(settings)], capture_output=True, text=True)
        (arguments.out / f"{name}.txt").write_text(result.stdout + result.stderr)
        failed = {line[5:].split(":", 1)[0] for line in result.stdout.splitlines() if line.startswith("FAIL ")}
        unmet = sorted(case["fails"] - failed)
        if result.returncode == 0 or unmet or "could not run" in failed:
            detail = "passed" if result.returncode == 0 else f"did not fail {', '.join(unmet) or 'as a check'}"
            print(f"FAIL case {name}: the check {detail}")
            missed += 1
        else:
            print(f"PASS case {name}: fails {', '.join(sorted(case['fails']))}")
    print(f"{len(cases) - missed} cases failed the check as expected, {missed} did not")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
