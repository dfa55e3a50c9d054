#!/usr/bin/env python3
"""Gate every group clock by group 0's enable in a copy of the netlist"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: disable_stagger.py NETLIST OUTPUT")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Find the enable net of each group clock gate
    gates = {}
    for match in re.finditer(r"sg13g2_slgcp_1\s+\\u_scan\.group\[(\d)\]\.u_gate\.u_cell\s*\((.*?)\);", text, re.S):
        enable = re.search(r"\.GATE\(([^()]*)\)", match.group(2))
        if not enable:
            sys.exit(f"disable_stagger: no GATE pin on group {match.group(1)}")
        gates[int(match.group(1))] = (match, enable)
    if sorted(gates) != [0, 1, 2, 3]:
        sys.exit(f"disable_stagger: group clock gates found: {sorted(gates)}")

    # Connect groups 1 to 3 to group 0's enable, from the end of the file backwards
    net = gates[0][1].group(1)
    for group in sorted(gates, key=lambda g: gates[g][0].start(), reverse=True):
        if group == 0:
            continue
        match, enable = gates[group]
        start = match.start(2) + enable.start(1)
        end = match.start(2) + enable.end(1)
        text = text[:start] + net + text[end:]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"disable_stagger: groups 1 to 3 enabled by {net.strip()} in {target}")


if __name__ == "__main__":
    main()
