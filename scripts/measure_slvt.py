# ==============================================================================
# measure_slvt.py : SLVT share of a netlist's standard cells
# ==============================================================================
"""python3 scripts/measure_slvt.py NETLIST.v LEVEL

Counts every ASAP7 standard cell of the netlist's top module by Vt, leaving
out fill and tap cells, and prints the SLVT share against 35% of cells."""

import sys

import measure_netlist

LIMIT_PCT = 35.0


def main():
    path, level = sys.argv[1:3]
    try:
        modules = measure_netlist.read([path])
    except (OSError, measure_netlist.NetlistError) as error:
        print(f"MEASURE slvt_share_{level} - % {LIMIT_PCT:g} FAIL ({error})")
        return 1

    module = modules.get(level)
    if module is None:
        print(f"MEASURE slvt_share_{level} - % {LIMIT_PCT:g} FAIL (no module {level})")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    for cell, _ in module.instances.values():
        kit = measure_netlist.kit_cell(cell)
        if kit and not measure_netlist.is_physical(cell):
            counts[kit[1]] += 1

    cells = sum(counts.values())
    if cells == 0:
        print(f"MEASURE slvt_share_{level} - % {LIMIT_PCT:g} FAIL (no standard cell)")
        return 1

    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"INFO {level}: {cells} standard cells (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}), fill and taps left out")
    print(f"MEASURE slvt_share_{level} {share:.2f} % {LIMIT_PCT:g} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
