# ==============================================================================
# measure_summary.py : one summary file of every measurement
# ==============================================================================
"""python3 scripts/measure_summary.py --start STATE
python3 scripts/measure_summary.py SUMMARY BANK_RUN TOP_RUN COMMAND SECONDS STATE TARGET=LOG ...

--start writes STATE: the commit and the measurement inputs changed
against it, as the measurements begin. The second form writes SUMMARY: that
commit, the two sign-off run folders that every target read, the command
and its run time, then each target's MEASURE line in the order given, and
the power figures by level (the INFO idle_power_share lines). A target whose
log is missing or holds no MEASURE line gets a failing line of its own.
Prints the file and exits 1 when any line is not PASS."""

import datetime
import json
import os
import re
import subprocess
import sys

MEASURE = re.compile(r"^MEASURE \S+ \S+ \S+ \S+ (PASS|FAIL)\b.*$", re.M)
LEVELS  = re.compile(r"^INFO idle_power_share .*$", re.M)
INPUTS  = ["scripts", "tools/measure.mk", "tools/grade_release.mk", "tb", "constraints"]


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True, check=True)
    return result.stdout.rstrip()


def run_line(run, level):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report.get("verdict")
    except (OSError, ValueError):
        verdict = "no report.json"
    # Relative to the checkout, so that a record names no machine's folders
    return f"{level:<10} {os.path.relpath(run)} (sign-off {verdict})"


def start(path):
    changed = git("status", "--porcelain", "--", *INPUTS).splitlines()
    with open(path, "w") as handle:
        handle.write(f"commit     {git('rev-parse', 'HEAD')}\n")
        handle.write(f"changed    {', '.join(line[3:] for line in changed) or 'none'}\n")
    return 0


def main():
    if sys.argv[1] == "--start":
        return start(sys.argv[2])
    summary, bank_run, top_run, command, seconds, state = sys.argv[1:7]
    targets = [argument.split("=", 1) for argument in sys.argv[7:]]
    try:
        with open(state) as handle:
            recorded = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"measure_summary: no start state: {error}") from error
    if len(recorded) != 2 or not recorded[0].startswith("commit ") or not recorded[1].startswith("changed "):
        raise SystemExit(f"measure_summary: {state} is not a start state")

    lines = ["# Lenham-DBP measurements (scripts/measure_summary.py)",
             recorded[0],
             recorded[1],
             run_line(bank_run, "dbp_bank"),
             run_line(top_run, "lenham_dbp"),
             f"command    {command}",
             f"run time   {int(seconds)} s",
             f"written    {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
             ""]
    failed = 0
    levels = []
    for target, log in targets:
        try:
            with open(log) as handle:
                text = handle.read()
        except OSError:
            text = ""
        matches = [match.group(0) for match in MEASURE.finditer(text)]
        if not matches:
            matches = [f"MEASURE {target} - - - FAIL (no MEASURE line in {log})"]
        failed += sum(1 for line in matches if line.split()[5] != "PASS")
        lines += [f"{target:<22} {line}" for line in matches]
        levels += LEVELS.findall(text)
    if levels:
        lines += ["", "# power by level"] + levels
    lines += ["", f"result     {'PASS' if failed == 0 else f'FAIL ({failed} of the lines above)'}"]

    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
