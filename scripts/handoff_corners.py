# ==============================================================================
# handoff_corners.py : each corner's timing view carries its own delays
# ==============================================================================
#
#   python3 scripts/handoff_corners.py LEVEL CLOCK SS.lib TT.lib FF.lib
#
# A partition's or block's Liberty view of one corner is written in a
# session with that corner alone: with several loaded, every view takes the
# slow clock-to-output, and the fast view hides hold at the level above.
# This check reads the three views of one level and takes the mean of the
# cell_rise and cell_fall values of every clock-to-output arc (timing_type
# rising_edge, related_pin CLOCK). The views must have the same arcs, and
# the means must fall from SS to TT to FF by at least MIN_STEP each.
#
# Prints 'corners: LEVEL ... PASS' or 'corners: LEVEL FAIL reason'; exit 1
# on a fault, a file without such an arc or a table that is not read.

import re
import sys

MIN_STEP  = 0.02
CORNERS   = ("SS", "TT", "FF")
TIMING    = re.compile(r"\btiming\s*\(\s*\)\s*\{")
PIN       = re.compile(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
TABLE     = re.compile(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{")
VALUES    = re.compile(r"\bvalues\s*\(([^;]*)\)\s*;")
NUMBER    = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class CornerError(Exception):
    pass


def body(text, start):
    """The text inside the braces whose opening brace ends at start."""
    depth = 1
    at = start
    while depth:
        if at >= len(text):
            raise CornerError("unbalanced braces")
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        at += 1
    return text[start:at - 1]


def attribute(group, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";\s]+)\"?\s*;", group)
    return match[1] if match else None


def clock_arcs(path, clock):
    """{pin: [values of cell_rise and cell_fall]} of the clock-to-output arcs."""
    with open(path) as handle:
        text = handle.read()
    pins = [(match.end(), match[1]) for match in PIN.finditer(text)]
    arcs = {}
    for match in TIMING.finditer(text):
        group = body(text, match.end())
        if attribute(group, "related_pin") != clock or attribute(group, "timing_type") != "rising_edge":
            continue
        owner = [name for start, name in pins if start < match.start()]
        if not owner:
            raise CornerError(f"{path}: timing group outside a pin")
        values = []
        for table in TABLE.finditer(group):
            found = VALUES.search(body(group, table.end()))
            if not found:
                raise CornerError(f"{path}: {table[1]} of pin {owner[-1]} has no values")
            values += [float(number) for number in NUMBER.findall(found[1])]
        if not values:
            raise CornerError(f"{path}: clock arc of pin {owner[-1]} has no cell_rise or cell_fall table")
        arcs.setdefault(owner[-1], []).extend(values)
    if not arcs:
        raise CornerError(f"{path}: no clock-to-output arc from {clock}")
    return arcs


def main():
    if len(sys.argv) != 6:
        print("corners: FAIL usage: handoff_corners.py LEVEL CLOCK SS.lib TT.lib FF.lib")
        return 1
    level, clock = sys.argv[1:3]
    try:
        views = {corner: clock_arcs(path, clock) for corner, path in zip(CORNERS, sys.argv[3:6])}
        pins = sorted(views["SS"])
        for corner in CORNERS[1:]:
            if sorted(views[corner]) != pins:
                raise CornerError(f"the {corner} view has other clock arcs than the SS view")
        means = {corner: sum(sum(values) for values in arcs.values()) / sum(len(values) for values in arcs.values())
                 for corner, arcs in views.items()}
    except (OSError, ValueError, CornerError) as error:
        print(f"corners: {level} FAIL {error}")
        return 1

    figures = ", ".join(f"{corner} {means[corner]:.2f}" for corner in CORNERS)
    for slow, fast in zip(CORNERS, CORNERS[1:]):
        if means[fast] > (1.0 - MIN_STEP) * means[slow]:
            print(f"corners: {level} FAIL mean clock-to-output {figures}: {fast} is not "
                  f"{100 * MIN_STEP:g}% faster than {slow}, as if both were timed at one corner")
            return 1
    print(f"corners: {level} mean clock-to-output over {len(pins)} pins {figures} (library time unit) PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
