#!/usr/bin/env python3
# Scan checks on broken chains

import re
import subprocess
import sys
import tempfile
from pathlib import Path


def check(path):
    run = subprocess.run([sys.executable, "flow/check_floorplan.py", str(path), "--scan"], capture_output=True, text=True)
    return run.returncode, run.stdout


def net_entry(text, pattern):
    # The NETS entry that holds a connection matching the pattern
    found = re.search(r"^    - (\S+) [^;]*" + pattern + r"[^;]*;", text, re.M)
    if not found:
        sys.exit(f"test: no net with {pattern}")
    return found


def bypass_latch(text):
    # Join the nets on both sides of the lockup latch, so that the chain runs past it
    into = net_entry(text, r"\( (scan_lockup_\d+) D \)")
    latch = re.search(r"\( (scan_lockup_\d+) D \)", into.group(0)).group(1)
    out = net_entry(text, r"\( " + latch + r" Q \)")
    head = out.group(0).split(" + ")[0]
    terms = [t for t in re.findall(r"\( \S+ \S+ \)", head) if t != f"( {latch} Q )"]
    text = text.replace(out.group(0), out.group(0).replace(head, f"    - {out.group(1)} ( {latch} Q )"))
    into = net_entry(text, r"\( " + latch + r" D \)")
    return text.replace(into.group(0), into.group(0).replace(f"( {latch} D )", " ".join(terms))), latch


def ungate_output(text):
    # Tie the scan-mode input of the first output gate to its data input
    gate = net_entry(text, r"\( scan_out_gate_0 B \)")
    text = text.replace(gate.group(0), gate.group(0).replace("( scan_out_gate_0 B )", ""))
    data = net_entry(text, r"\( scan_out_gate_0 A \)")
    return text.replace(data.group(0), data.group(0).replace("( scan_out_gate_0 A )", "( scan_out_gate_0 A ) ( scan_out_gate_0 B )"))


def main(good):
    # The stitched layout passes both checks
    print(f"test: checking {good}")
    code, output = check(good)
    for name in ("scan_lockup", "scan_out_gated"):
        if not re.search(rf"^PASS {name}", output, re.M):
            sys.exit(f"test: the stitched layout already fails {name}\n{output}")
    text = Path(good).read_text()

    # Each fault must fail its own check
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        broken, latch = bypass_latch(text)
        print(f"test: chain led past lockup latch {latch}")
        bad = Path(folder) / "bypassed.def"
        bad.write_text(broken)
        code, output = check(bad)
        if code == 0 or not re.search(r"^FAIL scan_lockup: .* [1-9]\d* tree changes without one", output, re.M):
            print(f"test: FAIL, the check passed a chain without its lockup latch\n{output}")
            failed += 1
        else:
            print("test: PASS, the check fails on the missing lockup latch")

        bad = Path(folder) / "ungated.def"
        bad.write_text(ungate_output(text))
        print("test: scan_out[0] gate fed from its own data")
        code, output = check(bad)
        if code == 0 or not re.search(r"^FAIL scan_out_gated: 15 of 16", output, re.M):
            print(f"test: FAIL, the check passed an ungated scan output\n{output}")
            failed += 1
        else:
            print("test: PASS, the check fails on the ungated output")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: test_scan_faults.py LAYOUT.def")
    main(sys.argv[1])
