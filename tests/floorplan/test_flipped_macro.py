#!/usr/bin/env python3
# Floorplan check on a flipped macro

import re
import subprocess
import sys
import tempfile
from pathlib import Path


def check(path):
    run = subprocess.run([sys.executable, "flow/check_floorplan.py", str(path)], capture_output=True, text=True)
    return run.returncode, run.stdout


def main(good):
    # Check the layout as built
    print(f"test: checking {good}")
    code, output = check(good)
    if not re.search(r"^PASS macro_orientation", output, re.M):
        sys.exit(f"test: the built layout already fails the orientation check\n{output}")

    # Flip the first capture bank of row S1, whose pins must face south
    text = Path(good).read_text()
    pattern = r"(- \S*u_bank\\?\[0\\?\]\S*u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \) )N( ;)"
    flipped, count = re.subn(pattern, r"\1FS\2", text, count=1)
    if count != 1:
        sys.exit("test: capture bank 0 with orientation N not found in the layout")
    print("test: flipped capture bank 0 from N to FS")

    # The check must fail on it, naming the orientation
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "flipped.def"
        bad.write_text(flipped)
        code, output = check(bad)
    print(output, end="")
    if code == 0 or not re.search(r"^FAIL macro_orientation: .*u_bank.*0.* FS faces north", output, re.M):
        sys.exit("test: FAIL, the check passed a flipped macro")
    print("test: PASS, the check fails on the flipped macro")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: test_flipped_macro.py LAYOUT.def")
    main(sys.argv[1])
