#!/usr/bin/env python3
"""Change one gate of a netlist"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: inject_fault.py NETLIST OUTPUT INSTANCE_PREFIX")
    source, target, prefix = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Turn the first NAND2 under the prefix into a NOR2 with the same pins
    pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+)(\\?" + re.escape(prefix) + r"\S*)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"inject_fault: no sg13g2_nand2_1 under {prefix} in {source}")
    text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + match.group(3) + text[match.end():]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"inject_fault: {match.group(3)} changed from sg13g2_nand2_1 to sg13g2_nor2_1 in {target}")


if __name__ == "__main__":
    main()
