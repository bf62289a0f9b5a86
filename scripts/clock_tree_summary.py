#!/usr/bin/env python3
"""Clock tree reports of several stages and corners merged into tables for a run record."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
KINDS = ("buffer", "inverter", "clock_gate", "register_gate", "other_logic", "sink")

# Sign-off counts the same register clock pins at the same corner, on its own extraction
# of the routed block, whose via resistances differ slightly from the flow's SPEF.
SIGNOFF_TOLERANCE_PS = 2.0


def fail(message):
    sys.exit(f"clock_tree_summary: {message}")


def section(lines, title, path):
    """The lines after a title line, up to the next blank line."""
    try:
        start = lines.index(title)
    except ValueError:
        fail(f"{path}: no section '{title}'")
    body = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        body.append(line)
    if len(body) < 2:
        fail(f"{path}: section '{title}' is empty")
    return body


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: '{text}' is not a number")


def read_stage(path):
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[1].startswith("stage "):
        fail(f"{path}: no stage line")
    figures = {}

    for line in section(lines, "Insertion delay (ps)", path)[1:]:
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: unparsed line '{line}'")
        clock, pins, count = fields[0], fields[1], int(fields[2])
        for name, value in zip(("mean", "min", "max", "skew"), fields[3:]):
            figures[(clock, pins, name)] = number(value, path)
        figures[(clock, pins, "count")] = count
    for clock in ("clk", "reg_clk"):
        if (clock, "registers", "mean") not in figures:
            fail(f"{path}: no register latencies of {clock}")

    skew_title = next((line for line in lines if line.startswith("Skew on the ")), None)
    if skew_title is None:
        fail(f"{path}: no skew section")
    for line in section(lines, skew_title, path):
        fields = line.split()
        if fields[0] not in ("setup", "hold"):
            continue
        if len(fields) < 9:
            fail(f"{path}: unparsed line '{line}'")
        for name, value in zip(("paths", "worst_slack", "tree_worst", "tree_median", "tree_min",
                                "tree_max", "timed_worst", "timed_median"), fields[1:9]):
            figures[(fields[0], name)] = number(value, path)
    for check in ("setup", "hold"):
        if (check, "tree_median") not in figures:
            fail(f"{path}: no {check} skew")

    cells = {}
    for line in section(lines, "Tree cells below the clk port", path)[1:]:
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: unparsed line '{line}'")
        if fields[0] not in KINDS:
            fail(f"{path}: unknown kind of tree cell '{fields[0]}'")
        cells[(fields[0], fields[1])] = (int(fields[2]), number(fields[3], path))
    if ("buffer", "total") not in cells:
        fail(f"{path}: no tree buffers")
    sinks = next((line for line in lines if line.startswith("sinks reached: ")), None)
    if sinks is None:
        fail(f"{path}: no sink count")
    for count, kind in re.findall(r"(\d+) (\w+)", sinks.split(";")[0]):
        cells[("sink", kind)] = (int(count), None)
    return figures, cells


def read_hold(path):
    rows = []
    for line in path.read_text().splitlines()[2:]:
        fields = line.split()
        if fields and fields[0] == "removed":
            rows.append((f"removed at {fields[2]}", "", int(fields[3]), None))
        elif len(fields) == 4:
            rows.append((fields[0], fields[1], int(fields[2]), number(fields[3], path)))
        else:
            fail(f"{path}: unparsed line '{line}'")
    if not any(stage == "total" for stage, *_ in rows):
        fail(f"{path}: no total")
    return rows


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def compare_signoff(report, stage, figures):
    try:
        signoff = json.loads(report.read_text())["figures"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        fail(f"{report}: no sign-off figures ({error})")
    checks = [(f"clock_arrival_{clock}_func_{corner}_ns", (clock, "registers", "mean"), corner)
              for clock in ("clk", "reg_clk") for corner in CORNERS]
    checks.append(("clock_skew_ns", ("clk", "registers", "skew"), "SS"))
    rows = []
    misses = 0
    for name, key, corner in checks:
        if name not in signoff:
            fail(f"{report}: no figure {name}")
        theirs = 1000.0 * signoff[name]
        ours = figures[(stage, corner)][key]
        difference = ours - theirs
        verdict = "agrees" if abs(difference) <= SIGNOFF_TOLERANCE_PS else "differs"
        misses += verdict == "differs"
        rows.append((name, f"{key[0]} {key[1]} {key[2]} {corner}", f"{theirs:.2f}", f"{ours:.2f}",
                     f"{difference:+.2f}", verdict))
    print(f"Against sign-off ({report}), stage {stage}, within {SIGNOFF_TOLERANCE_PS:.1f} ps")
    print()
    print(table(("sign-off figure", "counted here", "sign-off ps", "here ps", "difference", ""),
                rows))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--signoff", type=Path, help="sign-off's report.json")
    parser.add_argument("--signoff-stage", default="final")
    options = parser.parse_args()

    figures, cells = {}, {}
    for stage in options.stages:
        for corner in CORNERS:
            path = options.folder / f"{stage}_{corner}.rpt"
            if not path.is_file():
                fail(f"no report {path}")
            figures[(stage, corner)], stage_cells = read_stage(path)
            if stage in cells and cells[stage] != stage_cells:
                fail(f"{stage}: the SS and FF reports count different tree cells")
            cells[stage] = stage_cells
    columns = [(stage, corner) for stage in options.stages for corner in CORNERS]

    print(f"Written by scripts/clock_tree_summary.py from {options.folder}")
    print()
    print("Clock latency (ps), midway between early and late arrival, func mode")
    print()
    rows = []
    for clock, pins in (("clk", "all"), ("clk", "registers"), ("clk", "srams"),
                        ("reg_clk", "registers")):
        counts = {figures[column].get((clock, pins, "count")) for column in columns}
        for name in ("mean", "min", "max", "skew"):
            values = [figures[column].get((clock, pins, name)) for column in columns]
            if None in values:
                fail(f"no {clock} {pins} {name} in every report")
            label = f"{clock} {pins} ({'/'.join(map(str, sorted(counts)))}) {name}"
            rows.append((label, *(f"{value:.1f}" for value in values)))
    print(table(("figure", *(f"{stage} {corner}" for stage, corner in columns)), rows))
    print()

    print("Skew, capture less launch (ps), on the 1000 worst register-to-register paths")
    print()
    rows = []
    for check in ("setup", "hold"):
        for name in ("worst_slack", "tree_worst", "tree_median", "timed_worst", "timed_median"):
            rows.append((f"{check} {name}",
                         *(f"{figures[column][(check, name)]:.1f}" for column in columns)))
    print(table(("figure", *(f"{stage} {corner}" for stage, corner in columns)), rows))
    print()

    print("Tree cells below the clk port (count, um2)")
    print()
    keys = sorted({key for stage in options.stages for key in cells[stage]},
                  key=lambda key: (KINDS.index(key[0]), key[1] == "total", key[1]))
    rows = []
    for kind, master in keys:
        row = [f"{kind} {master}"]
        for stage in options.stages:
            count, area = cells[stage].get((kind, master), (0, 0.0))
            row += [count, "" if area is None else f"{area:.2f}"]
        rows.append(row)
    header = ["kind and master"]
    for stage in options.stages:
        header += [f"{stage} count", f"{stage} um2"]
    print(table(header, rows))

    hold = options.folder / "hold.rpt"
    if hold.is_file():
        print()
        print(f"Hold cells by the stage that added them ({hold})")
        print()
        rows = [(stage, master, count, "" if area is None else f"{area:.2f}")
                for stage, master, count, area in read_hold(hold)]
        print(table(("stage", "master", "count", "um2"), rows))
    else:
        print()
        print("Hold cells: no hold.rpt, not counted")

    misses = 0
    if options.signoff:
        if options.signoff_stage not in options.stages:
            fail(f"stage {options.signoff_stage} was not measured, so sign-off can't be compared")
        print()
        misses = compare_signoff(options.signoff, options.signoff_stage, figures)
    else:
        print()
        print("Not compared with sign-off: no report given")
    if misses:
        fail(f"{misses} figures differ from sign-off by more than {SIGNOFF_TOLERANCE_PS:.1f} ps")


if __name__ == "__main__":
    main()
