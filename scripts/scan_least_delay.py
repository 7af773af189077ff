"""Least delay of the bank's scan inputs, from the two sessions of
scripts/scan_least_delay.tcl at one corner (plan section 20.3).

    python3 scripts/scan_least_delay.py TOP_LOG BANK_LOG [SCAN_IN_PS SCAN_EN_PS]

A hold check counts a port from the early clock arrival of its reference
register and captures with the late clock. The copy's lag in that frame is

    lag(b) = late(b) - late(bank) + early(bank) - early(top)

late(b) the copy's late register clock mean in the top, late(bank) and
early(bank) the bank alone's, early(top) the top's own registers' early
mean: the top's clock to the copy's pin, plus the bank's reference, less the
top's reference. For every copy b and every leaf load L behind a scan port:

    margin(b, L) = run(b, L) - drv(L) - lag(b)

run is the load's earliest arrival in the top (from the port at 0 ps), drv
its earliest arrival in the bank alone (from its port at 0 ps, through the
driving cell). The bank's SDC may set -min on a port class up to the least
margin over that class. The bank's log gives the -min values that the
bank's SDC sets (SCAN_IN_PS and SCAN_EN_PS on the command line replace
them, for the self-test); a class whose least margin lies below its value
fails, since the bank's own hold check would then be kinder than the top's
run. Prints one line a class and exits 1 on a failed class or a missing or
unparsed line.

DBP_GRADE names the grade whose skew limit gives the bound line: 1g2 (the
1.2 GHz grade, 41 ps, also when unset) or wide (release 1.7, 45 ps). Release
1.2 (1g1) derives no least delays.
"""
import os
import re
import sys

CLASSES = ("tst_scan_in", "tst_scan_en")

# A copy's late register clock mean can lag the top's by no more than the
# skew across the levels, which the own skew measurement holds to 41 ps at
# the grade (plan section 19.3) and to 45 ps at wide, at SS and FF. A hold
# check's frame adds the spread between early and late clocks of the top's
# reference less the bank's (the derates' share). The bound line gives the
# least delay that this bound allows on this layout's runs; the measured
# lags give its check.
LAG_BOUNDS_PS = {"1g2": 41.0, "wide": 45.0}


def fail(reason):
    print(f"least: FAIL {reason}")
    sys.exit(1)


def lines(path, prefix):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if any(line.startswith("least: FAIL") for line in text):
        fail(f"{path} failed")
    return [line for line in text if line.startswith(prefix)]


def main(top_log, bank_log, given):
    grade = os.environ.get("DBP_GRADE", "1g2")
    if grade not in LAG_BOUNDS_PS:
        fail(f"DBP_GRADE is {grade}, not one of {', '.join(LAG_BOUNDS_PS)}")
    lag_bound_ps = LAG_BOUNDS_PS[grade]
    sdc = lines(bank_log, "least: sdc ")
    match = re.fullmatch(r"least: sdc tst_scan_in (-?[0-9.]+) tst_scan_en (-?[0-9.]+)", sdc[0]) if len(sdc) == 1 else None
    if not match:
        fail(f"{bank_log} gives no single line of the SDC's values")
    sdc_ps = given or {"tst_scan_in": float(match[1]), "tst_scan_en": float(match[2])}
    drv = {}
    for line in lines(bank_log, "least: drv "):
        match = re.fullmatch(r"least: drv (\S+) (\S+) (-?[0-9.]+)", line)
        if not match:
            fail(f"unparsed line in {bank_log}: {line}")
        drv[(match[1], match[2])] = float(match[3])
    means = {}
    for log in (top_log, bank_log):
        for line in lines(log, "least: clock "):
            match = re.fullmatch(r"least: clock (top|bank|u_bank[0-3]) early (-?[0-9.]+) late (-?[0-9.]+) ps \([0-9]+ registers\)", line)
            if not match:
                fail(f"unparsed line in {log}: {line}")
            means[match[1]] = (float(match[2]), float(match[3]))
    for group in ("top", "bank", "u_bank0", "u_bank1", "u_bank2", "u_bank3"):
        if group not in means:
            fail(f"no clock means of {group}")
    share = (means["top"][1] - means["top"][0]) - (means["bank"][1] - means["bank"][0])
    lag = {}
    for bank in ("u_bank0", "u_bank1", "u_bank2", "u_bank3"):
        lag[bank] = means[bank][1] - means["bank"][1] + means["bank"][0] - means["top"][0]
        print(f"least: {bank} lag {lag[bank]:+.1f} ps (its late mean {means[bank][1]:.1f}, the bank's "
              f"{means['bank'][1]:.1f} late and {means['bank'][0]:.1f} early, the top's early {means['top'][0]:.1f} ps)")
    least = {}
    shortest = {}
    for line in lines(top_log, "least: run "):
        match = re.fullmatch(r"least: run (u_bank[0-3]) (\S+) (\S+) (-?[0-9.]+)", line)
        if not match:
            fail(f"unparsed line in {top_log}: {line}")
        bank, port, leaf, run = match[1], match[2], match[3], float(match[4])
        if (port, leaf) not in drv:
            fail(f"the bank alone has no load {leaf} on {port}")
        margin = run - lag[bank] - drv[(port, leaf)]
        klass = re.sub(r"\[[0-9]+\]$", "", port)
        if klass not in least or margin < least[klass][0]:
            least[klass] = (margin, bank, port, leaf, run, lag[bank], drv[(port, leaf)])
        reach = run - drv[(port, leaf)]
        if klass not in shortest or reach < shortest[klass][0]:
            shortest[klass] = (reach, bank, port, leaf)
    failed = False
    for klass in CLASSES:
        if klass not in least:
            fail(f"no load of {klass} in {top_log}")
        margin, bank, port, leaf, run, copy_lag, own = least[klass]
        verdict = "PASS" if margin >= sdc_ps[klass] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"least: {klass} {margin:.1f} ps at {bank}/{port} -> {leaf} "
              f"(run {run:.1f} ps, lag {copy_lag:+.1f} ps, bank driver and wire {own:.1f} ps), "
              f"SDC {sdc_ps[klass]:g} ps {verdict}")
        reach, bank, port, leaf = shortest[klass]
        bound = lag_bound_ps + share
        print(f"least: {klass} bound {reach - bound:.1f} ps: shortest run less the bank's driver and wire "
              f"{reach:.1f} ps at {bank}/{port} -> {leaf}, less the {lag_bound_ps:g} ps skew bound and "
              f"the derates' share {share:.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 5):
        fail("usage: scan_least_delay.py TOP_LOG BANK_LOG [SCAN_IN_PS SCAN_EN_PS]")
    values = None
    if len(sys.argv) == 5:
        try:
            values = {"tst_scan_in": float(sys.argv[3]), "tst_scan_en": float(sys.argv[4])}
        except ValueError:
            fail(f"the values {sys.argv[3]} and {sys.argv[4]} are not numbers")
    main(sys.argv[1], sys.argv[2], values)
