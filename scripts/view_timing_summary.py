#!/usr/bin/env python3
"""Port slacks through the timing views against the routed block's, by port group and corner."""

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

INFINITE = 1e20


def read(path):
    with path.open() as stream:
        rows = {row["port"]: row for row in csv.DictReader(stream)}
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def group(port, direction):
    name = re.sub(r"\[\d+\]$", "", port)
    if name.startswith(("disp_", "foot_", "res_")):
        name = name.split("_")[0] + "_*"
    return f"{name} {direction}"


def main():
    folder = Path(sys.argv[1])
    corners = sys.argv[2:]
    faults = []
    for corner in corners:
        block = read(folder / f"block_{corner}.csv")
        view = read(folder / f"view_{corner}.csv")
        if set(block) != set(view):
            faults.append(f"{corner}: ports differ: {sorted(set(block) ^ set(view))[:5]}")
            continue
        differences = defaultdict(list)
        totals = defaultdict(list)
        for port in block:
            for check in ("setup", "hold"):
                try:
                    ours, theirs = float(block[port][check]), float(view[port][check])
                except ValueError:
                    faults.append(f"{corner}: {port} {check}: unparsed slack "
                                  f"{block[port][check]!r} or {view[port][check]!r}")
                    continue
                if abs(ours) >= INFINITE or abs(theirs) >= INFINITE:
                    # A port without a path on one side only is a fault. The block reports an
                    # unread port as zero slack, the view as infinite.
                    if (abs(ours) >= INFINITE) != (abs(theirs) >= INFINITE) and ours != 0.0:
                        faults.append(f"{corner}: {port} {check} is timed on one side only")
                    continue
                if block[port]["direction"] != view[port]["direction"]:
                    faults.append(f"{corner}: {port} is {block[port]['direction']} in the block "
                                  f"and {view[port]['direction']} in the view")
                    continue
                differences[(group(port, block[port]["direction"]), check)].append(theirs - ours)
                side = "inputs" if block[port]["direction"] == "input" else "outputs"
                totals[(side, check)].append(theirs - ours)
        print(f"{corner}: slack through the view less the block's own (ps)")
        print(f"  {'ports':22s} {'check':6s} {'count':>5s} {'least':>8s} {'most':>8s}")
        for (name, check), values in sorted(differences.items()) + sorted(totals.items()):
            print(f"  {name:22s} {check:6s} {len(values):5d} {min(values):8.1f} {max(values):8.1f}")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"VIEW TIMING FAIL: {len(faults)} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
