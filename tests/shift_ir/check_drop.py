#!/usr/bin/env python3
"""Shift IR figures against the limit"""

import math
import sys

RAILS = ("VDD", "VSS")
GROUPS = (0, 1, 2, 3)

# The dump must give most nets their activity, and run the clock at the
# constraints' period, as the sign-off power check asks of its own workload.
LEAST_COVERAGE_PCT = 95.0
PERIOD_TOLERANCE = 0.01


def number(text):
    value = float(text)
    if not math.isfinite(value) or value < 0:
        raise ValueError(text)
    return value


def read_report(path):
    rails, groups, faults = {}, {}, []
    coverage = power = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "rail" and len(fields) == 4 and fields[1] in RAILS and fields[1] not in rails:
                    rails[fields[1]] = (number(fields[2]), number(fields[3]))
                elif fields[0] == "group" and len(fields) == 4 and int(fields[1]) in GROUPS and int(fields[1]) not in groups:
                    groups[int(fields[1])] = (number(fields[2]), number(fields[3]))
                elif fields[0] == "coverage" and len(fields) == 4 and coverage is None:
                    coverage = (int(fields[1]), int(fields[2]), number(fields[3]))
                elif fields[0] == "power" and len(fields) == 4 and power is None:
                    power = tuple(number(field) for field in fields[1:])
                else:
                    raise ValueError(line)
            except ValueError:
                faults.append(f"{path}:{line_number}: line not understood: {line.strip()}")
    return rails, groups, coverage, power, faults


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_drop.py SHIFT_IR_RPT LIMIT_PCT")
    path, limit_text = sys.argv[1:]
    try:
        limit = number(limit_text)
    except ValueError:
        print(f"shift-ir: FAIL, the limit '{limit_text}' is not a number")
        return 1
    try:
        rails, groups, coverage, power, faults = read_report(path)
    except OSError as error:
        print(f"shift-ir: FAIL, {error}")
        return 1

    # Power and activity
    if power is None:
        faults.append("no power figure")
    else:
        print(f"shift-ir: power {power[0]:.2f} mW, clock {power[1]:.2f} mW, registers {power[2]:.2f} mW")
    if coverage is None:
        faults.append("no activity coverage")
    else:
        dumped, nets, percent = coverage
        print(f"shift-ir: {dumped} of {nets} nets ({percent:.2f}%) take their activity from the dump")
        if percent < LEAST_COVERAGE_PCT:
            faults.append(f"only {percent:.2f}% of nets take their activity from the dump, under {LEAST_COVERAGE_PCT}%")
    for group in GROUPS:
        if group not in groups:
            faults.append(f"no shift period for group {group}")
            continue
        measured, period = groups[group]
        if period <= 0 or abs(measured / period - 1) > PERIOD_TOLERANCE:
            faults.append(f"group {group} shifts every {measured:.3f} ns in the dump, the constraints give {period:.3f} ns")

    # One line a rail
    for rail in RAILS:
        if rail not in rails:
            faults.append(f"no figure for {rail}")
            continue
        millivolts, percent = rails[rail]
        verdict = "met" if percent <= limit else "over the limit"
        print(f"shift-ir: {rail} worst drop {millivolts:.2f} mV, {percent:.3f}% against {limit}%: {verdict}")
        if percent > limit:
            faults.append(f"{rail} drops {percent:.3f}%, over {limit}%")

    for fault in faults:
        print(f"shift-ir: FAIL, {fault}")
    if faults:
        return 1
    print("shift-ir: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
