#!/usr/bin/env python3
"""Write one mutant of an RTL module, renamed with a _mutant suffix."""

import argparse
import pathlib
import sys

# Each change is made on the text exactly as the RTL has it, and must match once.
MUTANTS = {
    "prefix_write": (
        "rtl/stx_sram_128x64.sv", "stx_sram_128x64",
        "assign macro_write_enable = write_enable & ~scan_en;",
        "assign macro_write_enable = 1'b1;"),
    "traceback_busy": (
        "rtl/stx_traceback.sv", "stx_traceback",
        "      else if (last_sent)\n        busy <= 1'b0;",
        "      else if (1'b1)\n        busy <= 1'b0;"),
    "frame_begin": (
        "rtl/stx_column_reader.sv", "stx_column_reader",
        "    if (frame_begin) begin\n      frame_number <= foot_frame;",
        "    if (!frame_begin) begin\n      frame_number <= foot_frame;"),
    # Mutants that do change the ports, to show that each proof can fail
    "prefix_write_idle": (
        "rtl/stx_sram_128x64.sv", "stx_sram_128x64",
        "assign macro_chip_enable = chip_enable & ~scan_en;",
        "assign macro_chip_enable = 1'b1;"),
    "frame_begin_foot": (
        "rtl/stx_column_reader.sv", "stx_column_reader",
        "    if (frame_begin) begin\n      frame_number <= foot_frame;",
        "    if (foot_accept) begin\n      frame_number <= foot_frame;"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    args = parser.parse_args()

    source, module, old, new = MUTANTS[args.mutant]
    text = pathlib.Path(source).read_text()
    for pattern in (old, f"module {module}\n"):
        if text.count(pattern) != 1:
            sys.exit(f"mutate: {source} does not hold exactly one {pattern!r}")
    text = text.replace(old, new).replace(f"module {module}\n", f"module {module}_mutant\n")
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
