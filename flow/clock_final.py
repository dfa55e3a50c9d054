#!/usr/bin/env python3
"""Memory clock lead on the final layout, from the arrivals at each corner"""

import argparse
import re
import sys


def read_corner(path):
    memories, clocks = {}, {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                if len(fields) == 4 and fields[0] == "memory":
                    memories[fields[1]] = (float(fields[2]), float(fields[3]))
                elif len(fields) == 7 and fields[0] == "clock" and fields[2:6] == ["0", "-", "-", "-"]:
                    clocks[fields[1]] = (0, None, None, None, int(fields[6]))
                elif len(fields) == 7 and fields[0] == "clock":
                    clocks[fields[1]] = (int(fields[2]), *map(float, fields[3:6]), int(fields[6]))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"clock-final: FAIL, cannot read line {number} of {path}: {line.rstrip()}")
    return memories, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--memories", type=int, required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Window of the specification's section "Memories"
    early_low, early_high, early_fast = 0.8, 1.0, 0.4

    # Both corners, the same memories
    slow, slow_clocks = read_corner(args.slow)
    fast, fast_clocks = read_corner(args.fast)
    if len(slow) != args.memories or sorted(slow) != sorted(fast):
        sys.exit(f"clock-final: FAIL, expected the same {args.memories} memories at both corners, "
                 f"found {len(slow)} slow and {len(fast)} fast")
    if sorted(slow_clocks) != ["clk", "pclk", "tck"] or sorted(fast_clocks) != sorted(slow_clocks):
        sys.exit("clock-final: FAIL, the register spread of clk, pclk and tck is missing at a corner")

    # Lead of each memory over its output register
    rows = [f"{'memory':34s} {'slow_mem':>8s} {'slow_reg':>8s} {'early':>7s} {'fast_mem':>8s} {'fast_reg':>8s} {'early':>7s}  verdict"]
    failing = 0
    for name in sorted(slow):
        slow_memory, slow_registers = slow[name]
        fast_memory, fast_registers = fast[name]
        early = slow_registers - slow_memory
        early_at_fast = fast_registers - fast_memory
        verdict = "ok" if early_low <= early <= early_high and early_at_fast >= early_fast else "FAIL"
        failing += verdict != "ok"
        rows.append(f"{name:34s} {slow_memory:8.3f} {slow_registers:8.3f} {early:7.3f} "
                    f"{fast_memory:8.3f} {fast_registers:8.3f} {early_at_fast:7.3f}  {verdict}")
    rows.append("")
    rows.append(f"{failing} of {len(slow)} memories outside {early_low} to {early_high} ns early at the slow corner "
                f"or under {early_fast} ns at the fast corner")
    rows.append("")

    # Register spread by clock, functional mode
    rows.append(f"{'clock':8s} {'corner':6s} {'sinks':>7s} {'min_ns':>8s} {'mean_ns':>8s} {'max_ns':>8s} {'skew_ns':>8s} {'shared':>7s}")
    for clock in ("clk", "pclk", "tck"):
        for corner, clocks in (("slow", slow_clocks), ("fast", fast_clocks)):
            sinks, low, mean, high, shared = clocks[clock]
            if not sinks:
                rows.append(f"{clock:8s} {corner:6s} {0:7d} {'-':>8s} {'-':>8s} {'-':>8s} {'-':>8s} {shared:7d}")
                continue
            rows.append(f"{clock:8s} {corner:6s} {sinks:7d} {low:8.3f} {mean:8.3f} {high:8.3f} {high - low:8.3f} {shared:7d}")
    with open(args.report, "w") as report:
        report.write("Memory clock lead on sign-off's wires (max RC slow, min RC fast), functional mode\n\n")
        report.write("\n".join(rows) + "\n")
    print(f"clock-final: {failing} of {len(slow)} memories outside the window, see {args.report}")

    # Fail unless the pending list names the open window
    with open(args.pending) as pending:
        listed = any(re.match(r"memory_clock_lead\s", line) for line in pending)
    if failing and not listed:
        sys.exit(f"clock-final: FAIL, {failing} memories outside the window, and memory_clock_lead is not in {args.pending}")
    if not failing and listed:
        sys.exit(f"clock-final: FAIL, every memory is inside the window, and {args.pending} still lists memory_clock_lead")
    if failing:
        print(f"clock-final: OPEN memory_clock_lead, {failing} memories outside the window (listed in {args.pending})")
    else:
        print("clock-final: PASS, every memory inside the window")


if __name__ == "__main__":
    main()
