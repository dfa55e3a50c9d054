#!/usr/bin/env python3
"""Copy of a timing model with one pin's arcs removed"""

import re
import sys
from pathlib import Path


def closing(text, start):
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end + 1
    raise SystemExit(f"remove_arcs: the group at offset {start} does not close")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: remove_arcs.py MODEL COPY PIN")
    model, copy, pin = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    text = model.read_text()

    # Find the pin's group
    found = re.search(rf"^\s*pin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", text, re.M)
    if not found:
        raise SystemExit(f"remove_arcs: no pin {pin} in {model}")
    start, end = found.end() - 1, closing(text, found.end() - 1)
    body = text[start:end]

    # Cut every timing group out of it
    removed = 0
    while (timing := re.search(r"^\s*timing\s*\(\s*\)\s*\{", body, re.M)):
        body = body[:timing.start()] + body[closing(body, timing.end() - 1):]
        removed += 1
    if not removed:
        raise SystemExit(f"remove_arcs: pin {pin} of {model} has no arc")

    copy.write_text(text[:start] + body + text[end:])
    print(f"remove_arcs: {copy} is {model} without the {removed} arcs of pin {pin}")


if __name__ == "__main__":
    main()
