#!/usr/bin/env python3
"""Remove output ports from a flat netlist"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_port.py NETLIST OUTPUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    # Take each port out of the module header
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_port: {port} is not a port of {source}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn each declaration into a wire, so that its drivers stay connected
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"remove_port: {count} output declarations of {port} in {source}")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"remove_port: {', '.join(ports)} removed from {source}")


if __name__ == "__main__":
    main()
