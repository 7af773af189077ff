# ==============================================================================
# measure_flat.py : verdict on flat timing across both levels
# ==============================================================================
"""python3 scripts/measure_flat.py FLAT_DIR

FLAT_DIR is the output of make top-flat, eco-flat, grade-flat or wide-flat:
one file a mode and corner (flat_MODE_CORNER.txt, written by
flow/top/flat_timing.tcl), its slack line and its clock line, and the
timer's setup report of each (setup_MODE_CORNER.txt).

Target: setup at SS and hold at FF, in every mode, worst slack over all paths
at least 0 ps. The capture edge of every setup path reported at SS must be
the grade's period in that mode: DBP_GRADE 1g1 (release 1.2, the default)
909 ps, 1g2 833 ps, wide (release 1.7) 909 ps, in func and mbist; 10 ns in
shift in all three. The other figures of each line (registers, bank edges,
ports; hold at SS, setup at FF) are printed, not judged. Every session's
clock line must count as many register clock pins with a rising clock
arrival as it has, more than none, and show the scan enable timed as data in
shift.

Prints 'MEASURE name value unit limit PASS|FAIL' for flat_setup_SS,
flat_hold_FF, flat_period and flat_clock_pins; a missing file or line, an
unread line or a report without a capture edge fails."""

import os
import re
import sys

MODES     = ("func", "shift", "mbist")
CORNERS   = ("SS", "FF")
PERIODS   = {"1g1": {"func": 909.0, "shift": 10000.0, "mbist": 909.0},
             "1g2": {"func": 833.0, "shift": 10000.0, "mbist": 833.0},
             "wide": {"func": 909.0, "shift": 10000.0, "mbist": 909.0}}
NUMBER    = r"(-?\d+\.\d)"
SIDE      = rf"all\s+{NUMBER} reg\s+{NUMBER} edge\s+{NUMBER} port\s+{NUMBER}(?: \| top\s+{NUMBER} bank\s+{NUMBER})?"
LINE      = re.compile(rf"^(\w+)\s+(SS|FF)\s+setup {SIDE}\s+hold {SIDE}\s+\(ps\)$")
CLOCKS    = re.compile(r"^(\w+)\s+(SS|FF)\s+clock pins (\d+) rising (\d+), scan enable (data|constant) in shift$")
EDGE      = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock mesh_clk \(rise edge\)\s*$", re.M)


class FlatError(Exception):
    pass


def figures(folder, mode, corner):
    """The lines of one session: {setup|hold: {all, reg, edge, port}, clocks: (pins, rising, scan_en)}."""
    path = os.path.join(folder, f"flat_{mode}_{corner}.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) != 2:
        raise FlatError(f"{path} has {len(lines)} lines, not 2 (slacks and clock pins)")
    match = LINE.match(lines[0])
    if not match or match[1] != mode or match[2] != corner:
        raise FlatError(f"{path}: line not read: {lines[0]!r}")
    clocks = CLOCKS.match(lines[1])
    if not clocks or clocks[1] != mode or clocks[2] != corner:
        raise FlatError(f"{path}: clock line not read: {lines[1]!r}")
    names = ("all", "reg", "edge", "port")
    return {"setup": dict(zip(names, map(float, match.groups()[2:6]))),
            "hold":  dict(zip(names, map(float, match.groups()[8:12]))),
            "clocks": (int(clocks[3]), int(clocks[4]), clocks[5])}


def capture_edges(folder, mode):
    """Rise edge times of mesh_clk in the SS setup report, launch edges at 0 left out."""
    path = os.path.join(folder, f"setup_{mode}_SS.txt")
    with open(path) as handle:
        times = {float(match[1]) for match in EDGE.finditer(handle.read())}
    times.discard(0.0)
    if not times:
        raise FlatError(f"{path} has no capture edge of mesh_clk")
    return sorted(times)


def judge(folder, grade):
    if grade not in PERIODS:
        raise FlatError(f"DBP_GRADE is {grade}, not one of {', '.join(PERIODS)}")
    worst = {"setup": None, "hold": None}
    periods_bad = []
    clocks_bad = []
    least_pins = None
    for mode in MODES:
        for corner in CORNERS:
            line = figures(folder, mode, corner)
            print(f"INFO {mode} {corner}: " + "; ".join(
                f"{side} all {line[side]['all']:.1f} reg {line[side]['reg']:.1f} edge {line[side]['edge']:.1f} "
                f"port {line[side]['port']:.1f} ps" for side in ("setup", "hold")))
            pins, rising, scan_en = line["clocks"]
            print(f"INFO {mode} {corner}: {pins} register clock pins, {rising} with a rising clock arrival, "
                  f"scan enable {scan_en} in shift")
            if pins == 0 or rising != pins:
                clocks_bad.append(f"{mode} {corner}: {rising} of {pins} rising")
            if scan_en != "data":
                clocks_bad.append(f"{mode} {corner}: scan enable {scan_en}")
            least_pins = pins if least_pins is None else min(least_pins, pins)
            side = {"SS": "setup", "FF": "hold"}[corner]
            slack = line[side]["all"]
            if worst[side] is None or slack < worst[side][0]:
                worst[side] = (slack, mode)
        edges = capture_edges(folder, mode)
        wanted = PERIODS[grade][mode]
        print(f"INFO {mode}: capture edges {', '.join(f'{edge:.1f}' for edge in edges)} ps in the SS setup "
              f"report, grade {grade} wants {wanted:.1f} ps")
        if edges != [wanted]:
            periods_bad.append(mode)
    return worst, periods_bad, clocks_bad, least_pins


def main():
    if len(sys.argv) != 2:
        print("MEASURE flat_setup_SS - ps 0 FAIL (usage: measure_flat.py FLAT_DIR)")
        return 1
    folder = sys.argv[1]
    grade = os.environ.get("DBP_GRADE", "1g1")
    try:
        worst, periods_bad, clocks_bad, least_pins = judge(folder, grade)
    except (OSError, FlatError) as error:
        print(f"MEASURE flat_setup_SS - ps 0 FAIL ({error})")
        return 1

    failed = 0
    for side, corner in (("setup", "SS"), ("hold", "FF")):
        slack, mode = worst[side]
        verdict = "PASS" if slack >= 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"MEASURE flat_{side}_{corner} {slack:.1f} ps 0 {verdict} (worst of all modes, in {mode})")
    func = PERIODS[grade]["func"]
    if periods_bad:
        failed += 1
        print(f"MEASURE flat_period - ps {func:g} FAIL (capture edges not the grade's period in "
              f"{', '.join(periods_bad)})")
    else:
        print(f"MEASURE flat_period {func:.1f} ps {func:g} PASS (grade {grade}; shift at 10 ns)")
    if clocks_bad:
        failed += 1
        print(f"MEASURE flat_clock_pins - pins all FAIL ({'; '.join(clocks_bad)})")
    else:
        print(f"MEASURE flat_clock_pins {least_pins} pins all PASS (every session: each register clock pin "
              f"has a rising clock arrival; shift with the scan enable as data)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
