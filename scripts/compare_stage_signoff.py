#!/usr/bin/env python3
"""Finishing stage's slack against sign-off's on the same database."""

import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 5.0
LINE = re.compile(r"^(setup|hold)\s+(func|shift)\s+(SS|FF)\s+wns\s+(-?\d+(?:\.\d+)?)\s*ps\s+tns")


def stage_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("gate "):
            continue
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"compare_stage_signoff: unparsed line in {path}: {line!r}")
        check, mode, corner, slack = match.groups()
        figures[(check, mode, corner)] = float(slack)
    return figures


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_stage_signoff.py STAGE_TIMING_RPT SIGNOFF_REPORT_JSON")
    stage = stage_figures(Path(sys.argv[1]))
    signoff = json.loads(Path(sys.argv[2]).read_text())["figures"]

    print(f"{'check':<6} {'mode':<6} {'corner':<6} {'stage ps':>9} {'sign-off ps':>12} {'difference':>11}")
    misses = 0
    for check in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if (check, mode, corner) not in stage or key not in signoff:
                    raise SystemExit(f"compare_stage_signoff: no {check} {mode} {corner} figure")
                ours = stage[(check, mode, corner)]
                theirs = 1000.0 * signoff[key]
                difference = ours - theirs
                verdict = "" if abs(difference) <= TOLERANCE_PS else "  over 5 ps"
                misses += bool(verdict)
                print(f"{check:<6} {mode:<6} {corner:<6} {ours:>+9.1f} {theirs:>+12.1f} "
                      f"{difference:>+11.1f}{verdict}")
    if misses:
        print(f"STAGE FAIL: {misses} figures differ from sign-off by more than {TOLERANCE_PS:.0f} ps")
        sys.exit(1)
    print(f"STAGE PASS: every figure within {TOLERANCE_PS:.0f} ps of sign-off")


if __name__ == "__main__":
    main()
