#!/usr/bin/env python3
"""Gives an early timing view the setup and hold arcs of its nominal view."""

import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold", "recovery", "removal")


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces after offset {start}")


def check_arcs(text, path):
    """Spans of every check arc, keyed by pin, related pin and timing type."""
    arcs = {}
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        pin_end = closing(text, pin.end() - 1)
        for group in re.finditer(r"\btiming\(\)\s*\{", text[pin.end():pin_end]):
            start = pin.end() + group.start()
            end = closing(text, pin.end() + group.end() - 1)
            body = text[start:end]
            kind = re.search(r"timing_type : (\w+);", body)
            related = re.search(r'related_pin : "([^"]+)";', body)
            if kind and kind.group(1).startswith(CHECKS):
                key = (pin.group(1), related.group(1) if related else "", kind.group(1))
                if key in arcs:
                    raise ValueError(f"{path}: {key} appears twice")
                arcs[key] = (start, end)
    return arcs


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_view_checks.py NOMINAL.lib EARLY.lib")
    nominal_path, early_path = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        nominal = nominal_path.read_text()
        early = early_path.read_text()
        nominal_arcs = check_arcs(nominal, nominal_path)
        early_arcs = check_arcs(early, early_path)
    except (OSError, ValueError) as error:
        print(f"MERGE FAIL: {error}")
        return 1
    if not nominal_arcs or set(nominal_arcs) != set(early_arcs):
        only = sorted(set(nominal_arcs) ^ set(early_arcs))
        print(f"MERGE FAIL: {len(nominal_arcs)} and {len(early_arcs)} check arcs, "
              f"{len(only)} in one view only, first {only[:1]}")
        return 1

    # Replaced from the end, so that earlier spans keep their offsets
    for key in sorted(early_arcs, key=lambda key: early_arcs[key][0], reverse=True):
        start, end = early_arcs[key]
        nominal_start, nominal_end = nominal_arcs[key]
        early = early[:start] + nominal[nominal_start:nominal_end] + early[end:]
    early_path.write_text(early)
    print(f"{early_path.name}: {len(early_arcs)} check arcs from {nominal_path.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
