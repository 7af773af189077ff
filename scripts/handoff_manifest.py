# ==============================================================================
# handoff_manifest.py : list, hash and describe every hand-off view
# ==============================================================================
#
#   $PYTHON_EXE scripts/handoff_manifest.py --handoff build/handoff --commit ID
#       --view LEVEL/FILE ... --same LEVEL/FILE=SOURCE ... --layout LEVEL=DEF ...
#       --gds lenham_dbp/lenham_dbp.gds [--grade GRADE] [--fix] --out build/handoff/MANIFEST.txt
#
# --grade names the speed grade of the views: without it (or 1g1) they are
# the 1.1 GHz product's (make release-handoff), with 1g2 the 1.2 GHz grade's
# (make grade-handoff), whose stages the table GRADE_STAGES gives, with wide
# the wide product's (make wide-handoff, WIDE_STAGES). --fix, with 1g2, names
# the views of the grade's metal-only fix (release 1.6, make fix-handoff,
# outside the build; it runs at commit d11832f): both levels' netlists and
# parasitics come from the fix's final stages, its abstract and GDS from the
# fix's make (FIX_STAGES).
#
# Each --view names one view; the table STAGES below gives the stage that
# made it and that stage's script, and a view that it lacks fails. Each --same names a view that must equal the file another stage read (the
# bank views that the top was built with). Each --layout names a level's
# final DEF, whose SHA-256 ties the views to a sign-off run of the same
# layout. The GDS named by --gds is read to
# state what it holds: the banks merged, and the SRAM macros as the kit
# ships them. The script fails on a missing view, an unexpected file in a
# level folder, a --same pair that differs, or a GDS that lacks the banks.

import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

BANK_CELL  = "dbp_bank"
TOP_CELL   = "lenham_dbp"
BANK_COUNT = 4
SRAM_CELLS = re.compile(r"fake(ram|regfile)_\w+")

# View name pattern: stage (make target) and its script
STAGES = [
    (r"dbp_bank/dbp_bank\.lef",            "bank abstract (make bank-abstract)", "flow/bank/9_abstract.tcl"),
    (r"dbp_bank/dbp_bank_(SS|TT|FF)\.lib", "bank timing view \\1 (make bank-abstract)", "flow/bank/9_abstract.tcl"),
    (r"dbp_bank/dbp_bank\.gds",            "bank GDS (make bank-gds)", "scripts/def_to_gds.py"),
    (r"dbp_bank/dbp_bank\.v",              "bank final DEF (make bank-route), written out by sign-off",
                                           "flow/bank/8_finish.tcl"),
    (r"dbp_bank/dbp_bank_(SS|TT|FF)\.spef", "bank final DEF extracted by sign-off, \\1", "flow/bank/8_finish.tcl"),
    (r"lenham_dbp/lenham_dbp\.gds",         "top GDS, banks merged (make top-gds)", "flow/top/9_gds.py"),
    (r"lenham_dbp/lenham_dbp\.lef",         "block abstract of the top's final database", "flow/top/views_lef.tcl"),
    (r"lenham_dbp/lenham_dbp_(SS|TT|FF)\.lib", "block timing model \\1, func", "flow/top/views_timing_model.tcl"),
    (r"lenham_dbp/lenham_dbp\.v",           "top final DEF (make top-route), written out by sign-off",
                                           "flow/top/8_finish.tcl"),
    (r"lenham_dbp/lenham_dbp_(SS|TT|FF)\.spef", "top final DEF extracted by sign-off, \\1", "flow/top/8_finish.tcl"),
    (r"(dbp_bank|lenham_dbp)/\w+_(func|shift|mbist)\.sdc", "constraints/\\1.sdc resolved for \\2, checked",
                                           "scripts/handoff_sdc.tcl"),
]

# The 1.2 GHz grade: both levels laid out anew by the release's stages
# (tools/grade.mk) from the four-patch copy at metal revision 01
GRADE_STAGES = [
    (r"dbp_bank/dbp_bank\.lef",            "grade bank abstract (make grade-bank-route)", "flow/bank/9_abstract.tcl"),
    (r"dbp_bank/dbp_bank_(SS|TT|FF)\.lib", "grade bank timing view \\1 (make grade-bank-route)",
                                           "flow/bank/9_abstract.tcl"),
    (r"dbp_bank/dbp_bank\.gds",            "grade bank GDS (make grade-bank-gds)", "scripts/def_to_gds.py"),
    (r"dbp_bank/dbp_bank\.v",              "grade bank final DEF (make grade-bank-route), written out by sign-off",
                                           "flow/bank/8_finish.tcl"),
    (r"dbp_bank/dbp_bank_(SS|TT|FF)\.spef", "grade bank final DEF extracted by sign-off, \\1", "flow/bank/8_finish.tcl"),
    (r"lenham_dbp/lenham_dbp\.gds",         "grade top GDS, banks merged (make grade-top-gds)", "flow/top/9_gds.py"),
    (r"lenham_dbp/lenham_dbp\.lef",         "block abstract of the grade top's final database", "flow/top/views_lef.tcl"),
    (r"lenham_dbp/lenham_dbp_(SS|TT|FF)\.lib", "block timing model \\1, func", "flow/top/views_timing_model.tcl"),
    (r"lenham_dbp/lenham_dbp\.v",           "grade top final DEF (make grade-top-route), written out by sign-off",
                                           "flow/top/8_finish.tcl"),
    (r"lenham_dbp/lenham_dbp_(SS|TT|FF)\.spef", "grade top final DEF extracted by sign-off, \\1", "flow/top/8_finish.tcl"),
    (r"(dbp_bank|lenham_dbp)/\w+_(func|shift|mbist)\.sdc", "constraints/\\1.sdc resolved for \\2 at 1g2, checked",
                                           "scripts/handoff_sdc.tcl"),
]

# Release 1.6, the grade's metal-only fix: both levels' final databases are
# written by the fix's stages (flow/fix/, tools/fix.mk) on release 1.5's
# routed databases; the views are made from them in the fix's make
FIX_STAGES = [
    (r"dbp_bank/dbp_bank\.lef",            "fixed bank abstract (make fix-bank-gds)", "flow/bank/9_abstract.tcl"),
    (r"dbp_bank/dbp_bank_(SS|TT|FF)\.lib", "fixed bank timing view \\1 (make fix-bank-gds)",
                                           "flow/bank/9_abstract.tcl"),
    (r"dbp_bank/dbp_bank\.gds",            "fixed bank GDS (make fix-bank-gds)", "scripts/def_to_gds.py"),
    (r"dbp_bank/dbp_bank\.v",              "fixed bank final DEF (make fix-bank-route), written out by sign-off",
                                           "flow/fix/bank_3_finish.tcl"),
    (r"dbp_bank/dbp_bank_(SS|TT|FF)\.spef", "fixed bank final DEF extracted by sign-off, \\1",
                                           "flow/fix/bank_3_finish.tcl"),
    (r"lenham_dbp/lenham_dbp\.gds",         "fixed top GDS, banks merged (make fix-top-gds)", "flow/top/9_gds.py"),
    (r"lenham_dbp/lenham_dbp\.lef",         "block abstract of the fixed top's final database", "flow/top/views_lef.tcl"),
    (r"lenham_dbp/lenham_dbp_(SS|TT|FF)\.lib", "block timing model \\1, func", "flow/top/views_timing_model.tcl"),
    (r"lenham_dbp/lenham_dbp\.v",           "fixed top final DEF (make fix-top-route), written out by sign-off",
                                           "flow/fix/top_3_finish.tcl"),
    (r"lenham_dbp/lenham_dbp_(SS|TT|FF)\.spef", "fixed top final DEF extracted by sign-off, \\1",
                                           "flow/fix/top_3_finish.tcl"),
    (r"(dbp_bank|lenham_dbp)/\w+_(func|shift|mbist)\.sdc", "constraints/\\1.sdc resolved for \\2 at 1g2, checked",
                                           "scripts/handoff_sdc.tcl"),
]

# Release 1.7, the 1.1 GHz product in the wide tile slot: both levels laid
# out anew by the release's stages (tools/wide.mk)
WIDE_STAGES = [
    (r"dbp_bank/dbp_bank\.lef",            "wide bank abstract (make wide-bank-route)", "flow/bank/9_abstract.tcl"),
    (r"dbp_bank/dbp_bank_(SS|TT|FF)\.lib", "wide bank timing view \\1 (make wide-bank-route)",
                                           "flow/bank/9_abstract.tcl"),
    (r"dbp_bank/dbp_bank\.gds",            "wide bank GDS (make wide-bank-gds)", "scripts/def_to_gds.py"),
    (r"dbp_bank/dbp_bank\.v",              "wide bank final DEF (make wide-bank-route), written out by sign-off",
                                           "flow/bank/8_finish.tcl"),
    (r"dbp_bank/dbp_bank_(SS|TT|FF)\.spef", "wide bank final DEF extracted by sign-off, \\1", "flow/bank/8_finish.tcl"),
    (r"lenham_dbp/lenham_dbp\.gds",         "wide top GDS, banks merged (make wide-top-gds)", "flow/top/9_gds.py"),
    (r"lenham_dbp/lenham_dbp\.lef",         "block abstract of the wide top's final database", "flow/top/views_lef.tcl"),
    (r"lenham_dbp/lenham_dbp_(SS|TT|FF)\.lib", "block timing model \\1, func", "flow/top/views_timing_model.tcl"),
    (r"lenham_dbp/lenham_dbp\.v",           "wide top final DEF (make wide-top-route), written out by sign-off",
                                           "flow/top/8_finish.tcl"),
    (r"lenham_dbp/lenham_dbp_(SS|TT|FF)\.spef", "wide top final DEF extracted by sign-off, \\1", "flow/top/8_finish.tcl"),
    (r"(dbp_bank|lenham_dbp)/\w+_(func|shift|mbist)\.sdc", "constraints/\\1.sdc resolved for \\2 at wide, checked",
                                           "scripts/handoff_sdc.tcl"),
]

# Title of the manifest and stage table by grade, and of a grade's metal fix
GRADES = {"1g1": ("Lenham-DBP hand-off manifest", STAGES),
          "1g2": ("Lenham-DBP hand-off manifest, 1.2 GHz speed grade (1g2)", GRADE_STAGES),
          "wide": ("Lenham-DBP hand-off manifest, release 1.7, 1.1 GHz in the wide tile slot (wide)", WIDE_STAGES)}
FIXES  = {"1g2": FIX_STAGES}


def stage_of(name, stages=STAGES):
    for pattern, stage, script in stages:
        match = re.fullmatch(pattern, name)
        if match:
            return match.expand(stage), script
    return None, None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def script_commit(script):
    result = subprocess.run(["git", "log", "-1", "--format=%h", "--", script],
                            capture_output=True, text=True, check=False)
    return result.stdout.strip() or "uncommitted"


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
def view_rows(handoff, views, faults, stages=STAGES):
    rows = []
    for name in views:
        stage, script = stage_of(name, stages)
        if stage is None:
            faults.append(f"view {name} has no stage in STAGES")
            continue
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"view {name} missing or empty")
            continue
        rows.append((name, path.stat().st_size, sha256(path), stage, f"{script} ({script_commit(script)})"))

    listed = set(views)
    for level in sorted({name.split("/")[0] for name in listed}):
        for path in sorted((handoff / level).iterdir()):
            if f"{level}/{path.name}" not in listed:
                faults.append(f"unexpected file {level}/{path.name}")
    return rows


def same_lines(handoff, pairs, faults):
    lines = []
    for entry in pairs:
        name, _, source = entry.partition("=")
        if not Path(source).is_file() or not (handoff / name).is_file():
            faults.append(f"cannot compare {name} with {source}")
            continue
        if sha256(source) != sha256(handoff / name):
            faults.append(f"{name} differs from {source}, which the top was built with")
            continue
        lines.append(f"  {name} equals {source}")
    return lines


# ------------------------------------------------------------------------------
# GDS content
# ------------------------------------------------------------------------------
def placements(layout, top):
    """Number of placements of every cell under top, parents counted first."""
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index, 0)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def _descendants(layout, top):
    seen = set()
    stack = [top.cell_index()]
    while stack:
        for child in layout.cell(stack.pop()).each_child_cell():
            if child not in seen:
                seen.add(child)
                stack.append(child)
    return seen


def gds_lines(path, faults):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP_CELL]:
        faults.append(f"{path.name}: top cells {tops}, not [{TOP_CELL}]")
        return []
    top = layout.top_cell()
    counts = placements(layout, top)

    bank = layout.cell(BANK_CELL)
    if bank is None or bank.is_empty() or counts.get(bank.cell_index(), 0) != BANK_COUNT:
        faults.append(f"{path.name}: {BANK_CELL} is missing, empty or not placed {BANK_COUNT} times")
        return []
    bank_shapes = sum(bank.shapes(layer).size() for layer in layout.layer_indexes())

    lines = [f"  top cell {TOP_CELL}; {BANK_CELL} merged from the bank's GDS, placed "
             f"{counts[bank.cell_index()]} times, {bank_shapes} shapes of its own and "
             f"{len(_descendants(layout, bank))} cells below it"]
    srams = sorted((cell for cell in layout.each_cell() if SRAM_CELLS.fullmatch(cell.name)), key=lambda c: c.name)
    if not srams:
        faults.append(f"{path.name}: no SRAM macro cell")
    for cell in srams:
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        held = "an empty cell, no layout" if cell.is_empty() else f"{shapes} shapes"
        lines.append(f"  {cell.name}: {counts.get(cell.cell_index(), 0)} placements; the GDS holds {held}")
    return lines


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest.")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--view", action="append", default=[])
    parser.add_argument("--same", action="append", default=[])
    parser.add_argument("--layout", action="append", default=[])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--grade", default="1g1", choices=sorted(GRADES))
    parser.add_argument("--fix", action="store_true", help="the views of the grade's metal-only fix")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    if arguments.fix and arguments.grade not in FIXES:
        parser.error(f"--fix: grade {arguments.grade} has no metal fix; {', '.join(FIXES)} has")

    faults = []
    title, stages = GRADES[arguments.grade]
    if arguments.fix:
        stages = FIXES[arguments.grade]
    rows = view_rows(arguments.handoff, arguments.view, faults, stages)
    same = same_lines(arguments.handoff, arguments.same, faults)
    gds = gds_lines(arguments.handoff / arguments.gds, faults)
    layouts = []
    for entry in arguments.layout:
        level, _, path = entry.partition("=")
        if not Path(path).is_file():
            faults.append(f"no final DEF {path} of {level}")
            continue
        layouts.append(f"  {level}: final DEF {path}, sha256 {sha256(path)}")

    for fault in faults:
        print(f"handoff_manifest: FAULT {fault}")
    if faults:
        return 1

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    width = max(len(row[0]) for row in rows)
    text = [
        title,
        "=" * len(title),
        "",
        f"Written by scripts/handoff_manifest.py for make handoff, {now},",
        f"at commit {arguments.commit}. Make rebuilds a view only when the content",
        "of one of its inputs changes, so every view is current with that",
        "checkout; the script column gives the last commit of the stage's script.",
        "",
        "1 Views",
        "-------",
        "",
        f"{'view':<{width}}  {'bytes':>10}  {'sha256':<64}  stage, script (commit)",
    ]
    for name, size, digest, stage, script in rows:
        text.append(f"{name:<{width}}  {size:>10}  {digest}  {stage}, {script}")
    text += [
        "",
        "2 Layouts",
        "---------",
        "",
        "The views of each level come from its final DEF:",
        *layouts,
        "",
        "3 Bank views of the top",
        "-----------------------",
        "",
        "The top was built and assembled with the bank views handed off here:",
        *same,
        "",
        f"4 Assembled GDS ({arguments.gds})",
        "-" * (len(arguments.gds) + 19),
        "",
        *gds,
        "",
        "The SRAMs are the kit's fakeram_256x64 and fakeregfile_128x64 abstracts:",
        "the kit ships a LEF and a typical-only Liberty view of each and no layout.",
        "The GDS holds each as the cell described above, where the bank's DEF",
        "places the macro; DRC and LVS take them as black boxes held to their",
        "LEF pins.",
        "",
    ]
    arguments.out.write_text("\n".join(text))
    print(f"handoff_manifest: {arguments.out}: {len(rows)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
