#!/usr/bin/env python3
"""Swap two flip-flops in a copy of the chain description"""

import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: swap_flops.py CHAINS_TXT OUTPUT CHAIN FIRST SECOND")
    source, target = sys.argv[1:3]
    chain, first, second = (int(value) for value in sys.argv[3:])
    with open(source) as handle:
        lines = handle.readlines()

    # Find the two flip-flop lines of the chain
    rows = []
    current = None
    for number, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
        elif fields and fields[0] == "flop" and current == chain:
            rows.append(number)
    if max(first, second) >= len(rows):
        sys.exit(f"swap_flops: chain {chain} has {len(rows)} flip-flops")

    a, b = rows[first], rows[second]
    lines[a], lines[b] = lines[b], lines[a]
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"swap_flops: chain {chain} positions {first} and {second} swapped: {lines[a].split()[1]}, {lines[b].split()[1]}")


if __name__ == "__main__":
    main()
