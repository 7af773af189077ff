# ==============================================================================
# handoff_extraction.py : accept a sign-off extraction run for hand-off
# ==============================================================================
#
#   python3 scripts/handoff_extraction.py --run DIR --def LEVEL/8_final.def
#
# The sign-off configuration names its own DEF. The run is taken only when its
# parasitics check passed and the DEF that it read has the content of the
# one that the hand-off is built from. The netlist and the three SPEF files
# must be there. Exit 1 otherwise.

import argparse
import hashlib
import json
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def faults_of(run, def_file):
    faults = []
    report_file = run / "report.json"
    if not report_file.is_file():
        return [f"no {report_file}"]
    report = json.loads(report_file.read_text())

    check = report.get("checks", {}).get("parasitics")
    if check is None:
        faults.append("the run has no parasitics check")
    elif check.get("status") != "pass":
        faults.append(f"the parasitics check ended '{check.get('status')}'")

    read = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    if len(read) != 1:
        faults.append(f"the run read {len(read)} DEF files, not one: {sorted(read)}")
    else:
        (path, digest), = read.items()
        if digest != sha256(def_file):
            faults.append(f"the run read {path}, whose content differs from {def_file}")

    needed = [run / "layout" / "final.v"] + [run / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    faults += [f"no {path}" for path in needed if not path.is_file()]
    return faults


def main():
    parser = argparse.ArgumentParser(description="Accept a sign-off extraction run for hand-off.")
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    arguments = parser.parse_args()

    faults = faults_of(arguments.run, arguments.def_file)
    for fault in faults:
        print(f"handoff_extraction: FAULT {arguments.run}: {fault}")
    if faults:
        return 1
    print(f"handoff_extraction: {arguments.run} extracted {arguments.def_file}: netlist and SS, TT, FF parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
