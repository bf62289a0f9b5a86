#!/usr/bin/env python3
"""Hold slack that the final database would keep without each of its hold cells."""

import csv
import statistics
import sys
from pathlib import Path

MARGIN_PS = 10.0


def load(path):
    rows = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if not row["hold_slack_ps"] or not row["cell_delay_ps"]:
                sys.exit(f"{path}: no hold path through {row['cell']}")
            rows[row["cell"]] = (float(row["hold_slack_ps"]), float(row["cell_delay_ps"]))
    if not rows:
        sys.exit(f"{path}: no hold cells")
    return rows


def main():
    folder = Path(sys.argv[1])
    corners = {corner: load(folder / f"hold_{corner}.csv") for corner in ("SS", "FF")}
    if corners["SS"].keys() != corners["FF"].keys():
        sys.exit("the two corners list different hold cells")

    # Slack left at the worse corner once a cell is taken out, one cell at a time
    left = {
        cell: min(slack - delay for slack, delay in (corners[c][cell] for c in corners))
        for cell in corners["FF"]
    }
    count = len(left)
    print(f"Hold cells of the final database: {count}")
    for corner, rows in corners.items():
        slacks = [slack for slack, _ in rows.values()]
        delays = [delay for _, delay in rows.values()]
        print(f"  {corner}: median hold slack through a cell {statistics.median(slacks):.1f} ps,"
              f" median cell delay {statistics.median(delays):.1f} ps")
    for floor in (0.0, MARGIN_PS, 20.0):
        kept = sum(1 for value in left.values() if value >= floor)
        print(f"  slack without the cell at least {floor:.0f} ps at both corners:"
              f" {kept} ({100.0 * kept / count:.1f}%)")
    print("Each cell is taken out alone; cells in series on one path and the driver's"
          " lighter load are not accounted for.")


if __name__ == "__main__":
    main()
