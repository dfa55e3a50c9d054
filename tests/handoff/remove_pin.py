#!/usr/bin/env python3
"""Copy of a LEF or Liberty view without one pin"""

import re
import sys
from pathlib import Path


def without_lef_pin(text, pin):
    found = re.search(rf"^\s*PIN\s+{re.escape(pin)}\s*\n.*?^\s*END\s+{re.escape(pin)}\s*\n", text, re.M | re.S)
    if not found:
        raise SystemExit(f"remove_pin: no LEF pin {pin}")
    return text[:found.start()] + text[found.end():]


def without_liberty_pin(text, pin):
    found = re.search(rf"^\s*pin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", text, re.M)
    if not found:
        raise SystemExit(f"remove_pin: no Liberty pin {pin}")
    depth = 0
    for end in range(found.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[:found.start()] + text[end + 1:]
    raise SystemExit(f"remove_pin: the group of pin {pin} does not close")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: remove_pin.py VIEW COPY PIN")
    view, copy, pin = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    text = view.read_text()
    edit = without_lef_pin if view.suffix == ".lef" else without_liberty_pin
    copy.write_text(edit(text, pin))
    print(f"remove_pin: {copy} is {view} without pin {pin}")


if __name__ == "__main__":
    main()
