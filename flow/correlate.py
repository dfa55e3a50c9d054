#!/usr/bin/env python3
"""Flow timing against sign-off's, by mode, corner and path"""

import argparse
import os
import statistics
import sys

MODES = ("func", "shift", "bist")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = {"max": "setup", "min": "hold"}


def read_signoff(timing, count):
    """Worst slack and the worst paths of each mode, corner and side"""
    worst = {}
    paths = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            facts = os.path.join(timing, mode, name, "sta.tsv")
            if not os.path.exists(facts):
                sys.exit(f"correlate: FAIL, {facts} is missing")
            rows = {"max": [], "min": []}
            with open(facts) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "worst":
                        worst[(mode, corner, fields[1])] = float(fields[2])
                    elif fields[0] == "slack":
                        if len(fields) != 7:
                            sys.exit(f"correlate: FAIL, cannot read '{line.strip()}' in {facts}")
                        rows[fields[1]].append((float(fields[4]), fields[5], fields[6]))
            for side in SIDES:
                if (mode, corner, side) not in worst or not rows[side]:
                    sys.exit(f"correlate: FAIL, no {side} slack in {facts}")
                # One path an endpoint, the worst first
                seen = set()
                for slack, endpoint, startpoint in sorted(rows[side]):
                    if endpoint in seen:
                        continue
                    seen.add(endpoint)
                    paths.append((mode, corner, side, endpoint, startpoint, slack))
                    if len(seen) == count:
                        break
    return worst, paths


def write_paths(args):
    _, paths = read_signoff(args.timing, args.count)
    with open(args.output, "w") as handle:
        for mode, corner, side, endpoint, startpoint, slack in paths:
            handle.write(" ".join([mode, corner, side, "{" + endpoint + "}", "{" + startpoint + "}", f"{slack:.4f}"]) + "\n")
    print(f"correlate: {len(paths)} paths of sign-off written to {args.output}")


def read_flow(folder, label):
    worst = {}
    with open(os.path.join(folder, f"worst_{label}.tsv")) as handle:
        for line in handle:
            mode, corner, side, slack = line.split()
            worst[(mode, corner, side)] = float(slack)
    paths = {}
    with open(os.path.join(folder, f"paths_{label}.tsv")) as handle:
        for line in handle:
            mode, corner, side, endpoint, startpoint, reference, slack = line.rstrip("\n").split("\t")
            if slack == "none":
                sys.exit(f"correlate: FAIL, the flow finds no {side} path from {startpoint} to {endpoint} in {mode}_{corner}")
            paths.setdefault((mode, corner, side), []).append(float(slack) - float(reference))
    if len(worst) != len(MODES) * len(CORNERS) * len(SIDES):
        sys.exit(f"correlate: FAIL, {folder}/worst_{label}.tsv has {len(worst)} rows")
    return worst, paths


def write_table(args):
    worst, _ = read_signoff(args.timing, args.count)
    flows = {label: read_flow(args.flow, label) for label in ("flow", "signoff")}
    header = ["Mode", "Corner", "Check", "Sign-off", "Flow wires", "Sign-off wires",
              "Flow wires, 20 paths", "Sign-off wires, 20 paths"]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for side, check in SIDES.items():
                key = (mode, corner, side)
                row = [mode, corner, check, f"{worst[key]:+.3f}"]
                row += [f"{flows[label][0][key]:+.3f}" for label in ("flow", "signoff")]
                for label in ("flow", "signoff"):
                    differences = flows[label][1].get(key)
                    if not differences or len(differences) != args.count:
                        sys.exit(f"correlate: FAIL, {label} wires: {len(differences or [])} paths in {mode}_{corner} {side}")
                    row.append(f"{min(differences):+.3f} / {statistics.mean(differences):+.3f} / {max(differences):+.3f}")
                rows.append(row)
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"correlate: slack in ns; path columns give the flow's slack less sign-off's on the {args.count} worst "
          "sign-off paths of each row, least / mean / most")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("paths", "table"))
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--flow", help="folder of the flow's timing")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "paths":
        write_paths(args)
    else:
        write_table(args)


if __name__ == "__main__":
    main()
