#!/usr/bin/env python3
"""Hand-off views of stixel: files, ports and corner order of the timing views."""

import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SUPPLIES = {"VDD", "VSS"}


def netlist_ports(path):
    text = path.read_text()
    header = re.search(r"^module stixel\b.*?;(.*?)\n\s*wire ", text, re.S | re.M)
    if not header:
        raise ValueError(f"{path}: no module stixel header")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header.group(1), re.M):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def liberty_pins(path):
    """Pins of the one cell, each with its direction and its arcs as (type, related, values)."""
    text = path.read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cells != ["stixel"]:
        raise ValueError(f"{path}: cells {cells}, expected stixel alone")
    pins = {}
    pieces = re.split(r'\n\s*pin\("([^"]+)"\)\s*\{', text)
    for name, body in zip(pieces[1::2], pieces[2::2]):
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no direction")
        arcs = []
        for arc in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type : (\w+);", arc)
            related = re.search(r'related_pin : "([^"]+)";', arc)
            tables = {}
            for table, values in re.findall(r"(\w+)\([\w]+\)\s*\{[^}]*?values\(([^)]*)\)", arc):
                tables[table] = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
            arcs.append((kind.group(1) if kind else "combinational",
                         related.group(1) if related else "", tables))
        pins[name] = (direction.group(1), arcs)
    return pins


def keepout(def_path):
    """The keep-out's placement blockage and the layers blocked over it, in um."""
    text = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{def_path}: no UNITS or BLOCKAGES")
    scale = int(units.group(1))
    boxes = re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1))
    if len(boxes) != 1:
        raise ValueError(f"{def_path}: {len(boxes)} placement blockages, expected the keep-out")
    box = [int(value) / scale for value in boxes[0]]
    layers = [layer for layer, *corners in re.findall(
        r"- LAYER (\w+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1))
        if [int(value) / scale for value in corners] == box]
    return box, layers


def check(views, def_path):
    faults = []
    names = ["stixel.gds", "stixel.lef", "stixel.v", "stixel.spef"]
    names += [f"stixel_{mode}_{corner}{suffix}" for mode in MODES for corner in CORNERS
              for suffix in (".lib", "_early.lib", ".sdc")]
    for name in names:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
    if faults:
        return faults

    ports = netlist_ports(views / "stixel.v")

    # Abstract: the die and every port
    lef = (views / "stixel.lef").read_text()
    if not re.search(r"^MACRO stixel$", lef, re.M):
        faults.append("stixel.lef has no MACRO stixel")
    lef_pins = set(re.findall(r"^\s*PIN (\S+)$", lef, re.M))
    for name in sorted(set(ports) - lef_pins):
        faults.append(f"stixel.lef lacks port {name}")
    for name in sorted(lef_pins - set(ports) - SUPPLIES):
        faults.append(f"stixel.lef has pin {name} that the netlist lacks")

    # Keep-out: open on every layer that the block blocks over it
    box, layers = keepout(def_path)
    if not layers:
        faults.append(f"{def_path}: no routing layer blocked over the keep-out")
    obstructions = lef[lef.index("  OBS"):] if "  OBS" in lef else ""
    layer = ""
    for line in obstructions.splitlines():
        named = re.match(r"\s*LAYER (\S+) ;", line)
        if named:
            layer = named.group(1)
            continue
        rectangle = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rectangle and layer in layers:
            x0, y0, x1, y1 = map(float, rectangle.groups())
            if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                faults.append(f"stixel.lef: {layer} obstruction {line.strip()} covers the keep-out")
    print(f"keep-out {box} open in the abstract on {', '.join(layers)}")

    # Timing views: the netlist's ports, every table at FF below TT below SS, and every early
    # table at or below the late one
    for mode in MODES:
        corners = {corner: liberty_pins(views / f"stixel_{mode}_{corner}.lib")
                   for corner in CORNERS}
        early = {corner: liberty_pins(views / f"stixel_{mode}_{corner}_early.lib")
                 for corner in CORNERS}
        views_by_name = {f"stixel_{mode}_{corner}.lib": corners[corner] for corner in CORNERS}
        views_by_name.update({f"stixel_{mode}_{corner}_early.lib": early[corner]
                              for corner in CORNERS})
        for name, pins in views_by_name.items():
            for port, direction in ports.items():
                if port not in pins:
                    faults.append(f"{name} lacks port {port}")
                elif pins[port][0] != direction:
                    faults.append(f"{name}: {port} is {pins[port][0]}, netlist {direction}")
            for port in sorted(set(pins) - set(ports) - SUPPLIES):
                faults.append(f"{name} has pin {port} that the netlist lacks")
            for supply in SUPPLIES & set(pins):
                if pins[supply][1]:
                    faults.append(f"{name}: supply {supply} has timing arcs")
        compared = 0
        for port, (_, arcs) in corners["SS"].items():
            for kind, related, tables in arcs:
                for table, ss_values in tables.items():
                    if not table.startswith("cell_"):
                        continue
                    values = {"SS": ss_values}
                    for corner in ("TT", "FF"):
                        match = [t[2].get(table) for t in corners[corner].get(port, ("", []))[1]
                                 if t[0] == kind and t[1] == related]
                        if not match or match[0] is None or len(match[0]) != len(ss_values):
                            faults.append(f"{mode}: {port} {kind} {table} from {related} "
                                          f"missing or of another size at {corner}")
                            break
                        values[corner] = match[0]
                    else:
                        compared += 1
                        # Delays grow from FF to SS on every arc. Setup and hold values are
                        # differences of a data path and the clock tree, so they have no order.
                        for index in range(len(ss_values)):
                            ss, tt, ff = (values[c][index] for c in CORNERS)
                            if not ff < tt < ss:
                                faults.append(f"{mode}: {port} {kind} {table} from {related}, "
                                              f"entry {index}: SS {ss}, TT {tt}, FF {ff} "
                                              "are not in corner order")
                                break
        if compared == 0:
            faults.append(f"{mode}: no timing tables compared")
        else:
            print(f"{mode}: {compared} delay tables compared across the corners")

        compared = 0
        lower = 0
        for corner in CORNERS:
            for port, (_, arcs) in corners[corner].items():
                for kind, related, tables in arcs:
                    match = [t[2] for t in early[corner].get(port, ("", []))[1]
                             if t[0] == kind and t[1] == related]
                    for table, late_values in tables.items():
                        if not table.startswith("cell_"):
                            continue
                        if not match or len(match[0].get(table, [])) != len(late_values):
                            faults.append(f"{mode} {corner}: {port} {kind} {table} from {related} "
                                          "missing or of another size in the early view")
                            continue
                        compared += 1
                        pairs = list(zip(match[0][table], late_values))
                        if any(early_value > late_value + 0.001 for early_value, late_value in pairs):
                            faults.append(f"{mode} {corner}: {port} {kind} {table} from {related} "
                                          "is later in the early view")
                        lower += any(early_value < late_value for early_value, late_value in pairs)
        if lower == 0:
            faults.append(f"{mode}: no early table below its late one")
        else:
            print(f"{mode}: {compared} early delay tables at or below the late ones, {lower} below")
    return faults


def main():
    views = Path(sys.argv[1])
    try:
        faults = check(views, Path(sys.argv[2]))
    except (OSError, ValueError) as error:
        print(f"VIEWS FAIL: {error}")
        return 1
    for fault in faults[:40]:
        print(fault)
    if faults:
        print(f"VIEWS FAIL: {len(faults)} faults in {views}")
        return 1
    print(f"VIEWS PASS: {views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
