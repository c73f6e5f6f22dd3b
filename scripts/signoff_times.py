#!/usr/bin/env python3
# ==============================================================
# signoff_times.py  When each sign-off check and timing audit ended
# ==============================================================
"""Print, for each level's sign-off folder, every check's end time and each
timing audit's start and end, on one clock: seconds from the start of the
checks, which is when the report was written less the latest check's time.

Sign-off gives each check the seconds from the start of its checks to its
end. An audit starts when its log is created (birth time) and ends when the
log was last written. Its time-out is 60 minutes times the configuration's
patience, which the caller gives for each folder.

    signoff_times.py FOLDER[:PATIENCE] ...

Exits with 1 when a folder lacks report.json, an audit log or a birth time,
or when an audit ran past half of its time-out, after printing the rest.
"""
import json
import os
import subprocess
import sys
from pathlib import Path

TIMEOUT_MINUTES = 60


def birth(path):
    """Creation time of a file, from statx; None where the file system keeps none."""
    out = subprocess.run(["stat", "-c", "%W", str(path)], capture_output=True, text=True)
    if out.returncode != 0:
        return None
    value = int(out.stdout.split()[0])
    return value if value > 0 else None


def one(folder, patience):
    problems = []
    report_path = folder / "report.json"
    if not report_path.is_file():
        return [f"{folder}: no report.json"]
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    if not checks:
        return [f"{folder}: report.json holds no checks"]
    latest = max(check["seconds"] for check in checks.values())
    zero = report_path.stat().st_mtime - latest
    print(f"== {report.get('name', folder.name)}: {report.get('verdict')}, "
          f"checks from {zero_text(zero)}, report at {latest:.0f} s")
    for name, check in sorted(checks.items(), key=lambda item: item[1]["seconds"]):
        print(f"   check {name:<12} {check['status']:<5} ends {check['seconds']:7.0f} s")
    audits = sorted((folder / "timing").glob("*/*/audit.log"))
    if not audits:
        problems.append(f"{folder}: no timing audit log")
    limit = TIMEOUT_MINUTES * patience
    for log in audits:
        started = birth(log)
        if started is None:
            problems.append(f"{log}: no birth time, so no start")
            continue
        ended = log.stat().st_mtime
        minutes = (ended - started) / 60
        finished = "SCRIPT FINISHED" in log.read_text(errors="replace")
        share = minutes / limit
        mode_corner = "/".join(log.parts[-3:-1])
        print(f"   audit {mode_corner:<9} starts {started - zero:7.0f} s, ends {ended - zero:7.0f} s, "
              f"{minutes:5.1f} min of a {limit:.0f}-min time-out ({share:.0%})"
              f"{'' if finished else ', NOT FINISHED'}")
        if not finished:
            problems.append(f"{log}: the audit did not finish")
        elif share > 0.5:
            problems.append(f"{log}: {minutes:.1f} min is more than half of the {limit:.0f}-min time-out")
    return problems


def zero_text(seconds):
    import datetime
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%H:%M:%S UTC")


def main(argv):
    if not argv:
        print(__doc__.strip())
        return 2
    problems = []
    for word in argv:
        folder, _, patience = word.partition(":")
        problems += one(Path(folder), float(patience or 1))
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{'FAIL' if problems else 'PASS'}: {len(argv)} folders, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
