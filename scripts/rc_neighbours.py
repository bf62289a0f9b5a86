#!/usr/bin/env python3
"""Extracted net capacitance of stixel against per-layer models with and without neighbours."""

import csv
import sys
from pathlib import Path

import numpy as np

MIN_LENGTH_UM = 20.0
TOLERANCE = 0.15
BIN_DBU = 50
WINDOW = 4


def read_tracks(path):
    tracks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path}: unparsed line '{line}'")
        layer, direction = fields[0], fields[1]
        origin, count, step = (int(value) for value in fields[2:])
        coordinates = origin + step * np.arange(count)
        old = tracks.get(layer, (direction, np.empty(0, int)))[1]
        tracks[layer] = (direction, np.union1d(old, coordinates))
    if not tracks:
        raise ValueError(f"{path}: no tracks")
    return tracks


def read_gcells(path):
    grid = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("x", "y", "dbu"):
            raise ValueError(f"{path}: unparsed line '{line}'")
        grid[fields[0]] = np.array([int(value) for value in fields[1:]])
    if set(grid) != {"x", "y", "dbu"}:
        raise ValueError(f"{path}: gcell grid incomplete")
    return grid


def read_boxes(path, columns):
    with path.open() as stream:
        rows = list(csv.DictReader(stream))
    if not rows or list(rows[0]) != columns:
        raise ValueError(f"{path}: expected columns {columns}")
    return rows


def across_along(direction, x1, y1, x2, y2):
    if direction == "HORIZONTAL":
        return y1, y2, x1, x2
    return x1, x2, y1, y2


# Same-layer neighbours
# Each layer is drawn on a raster of its tracks by 50 nm bins, holding a net index, -1 for a
# supply strap or -2 for nothing. A signal wire is put on its nearest track, and a strap on
# every track that it covers. A net's neighbour length is the length over which the track on
# either side holds another net or a strap, both sides added. Its local density is the share
# of occupied bins on the WINDOW tracks either side over the wire's own extent.
def neighbour_lengths(wires, tracks, net_index, dbu):
    result = {}
    local = {}
    for layer, (direction, coordinates) in tracks.items():
        shapes = [row for row in wires if row["layer"] == layer]
        if not shapes:
            continue
        boxes = np.array([[int(row[key]) for key in ("x1", "y1", "x2", "y2")] for row in shapes])
        low, high, start, end = across_along(direction, *boxes.T)
        owner = np.array([net_index.get(row["net"], -3) if row["kind"] == "signal" else -1
                          for row in shapes])
        bins = end.max() // BIN_DBU + 2
        raster = np.full((len(coordinates), bins), -2, dtype=np.int32)
        first_bin = start // BIN_DBU
        last_bin = np.maximum(end // BIN_DBU, first_bin + 1)
        centre = np.searchsorted(coordinates, (low + high) // 2)
        centre = np.clip(centre, 1, len(coordinates) - 1)
        nearest = np.where(np.abs(coordinates[centre - 1] - (low + high) // 2)
                           <= np.abs(coordinates[centre] - (low + high) // 2), centre - 1, centre)
        first_track = np.minimum(np.searchsorted(coordinates, low), nearest)
        last_track = np.maximum(np.searchsorted(coordinates, high, side="right") - 1, nearest)
        for index in np.flatnonzero(owner == -1):
            raster[first_track[index]:last_track[index] + 1,
                   first_bin[index]:last_bin[index]] = -1
        for index in np.flatnonzero(owner >= 0):
            raster[nearest[index], first_bin[index]:last_bin[index]] = owner[index]
        occupied = np.vstack([np.zeros((1, bins)), np.cumsum(raster != -2, axis=0)])
        lengths = np.zeros(len(net_index))
        expected = np.zeros(len(net_index))
        for index in np.flatnonzero(owner >= 0):
            span = slice(first_bin[index], last_bin[index])
            below = max(0, nearest[index] - WINDOW)
            above = min(len(coordinates), nearest[index] + WINDOW + 1)
            others = (occupied[above, span] - occupied[below, span]).sum() \
                - np.count_nonzero(raster[nearest[index], span] != -2)
            density = others / ((above - below - 1) * (last_bin[index] - first_bin[index]))
            expected[owner[index]] += 2 * density * (last_bin[index] - first_bin[index]) * BIN_DBU / dbu
            count = 0
            for track in (nearest[index] - 1, nearest[index] + 1):
                if 0 <= track < len(coordinates):
                    cells = raster[track, span]
                    count += np.count_nonzero((cells == -1) | ((cells >= 0) & (cells != owner[index])))
            lengths[owner[index]] += count * BIN_DBU / dbu
        result[layer] = lengths
        local[layer] = expected
    return result, local


# Guide density
# Global route's guides give, for each gcell and layer, the number of nets that may use it.
# A net's density on a layer is the mean over its guide gcells of the other nets there,
# divided by the gcell's tracks on that layer.
def guide_densities(guides, tracks, grid, net_index):
    result = {}
    columns = len(grid["x"])
    rows = len(grid["y"])
    for layer, (direction, coordinates) in tracks.items():
        boxes = sorted({(row["net"], int(row["x1"]), int(row["y1"]), int(row["x2"]), int(row["y2"]))
                        for row in guides if row["layer"] == layer})
        boxes = [box for box in boxes if box[0] in net_index]
        if not boxes:
            continue
        owners = np.array([net_index[box[0]] for box in boxes])
        x1, y1, x2, y2 = np.array([box[1:] for box in boxes]).T
        i1 = np.searchsorted(grid["x"], x1, side="right") - 1
        i2 = np.maximum(np.searchsorted(grid["x"], x2 - 1, side="right") - 1, i1)
        j1 = np.searchsorted(grid["y"], y1, side="right") - 1
        j2 = np.maximum(np.searchsorted(grid["y"], y2 - 1, side="right") - 1, j1)
        steps = np.zeros((columns + 1, rows + 1))
        np.add.at(steps, (i1, j1), 1)
        np.add.at(steps, (i2 + 1, j1), -1)
        np.add.at(steps, (i1, j2 + 1), -1)
        np.add.at(steps, (i2 + 1, j2 + 1), 1)
        usage = steps.cumsum(0).cumsum(1)
        sums = np.zeros((columns + 2, rows + 2))
        sums[1:, 1:] = usage.cumsum(0).cumsum(1)
        total = sums[i2 + 1, j2 + 1] - sums[i1, j2 + 1] - sums[i2 + 1, j1] + sums[i1, j1]
        cells = (i2 - i1 + 1) * (j2 - j1 + 1)
        gcell = np.median(np.diff(grid["y"] if direction == "HORIZONTAL" else grid["x"]))
        tracks_per_gcell = gcell / np.median(np.diff(coordinates))
        density = np.clip((total / cells - 1) / tracks_per_gcell, 0, 1)
        weighted = np.bincount(owners, density * cells, len(net_index))
        counted = np.bincount(owners, cells, len(net_index))
        result[layer] = np.divide(weighted, counted, out=np.zeros(len(net_index)), where=counted > 0)
    return result


# Fit
# Least squares on the relative error of net capacitance, then refitted twenty times on the
# nets within 30%, so that a few far-off nets do not set the values.
def fit(columns, wire, pins):
    weight = 1 / (wire + pins)
    keep = np.ones(len(wire), bool)
    for _ in range(21):
        values = np.linalg.lstsq(columns[keep] * weight[keep, None], wire[keep] * weight[keep],
                                 rcond=None)[0]
        error = (columns @ values + pins) / (wire + pins) - 1
        keep = np.abs(error) < 0.3
    return values, error, columns @ values / wire - 1


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rc_neighbours.py RC_DIR")
    folder = Path(sys.argv[1])
    tracks = read_tracks(folder / "tracks.txt")
    grid = read_gcells(folder / "gcells.txt")
    dbu = int(grid["dbu"][0])
    with (folder / "nets.csv").open() as stream:
        nets = [row for row in csv.DictReader(stream) if float(row["length_um"]) > MIN_LENGTH_UM]
    if not nets:
        raise ValueError(f"{folder / 'nets.csv'}: no nets over {MIN_LENGTH_UM} um")
    layers = [layer for layer in tracks if layer in nets[0]]
    net_index = {row["net"]: index for index, row in enumerate(nets)}
    wires = read_boxes(folder / "wires.csv", ["net", "kind", "layer", "x1", "y1", "x2", "y2"])
    guides = read_boxes(folder / "guides.csv", ["net", "layer", "x1", "y1", "x2", "y2"])
    wired = {row["net"] for row in wires if row["kind"] == "signal"}
    missing = [name for name in net_index if name not in wired]
    if missing:
        raise ValueError(f"{len(missing)} nets of nets.csv have no wire in wires.csv, {missing[0]} first")

    lengths = np.array([[float(row[layer]) for layer in layers] for row in nets])
    share = lengths.sum(0) / lengths.sum()
    layers = [layer for layer, part in zip(layers, share) if part >= 0.01]
    lengths = np.array([[float(row[layer]) for layer in layers] for row in nets])
    wire = np.array([float(row["extracted_ff"]) for row in nets])
    pins = np.array([float(row["pins_ff"]) for row in nets])
    neighbours, local = neighbour_lengths(wires, tracks, net_index, dbu)
    densities = guide_densities(guides, tracks, grid, net_index)
    missing = [layer for layer in layers if layer not in neighbours or layer not in densities]
    if missing:
        raise ValueError(f"no wires or guides on {' '.join(missing)}")

    models = [
        ("per-layer C on routed lengths", lengths),
        ("with global-route guide density", np.hstack(
            [lengths, np.column_stack([2 * lengths[:, i] * densities[layer]
                                       for i, layer in enumerate(layers)])])),
        (f"with routed density, {WINDOW} tracks a side", np.hstack(
            [lengths, np.column_stack([local[layer] for layer in layers])])),
        ("with routed neighbours", np.hstack(
            [lengths, np.column_stack([neighbours[layer] for layer in layers])])),
    ]
    lines = [f"Net capacitance against OpenRCX, {len(nets)} nets over {MIN_LENGTH_UM:.0f} um, "
             f"fF/um", ""]
    header = f"{'Model':38s} {'Within 15%':>11s} {'Wire 5th':>9s} {'Wire 95th':>9s}  " + \
        "  ".join(f"{layer:>6s}" for layer in layers)
    lines.append(header)
    lines.append("-" * len(header))
    for name, columns in models:
        values, error, wire_error = fit(columns, wire, pins)
        within = np.mean(np.abs(error) < TOLERANCE)
        lines.append(f"{name:38s} {100 * within:10.1f}% {100 * np.percentile(wire_error, 5):+8.1f}% "
                     f"{100 * np.percentile(wire_error, 95):+8.1f}%  "
                     + "  ".join(f"{value:6.4f}" for value in values[:len(layers)]))
        if len(values) > len(layers):
            lines.append(f"{'  its neighbour term':38s} {'':11s} {'':9s} {'':9s}  "
                         + "  ".join(f"{value:6.4f}" for value in values[len(layers):]))
    lines.append("")
    lines.append("Within 15% counts net capacitance (wire and pins). The first row has one value per "
                 "layer, the others a second one")
    lines.append("per layer for each micrometre beside another net or a strap (both sides counted), "
                 "expected from the")
    lines.append(f"guides' density, expected from the routed density over {WINDOW} tracks either "
                 "side, or read from the")
    lines.append("adjacent routed tracks.")
    report = "\n".join(lines) + "\n"
    (folder / "rc_neighbours.rpt").write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
