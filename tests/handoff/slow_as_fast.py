#!/usr/bin/env python3
"""Copy of a slow timing model labelled as the fast one"""

import re
import sys
from pathlib import Path

LABELS = r"^\s*(?:library\s*\(.*?\)\s*\{|nom_\w+\s*:.*?;|voltage_map\s*\(.*?\)\s*;)\s*$"


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: slow_as_fast.py SLOW FAST COPY")
    slow, fast, copy = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])

    # Take the name and nominal conditions of the fast model, line by line
    labels = iter(re.findall(LABELS, fast.read_text(), re.M))
    text, count = re.subn(LABELS, lambda _: next(labels), slow.read_text(), flags=re.M)
    if count == 0 or next(labels, None) is not None:
        raise SystemExit(f"slow_as_fast: {slow} and {fast} do not have the same header lines")

    copy.write_text(text)
    print(f"slow_as_fast: {copy} has the delays of {slow} under the {count} header lines of {fast}")


if __name__ == "__main__":
    main()
