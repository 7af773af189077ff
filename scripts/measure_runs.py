# ==============================================================================
# measure_runs.py : check that two sign-off runs share one bank layout
# ==============================================================================
"""python3 scripts/measure_runs.py BANK_RUN TOP_RUN OUT_DIR

BANK_RUN and TOP_RUN are whole sign-off runs of dbp_bank and lenham_dbp, or
copies of them. Each run's report.json lists the sha256 of every input it
read. The pair is taken only when:

- the bank GDS that the top's run read has the sha256 of the bank GDS that
  the bank's run read (the top was judged on that bank's layout);
- the bank LEF that the top's run kept (macros/dbp_bank/signoff_view.lef,
  the abstract with its macro renamed) has the sha256 of the LEF that the
  top's run read; it is written back as OUT_DIR/dbp_bank.lef for the
  channel measurement.

The top's record of the bank run's report.json is compared too and printed.
DBP_GRADE (1g1, the default, 1g2 or wide) names the speed grade whose
sign-off configurations the two runs must be.
Prints 'MEASURE layout_pair N mismatches 0 PASS|FAIL'."""

import hashlib
import json
import os
import re
import sys

BANK_LEF_VIEW = "macros/dbp_bank/signoff_view.lef"

# The sign-off configurations of each level by speed grade: the top of
# release 1.2 (1g1) is the ECO configuration of the same level; the 1.2 GHz
# grade (1g2) has its base (release 1.5) and its metal revision 1 (release
# 1.6), a configuration a level each; the pair must still share one bank GDS.
# Release 1.7 (wide) has one configuration a level.
CONFIGURATIONS = {
    "1g1": {"dbp_bank": ("dbp_bank",), "lenham_dbp": ("lenham_dbp", "lenham_dbp_eco")},
    "1g2": {"dbp_bank": ("dbp_bank_1g2", "dbp_bank_1g2_r1"), "lenham_dbp": ("lenham_dbp_1g2", "lenham_dbp_1g2_r1")},
    "wide": {"dbp_bank": ("dbp_bank_wide",), "lenham_dbp": ("lenham_dbp_wide",)},
}


class PairError(Exception):
    pass


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def configurations(level):
    grade = os.environ.get("DBP_GRADE", "1g1")
    if grade not in CONFIGURATIONS:
        raise PairError(f"DBP_GRADE is {grade}, not one of {', '.join(CONFIGURATIONS)}")
    return grade, CONFIGURATIONS[grade][level]


def report(run, level):
    grade, names = configurations(level)
    path = os.path.join(run, "report.json")
    with open(path, "rb") as handle:
        data = handle.read()
    try:
        content = json.loads(data)
    except ValueError as error:
        raise PairError(f"{path} is not JSON: {error}") from error
    if content.get("name") not in names or not isinstance(content.get("inputs"), dict):
        raise PairError(f"{path} is not a sign-off report of {level} at grade {grade} "
                        f"({' or '.join(names)}), but of {content.get('name')}")
    return content, sha256(data)


def recorded(inputs, suffix, path):
    keys = [key for key in inputs if key.endswith(suffix)]
    if len(keys) != 1:
        raise PairError(f"{path} lists {len(keys)} inputs ending in {suffix}, expected 1")
    return keys[0], inputs[keys[0]]


def check(bank_run, top_run, out):
    bank, bank_report_sha = report(bank_run, "dbp_bank")
    top, _ = report(top_run, "lenham_dbp")
    bank_path = os.path.join(bank_run, "report.json")
    top_path = os.path.join(top_run, "report.json")
    print(f"INFO bank run {os.path.abspath(bank_run)}: {bank.get('verdict')}, release {bank.get('release')}")
    print(f"INFO top run {os.path.abspath(top_run)}: {top.get('verdict')}, release {top.get('release')}")

    mismatches = []
    bank_key, bank_gds = recorded(bank["inputs"], "/dbp_bank.gds", bank_path)
    top_key, top_gds = recorded(top["inputs"], "/dbp_bank.gds", top_path)
    print(f"INFO bank GDS read by the bank run: {bank_key} {bank_gds}")
    print(f"INFO bank GDS read by the top run:  {top_key} {top_gds}")
    if bank_gds != top_gds:
        mismatches.append("the top was judged on another bank GDS")

    _, top_report_of_bank = recorded(top["inputs"], "/report.json", top_path)
    same = "equal to" if top_report_of_bank == bank_report_sha else "not"
    print(f"INFO bank report read by the top run: {top_report_of_bank}, {same} {bank_path} ({bank_report_sha})")

    lef_key, lef_sha = recorded(top["inputs"], "/dbp_bank.lef", top_path)
    with open(os.path.join(top_run, BANK_LEF_VIEW)) as handle:
        view = handle.read()
    lef = re.sub(r"\bsignoff_view\b", "dbp_bank", view)
    print(f"INFO bank LEF read by the top run: {lef_key} {lef_sha}; kept view renamed {sha256(lef.encode())}")
    if sha256(lef.encode()) != lef_sha:
        mismatches.append(f"{BANK_LEF_VIEW} is not the LEF that the top's run read")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "dbp_bank.lef"), "w") as handle:
        handle.write(lef)

    for level, run in (("bank", bank_run), ("top", top_run)):
        for name in ("layout/final.v", "layout/final.def", "parasitics/SS.spef", "parasitics/TT.spef",
                     "parasitics/FF.spef"):
            path = os.path.join(run, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                mismatches.append(f"no {level} file {path}")
    return mismatches


def main():
    bank_run, top_run, out = sys.argv[1:4]
    try:
        mismatches = check(bank_run, top_run, out)
    except (OSError, KeyError, PairError) as error:
        print(f"MEASURE layout_pair - mismatches 0 FAIL ({error})")
        return 1
    for mismatch in mismatches:
        print(f"INFO mismatch: {mismatch}")
    verdict = "PASS" if not mismatches else "FAIL"
    reason = f" ({'; '.join(mismatches)})" if mismatches else ""
    print(f"MEASURE layout_pair {len(mismatches)} mismatches 0 {verdict}{reason}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
