#!/usr/bin/env python3
# Layout check on faulty copies

import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def check(path):
    run = subprocess.run([sys.executable, "flow/check_floorplan.py", str(path), "--routed"], capture_output=True, text=True)
    return run.returncode, run.stdout


# Rename buffers to hold buffers until they pass 3% of the cell area
def more_hold_buffers(text):
    count = 0

    def rename(match):
        nonlocal count
        if count >= 12000:
            return match.group(0)
        count += 1
        return f"- hold{900000 + count} {match.group(2)}"

    text = re.sub(r"- (\S+) (sg13g2_buf_(?:1|2|4|8|16))\b", rename, text)
    return text, count


# Move a receive pin from the south edge to the north edge
def receive_pin_north(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    top = int(die.group(4))
    pattern = r"(- rx_data\[0\] \+ NET rx_data\[0\].*?PLACED \( -?\d+ )(-?\d+)( \) )N"
    return re.subn(pattern, lambda m: f"{m.group(1)}{top}{m.group(3)}S", text, count=1, flags=re.S)


# Make the die square
def square_die(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = int(die.group(3))
    return re.subn(r"DIEAREA \( .*? \) \( .*? \) ;", f"DIEAREA ( 0 0 ) ( {width} {width} ) ;", text, count=1)


FAULTS = [
    ("more hold buffers", more_hold_buffers, r"^FAIL hold_buffers: .*% of the cell area"),
    ("a receive pin on the north edge", receive_pin_north, r"^FAIL pins_receive: .*1 elsewhere"),
    ("a square die", square_die, r"^FAIL outline: .*aspect 1\.000"),
]


def main(good):
    # Check the layout as built
    print(f"test: checking {good}")
    code, output = check(good)
    for name in ("hold_buffers", "pins_receive", "outline"):
        if not re.search(rf"^PASS {name}", output, re.M):
            sys.exit(f"test: the built layout already fails {name}\n{output}")
    text = Path(good).read_text()

    # Each faulty copy must fail the item that it breaks. The stage's reports
    # go beside the copy, so that the routing items read the same figures.
    failed = 0
    for label, fault, expected in FAULTS:
        bad_text, count = fault(text)
        if not count:
            sys.exit(f"test: could not make a copy with {label}")
        with tempfile.TemporaryDirectory() as folder:
            stage = Path(folder) / Path(good).parent.name
            stage.mkdir()
            for report in ("violations.txt", "slack.rpt"):
                if (Path(good).parent / report).exists():
                    shutil.copy(Path(good).parent / report, stage)
            route = Path(folder) / "route"
            route.mkdir()
            overflow = Path(good).parent.parent / "route" / "overflow.txt"
            if overflow.exists():
                shutil.copy(overflow, route)
            bad = stage / "bad.def"
            bad.write_text(bad_text)
            code, output = check(bad)
        found = re.search(expected, output, re.M)
        print(found.group(0) if found else output, end="\n")
        if code == 0 or not found:
            print(f"test: FAIL, the check passed {label}")
            failed += 1
        else:
            print(f"test: the check fails on {label}, as it must")
    if failed:
        sys.exit(1)
    print("test: PASS")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: test_layout_faults.py LAYOUT.def")
    main(sys.argv[1])
