# ==============================================================================
# scan_pin_hold.py : hold at the banks' scan pins, three readings side by side
# ==============================================================================
"""python3 scripts/scan_pin_hold.py DIR

DIR holds the lines of scripts/scan_pin_hold.tcl, one file a reading and
mode: VIEW_MODE.txt for VIEW bank, top and flat and MODE shift and func.

Prints one table: for each copy u_bank0 to u_bank3 and each scan pin, the
worst hold slack of the paths through that pin in shift (tst_scan_in[0] to
[7] and tst_scan_en) and in func (tst_scan_in alone), read by the bank alone
(one session, the same figure for every copy), by the top with the bank's
view and flat, in ps, with the endpoint of the flat reading's worst path.

Fails (exit 1) on a missing file, an unread or repeated line, a missing pin
or copy, and a pin through which a reading timed no path; the table is
printed first, a missing figure as '-'. Slack is printed, not judged: the
closing line counts the negative figures."""

import os
import re
import sys

VIEWS  = ("bank", "top", "flat")
MODES  = ("shift", "func")
COPIES = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
CHAINS = 8   # scan chains a bank (plan, section 16, Targets)
PINS   = {"shift": [f"tst_scan_in[{i}]" for i in range(CHAINS)] + ["tst_scan_en"],
          "func":  [f"tst_scan_in[{i}]" for i in range(CHAINS)]}
LINE   = re.compile(r"^hold (bank|top|flat) (shift|func) (-|u_bank[0-3]) "
                    r"(tst_scan_in\[\d+\]|tst_scan_en) (-?\d+\.\d|none) (\S+)$")


class HoldError(Exception):
    pass


def reading(folder, view, mode):
    """{(copy, pin): (slack or None, endpoint)} of one file."""
    path = os.path.join(folder, f"{view}_{mode}.txt")
    if not os.path.isfile(path):
        raise HoldError(f"no file {path}")
    figures = {}
    with open(path) as handle:
        for number, text in enumerate(handle.read().splitlines(), 1):
            match = LINE.match(text)
            if not match or match[1] != view or match[2] != mode:
                raise HoldError(f"{path}:{number}: line not read: {text!r}")
            copy, pin = match[3], match[4]
            if (copy == "-") != (view == "bank"):
                raise HoldError(f"{path}:{number}: copy {copy} in the {view} reading")
            if pin not in PINS[mode]:
                raise HoldError(f"{path}:{number}: pin {pin} is not a scan pin of {mode}")
            if (copy, pin) in figures:
                raise HoldError(f"{path}:{number}: {copy} {pin} read twice")
            slack = None if match[5] == "none" else float(match[5])
            figures[(copy, pin)] = (slack, match[6])
    return figures


def cell(figure):
    return "-" if figure is None or figure[0] is None else f"{figure[0]:.1f}"


def main():
    if len(sys.argv) != 2:
        print("scan_pin_hold: FAIL (usage: scan_pin_hold.py DIR)")
        return 1
    folder = sys.argv[1]
    try:
        readings = {(view, mode): reading(folder, view, mode) for view in VIEWS for mode in MODES}
    except (OSError, HoldError) as error:
        print(f"scan_pin_hold: FAIL ({error})")
        return 1

    missing = []
    negative = 0
    worst = {view: None for view in VIEWS}
    print(f"{'copy':8} {'mode':5} {'pin':15} {'bank':>7} {'top':>7} {'flat':>7}  flat endpoint")
    for copy in COPIES:
        for mode in MODES:
            for pin in PINS[mode]:
                row = {}
                for view in VIEWS:
                    key = ("-" if view == "bank" else copy, pin)
                    figure = readings[(view, mode)].get(key)
                    row[view] = figure
                    if figure is None:
                        missing.append(f"{view} {mode} {copy} {pin}: no line")
                    elif figure[0] is None:
                        missing.append(f"{view} {mode} {copy} {pin}: no timed path")
                    else:
                        negative += figure[0] < 0
                        if worst[view] is None or figure[0] < worst[view][0]:
                            worst[view] = (figure[0], f"{copy} {mode} {pin}")
                endpoint = row["flat"][1] if row["flat"] else "-"
                print(f"{copy:8} {mode:5} {pin:15} {cell(row['bank']):>7} {cell(row['top']):>7} "
                      f"{cell(row['flat']):>7}  {endpoint}")

    figures = len(COPIES) * sum(len(pins) for pins in PINS.values()) * len(VIEWS)
    for view in VIEWS:
        if worst[view] is not None:
            print(f"scan_pin_hold: worst {view} {worst[view][0]:.1f} ps ({worst[view][1]})")
    print(f"scan_pin_hold: {figures - len(missing)} of {figures} figures, {negative} negative "
          f"(the bank's own figure counts once a copy)")
    if missing:
        for entry in missing:
            print(f"scan_pin_hold: missing {entry}")
        print(f"scan_pin_hold: FAIL ({len(missing)} figures missing)")
        return 1
    print("scan_pin_hold: PASS (every figure read)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
