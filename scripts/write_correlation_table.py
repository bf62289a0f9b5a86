#!/usr/bin/env python3
"""Per-layer RC correlation of one run's build folder, as reStructuredText on stdout."""

import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
LAYERS = [f"M{number}" for number in range(1, 8)]

# The specification's targets
MIN_LENGTH_UM = 20.0
CAP_TOLERANCE = 0.15
NET_SHARE_TARGET = 90.0
SLACK_TOLERANCE_PS = 30.0
ENDPOINT_COUNT = 200

# Grouping of the slack misses
HIGH_FANOUT = 10
DOMINANT_SHARE = 0.5


def fail(message):
    sys.exit(f"write_correlation_table: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def find(pattern, text, path, flags=re.MULTILINE):
    match = re.search(pattern, text, flags)
    if not match:
        fail(f"{path}: no line matching '{pattern}'")
    return match


def layer_values(path):
    values = {}
    for match in re.finditer(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)",
                             read(path), re.MULTILINE):
        values[match[1]] = (1000.0 * float(match[2]), float(match[3]))
    if not values:
        fail(f"{path}: no set_layer_rc line for a layer")
    return values


def percentile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1) + 0.5)]


def percent(part, whole):
    return 100.0 * part / whole


# Values of the stages
# The stages source the kit's setRC.tcl and then flow/layer_rc.tcl (set_fitted_rc in
# flow/common.tcl). The stamps hold the hash of the flow/layer_rc.tcl that each stage read, so a
# checkout whose file differs from the build's stops here.
def stage_values(build):
    own = REPO / "flow" / "layer_rc.tcl"
    read(own)
    digest = hashlib.sha256(own.read_bytes()).hexdigest()
    for stage in ("place", "cts", "route"):
        stamp = build / "flow" / "stamps" / stage
        match = find(r"^([0-9a-f]{64})\s+flow/layer_rc\.tcl$", read(stamp), stamp)
        if match[1] != digest:
            fail(f"the {stage} stage of {build} read another flow/layer_rc.tcl than {own}")
    kit = layer_values(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                       / "platforms/asap7/setRC.tcl")
    values = {layer: value + ("kit",) for layer, value in kit.items()}
    values.update({layer: value + ("fitted",) for layer, value in layer_values(own).items()})
    return values, kit


# Nets over 20 um from rc-fit, each on the layer with most of its routed length
def read_nets(path):
    text = read(path)
    rows = list(csv.DictReader(text.splitlines()))
    needed = ["net", "kind", "length_um", *LAYERS, "pins_ff", "extracted_ff",
              "global_routing_ff"]
    if not rows or any(column not in rows[0] for column in needed):
        fail(f"{path}: no rows, or not every column of {', '.join(needed)}")
    nets = []
    for number, row in enumerate(rows, start=2):
        try:
            length = float(row["length_um"])
            lengths = [float(row[layer]) for layer in LAYERS]
            pins, extracted, estimated = (float(row[key]) for key in
                                          ("pins_ff", "extracted_ff", "global_routing_ff"))
        except (TypeError, ValueError):
            fail(f"{path}: unparsed line {number}")
        if length <= MIN_LENGTH_UM:
            continue
        if extracted <= 0.0:
            fail(f"{path}: net {row['net']} of {length} um has no extracted wire capacitance")
        nets.append({
            "layer": LAYERS[lengths.index(max(lengths))],
            "net_error": (estimated + pins) / (extracted + pins) - 1.0,
            "wire_error": estimated / extracted - 1.0,
        })
    if not nets:
        fail(f"{path}: no net over {MIN_LENGTH_UM:.0f} um")
    return nets


# Figures of the fit report, which the counts here must repeat
def read_fit_report(path):
    text = read(path)
    judged = find(r"^all nets\s+(\d+)\s+\d+\n.*\n\s+net capacitance within 15%\s+(\d+) ",
                  text, path)
    direct = find(r"^C direct: .*?, (\d+) of (\d+) by the layer sums", text, path)
    bound = find(r"^C bound: .*?, (\d+) of (\d+) \(([\d.]+)%\)", text, path)
    return {
        "judged": int(judged[1]),
        "within": int(judged[2]),
        "direct": int(direct[1]),
        "bound": int(bound[1]),
        "bound_share": float(bound[3]),
    }


# Endpoints of rc-check, and its own count within 30 ps
def read_slack_check(csv_path, report_path):
    report = read(report_path)
    header = find(r"^Setup slack at SS, func view: (\S+) with (\S+) against (\S+) with OpenRCX",
                  report, report_path)
    within_reported = int(find(r"^within 30 ps\s+(\d+) ", report, report_path)[1])
    rows = list(csv.DictReader(read(csv_path).splitlines()))
    if not rows or "difference_ps" not in rows[0]:
        fail(f"{csv_path}: no endpoints")
    endpoints = []
    for number, row in enumerate(rows, start=2):
        try:
            difference = float(row["difference_ps"]) if row["difference_ps"] else None
        except ValueError:
            fail(f"{csv_path}: unparsed line {number}")
        endpoints.append((row["endpoint"], difference))
    within = sum(1 for _, difference in endpoints
                 if difference is not None and abs(difference) <= SLACK_TOLERANCE_PS)
    if within != within_reported:
        fail(f"{csv_path} gives {within} endpoints within 30 ps, {report_path} {within_reported}")
    return header, endpoints, within


# Stages of the endpoints that rc-paths followed
ENDPOINT_LINE = re.compile(r"^(\S+)  slack difference ([+-]?\d+\.\d), launch (\S*), "
                           r"(\d+) of (\d+) pins not found$")
STAGE_LINE = re.compile(r"^\s+([+-]?\d+\.\d)\s+(\S+)\s+net (\S+) fanout (\S+) "
                        r"wire ([\d.]+) fF, (\S+)$")
NO_PATH_LINE = re.compile(r"^(\S+): no estimated path through the extracted path's pins$")


def read_paths(path):
    lines = read(path).splitlines()
    count = int(find(r"^Stages of the (\d+) endpoints furthest apart", "\n".join(lines[:1]),
                     path)[1])
    endpoints = []
    for line in lines[2:]:
        if not line.strip():
            continue
        if match := ENDPOINT_LINE.match(line):
            endpoints.append({
                "name": match[1], "difference": float(match[2]),
                "launch": None if match[3] == "" else float(match[3]),
                "missing": int(match[4]), "stages": [],
            })
        elif match := NO_PATH_LINE.match(line):
            endpoints.append({"name": match[1], "difference": None, "stages": []})
        elif (match := STAGE_LINE.match(line)) and endpoints:
            endpoints[-1]["stages"].append({
                "step": float(match[1]), "pin": match[2],
                "net": None if match[3] == "-" else match[3],
                "fanout": None if match[4] == "-" else int(match[4]),
                "wire": float(match[5]),
                "cap_difference": None if match[6] == "-" else float(match[6]),
            })
        else:
            fail(f"{path}: unparsed line '{line}'")
    if len(endpoints) != count:
        fail(f"{path}: {len(endpoints)} endpoints, the header gives {count}")
    return endpoints


def largest_stage(endpoint):
    return max(endpoint["stages"], key=lambda stage: abs(stage["step"]))


def cause_of(endpoint):
    if endpoint["difference"] is None:
        return "no_path"
    if endpoint["missing"] > 0:
        return "added"
    if endpoint["name"].endswith("/ENA"):
        return "enable"
    difference = endpoint["difference"]
    launch = endpoint["launch"]
    if launch is not None and launch * difference < 0 \
            and abs(launch) >= DOMINANT_SHARE * abs(difference):
        return "launch"
    if endpoint["stages"]:
        largest = largest_stage(endpoint)
        if largest["net"] is not None and largest["fanout"] >= HIGH_FANOUT:
            return "fanout"
        if largest["net"] is None and abs(largest["step"]) >= DOMINANT_SHARE * abs(difference):
            return "gate"
    return "spread"


def span(values, form=".1f", unit=""):
    low, high = min(values), max(values)
    if f"{low:{form}}" == f"{high:{form}}":
        return f"{low:{form}}{unit}"
    return f"{low:{form}} to {high:{form}}{unit}"


def endpoint_count(count):
    return f"{count} endpoint" if count == 1 else f"{count} endpoints"


def short_names(names, limit=4):
    shown = ", ".join(f"``{name}``" for name in names[:limit])
    if len(names) > limit:
        shown += f" and {len(names) - limit} more"
    return shown


def describe(cause, members):
    names = [endpoint["name"] for endpoint in members]
    if cause == "added":
        pins = [endpoint["missing"] for endpoint in members]
        return (f"Their extracted paths pass through {span(pins, 'd')} pins of cells that the "
                f"clock tree's database does not hold, which global route's repair added after "
                f"the tree: {short_names(names)}.")
    if cause == "enable":
        wires = [stage for endpoint in members for stage in endpoint["stages"]
                 if stage["pin"] == endpoint["name"] and stage["cap_difference"] is not None]
        steps = [largest_stage(endpoint)["step"] for endpoint in members if endpoint["stages"]]
        text = f"Enable pins of synthesis clock gates ({short_names(names, 3)})."
        if wires:
            extracted = [stage["wire"] for stage in wires]
            estimated = [stage["wire"] + stage["cap_difference"] for stage in wires]
            text += (f" The enable nets have {span(extracted, unit=' fF')} of wire extracted "
                     f"against {span(estimated, unit=' fF')} estimated.")
        if steps:
            text += f" The largest single stage differs by {span(steps, '+.1f', ' ps')}."
        return text
    if cause == "launch":
        launches = [endpoint["launch"] for endpoint in members]
        return (f"The launch clock's estimated arrival differs by "
                f"{span(launches, '+.1f', ' ps')}, at least half of the slack difference: "
                f"{short_names(names)}.")
    if cause == "fanout":
        nets = {}
        for endpoint in members:
            stage = largest_stage(endpoint)
            nets.setdefault((stage["net"], stage["fanout"]), []).append(stage["step"])
        listed = "; ".join(f"``{net}``, {fanout} sinks, {span(steps, '+.1f', ' ps')}"
                           for (net, fanout), steps in sorted(nets.items()))
        return (f"The largest stage is the wire to one sink of a net of {HIGH_FANOUT} or more "
                f"sinks ({listed}).")
    if cause == "gate":
        cells = {}
        for endpoint in members:
            stage = largest_stage(endpoint)
            cells.setdefault(stage["pin"].rsplit("/", 1)[0], []).append(stage["step"])
        ordered = sorted(cells.items(), key=lambda item: -len(item[1]))
        listed = "; ".join(
            f"``{cell}``, {endpoint_count(len(steps))}, {span(steps, '+.1f', ' ps')}"
            for cell, steps in ordered)
        return f"One cell's delay holds at least half of the difference ({listed})."
    if cause == "spread":
        return f"No single stage holds half of the difference: {short_names(names)}."
    return f"No estimated path runs through the extracted path's pins: {short_names(names)}."


CAUSES = [
    ("added", "Cells added at global route"),
    ("enable", "Clock-gate enables"),
    ("launch", "Launch clock"),
    ("fanout", "One sink of a high-fanout net"),
    ("gate", "One gate"),
    ("spread", "Spread over several stages"),
    ("no_path", "No estimated path"),
]


def wrap(text, first="", rest=""):
    return textwrap.wrap(text, 79, initial_indent=first, subsequent_indent=rest,
                         break_long_words=False, break_on_hyphens=False) or [first.rstrip()]


def paragraph(*texts):
    lines = []
    for text in texts:
        lines += wrap(text) + [""]
    return lines


def numbered(items):
    lines = []
    for item in items:
        lines += wrap(item, "#. ", "   ")
    return lines + [""]


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}",
             ""]
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines += wrap(cell, f"   {'*' if index == 0 else ' '} - ", "       ")
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="the run's build folder")
    parser.add_argument("run", help="the run's number, such as 018")
    parser.add_argument("--no-paths", action="store_true",
                        help="leave out the misses by cause, where make rc-paths did not run")
    options = parser.parse_args()
    if not re.fullmatch(r"\d{3}", options.run):
        fail(f"the run is '{options.run}', not three digits")
    run = f"run {options.run}"
    rc = options.build / "rc"

    stages, kit = stage_values(options.build)
    refitted = {**kit, **layer_values(rc / "layer_rc.tcl")}
    nets = read_nets(rc / "nets.csv")
    fit = read_fit_report(rc / "rc_fit.rpt")
    header, endpoints, within_slack = read_slack_check(rc / "rc_check.csv", rc / "rc_check.rpt")
    paths = None if options.no_paths else read_paths(rc / "rc_paths.rpt")

    # Totals against the fit report
    judged = len(nets)
    within = sum(1 for net in nets if abs(net["net_error"]) <= CAP_TOLERANCE)
    if (judged, within) != (fit["judged"], fit["within"]):
        fail(f"nets.csv gives {within} of {judged} nets within 15%, rc_fit.rpt "
             f"{fit['within']} of {fit['judged']}")
    # rc-fit judges the values that RC_FILE names, by default the ones it refitted. Its direct
    # search counts the refitted values on the same lengths, so the two counts differ when
    # RC_FILE named others.
    if fit["direct"] != fit["within"]:
        fail(f"rc_fit.rpt judged other values than rc/layer_rc.tcl ({fit['within']} nets "
             f"within 15% against {fit['direct']} for the refitted values), run make rc-fit "
             f"without RC_FILE")
    share = percent(within, judged)
    wire_within = sum(1 for net in nets if abs(net["wire_error"]) <= CAP_TOLERANCE)
    wire_errors = [net["wire_error"] for net in nets]
    cap_verdict = "meets" if share >= NET_SHARE_TARGET else "misses"

    compared = [(name, difference) for name, difference in endpoints if difference is not None]
    if not compared:
        fail("rc_check.csv compares no endpoint")
    worst_name, worst = max(compared, key=lambda item: abs(item[1]))
    mean = sum(difference for _, difference in compared) / len(compared)
    slack_met = within_slack == len(endpoints) == ENDPOINT_COUNT
    slack_verdict = "meets" if slack_met else "misses"

    out = [f".. Generated by scripts/write_correlation_table.py from {run}'s build folder; "
           f"do not edit.", ""]
    out += heading("RC correlation", "=")
    out += paragraph(
        "The stages before detailed routing time the block on estimated wires. Placement and "
        "the clock tree use Steiner trees with one wire value per direction, and global route "
        "multiplies its own layer lengths by one R and one C per layer. The specification asks "
        "that these estimates follow OpenRCX on the routed block in two ways: 90% of nets over "
        "20 um within 15% on net capacitance (wire and pins), and setup slack after the clock "
        "tree within 30 ps of the extracted slack at the 200 worst endpoints.",
        f"Every figure on this page that names no other run comes from {run}'s build folder. "
        f"``make rc-fit`` extracted the routed database before the ECO (``5_4_route.odb``) with "
        f"OpenRCX, refitted the per-layer values on it and judged them. ``make rc-check`` "
        f"compared setup slack on that database with slack on the clock-tree database"
        + ("." if paths is None else ", and ``make rc-paths`` followed the endpoints "
           "furthest apart stage by stage."))

    # Nets by layer
    out += heading("Nets by layer", "-")
    out += paragraph(
        f"A net is counted on the layer that carries most of its routed length, and only nets "
        f"with over {MIN_LENGTH_UM:.0f} um of routed wire are counted, clock nets among them. "
        f"The estimate is global route's (``estimate_parasitics -global_routing``) with the "
        f"values that ``make rc-fit`` refitted on this route, which is the estimate that the "
        f"fit report judges. The error is the estimated net capacitance over the extracted "
        f"one, less one, and the 5th and 95th percentiles bound 90% of the nets of the "
        f"layer.",
        "The R and C of the stages are the values of ``flow/layer_rc.tcl``, which the "
        "placement, clock-tree and route stages source over the kit's ``setRC.tcl``. A layer "
        "that the file does not set keeps the kit's value, marked (kit) below.")
    rows = []
    for layer in LAYERS:
        members = [net for net in nets if net["layer"] == layer]
        if not members:
            continue
        if layer not in stages:
            fail(f"no R and C for {layer} in flow/layer_rc.tcl or the kit's setRC.tcl")
        resistance, capacitance, source = stages[layer]
        mark = " (kit)" if source == "kit" else ""
        errors = [net["net_error"] for net in members]
        inside = sum(1 for error in errors if abs(error) <= CAP_TOLERANCE)
        rows.append([
            layer, f"{resistance:.1f}{mark}", f"{capacitance:.4f}{mark}",
            f"{refitted[layer][1]:.4f}", f"{len(members):,}",
            f"{percent(inside, len(members)):.1f}%",
            f"{100 * percentile(errors, 0.5):+.1f}%",
            f"{100 * percentile(errors, 0.05):+.1f}% to {100 * percentile(errors, 0.95):+.1f}%",
        ])
    errors = [net["net_error"] for net in nets]
    rows.append([
        "All", "", "", "", f"{judged:,}", f"{share:.1f}%", f"{100 * percentile(errors, 0.5):+.1f}%",
        f"{100 * percentile(errors, 0.05):+.1f}% to {100 * percentile(errors, 0.95):+.1f}%",
    ])
    out += list_table(
        ["Layer", "R, stages (ohm/um)", "C, stages (fF/um)", "C, refitted (fF/um)", "Nets",
         "Within 15%", "Median error", "5th to 95th percentile"],
        rows, [8, 12, 12, 12, 8, 10, 10, 18])
    out += paragraph(
        f"In all, {within:,} of {judged:,} nets ({share:.1f}%) come within 15%, so {run} "
        f"{cap_verdict} the specification's 90%. On wire capacitance alone, without the pins, "
        f"{percent(wire_within, judged):.1f}% of nets are within 15%, the median error is "
        f"{100 * percentile(wire_errors, 0.5):+.1f}% and the 5th to 95th percentile "
        f"{100 * percentile(wire_errors, 0.05):+.1f}% to "
        f"{100 * percentile(wire_errors, 0.95):+.1f}%. The same search for per-layer values on "
        f"each net's routed lengths, rather than global route's, reaches "
        f"{fit['bound_share']:.1f}% on this route ({fit['bound']:,} nets).")

    # Slack at the worst endpoints
    out += heading("Slack at the worst endpoints", "-")
    out += paragraph(
        f"``make rc-check`` takes the {len(endpoints)} worst endpoints by extracted setup slack "
        f"at SS in the func view (``{header[3]}`` with OpenRCX) and times each again on "
        f"``{header[1]}`` with placement estimates under the values of ``{header[2]}``, which "
        f"in ``make signoff`` are the refitted ones. A difference is estimated less extracted "
        f"slack, so a positive one is an optimistic estimate.")
    out += list_table(["Measure", "Value"], [
        ["Endpoints compared", f"{len(endpoints)} (the specification's {ENDPOINT_COUNT})"],
        ["Within 30 ps", f"{within_slack} ({percent(within_slack, len(endpoints)):.1f}%)"],
        ["Not found after the clock tree", f"{len(endpoints) - len(compared)}"],
        ["Mean difference", f"{mean:+.1f} ps"],
        ["Largest difference", f"{worst:+.1f} ps (``{worst_name}``)"],
    ], [30, 50])
    out += paragraph(
        f"So {run} {slack_verdict} the slack target, with {len(endpoints) - within_slack} "
        f"endpoints more than 30 ps apart or not found.")

    # Misses by cause
    if paths is not None:
        misses = [endpoint for endpoint in paths if endpoint["difference"] is None
                  or abs(endpoint["difference"]) > SLACK_TOLERANCE_PS]
        untraced = len(endpoints) - within_slack - len(misses)
        out += heading("Misses by cause", "-")
        out += paragraph(
            f"``make rc-paths`` followed the {len(paths)} endpoints furthest apart, "
            f"{len(misses)} of them more than 30 ps apart"
            + (f". The other {untraced} misses were not followed." if untraced > 0 else
               ", which are all the misses of the slack check.")
            + " It times each extracted path again on the clock-tree database through the same "
            "pins and lists the stages whose delays differ most. Each miss goes to the first "
            "group below that fits it:")
        out += numbered([
            "The extracted path passes through pins that the clock-tree database does not "
            "have.",
            "The endpoint is a clock gate's enable pin (``ENA``).",
            "The launch clock's estimated arrival differs by at least half the slack "
            "difference, in the direction that explains it.",
            f"The stage that differs most is the wire into one sink of a net with {HIGH_FANOUT} "
            f"or more sinks.",
            "The stage that differs most is a cell arc that holds at least half the "
            "difference.",
            "Any other, spread over several stages.",
        ])
        rows = []
        for cause, label in CAUSES:
            members = [endpoint for endpoint in misses if cause_of(endpoint) == cause]
            if members:
                rows.append([label, str(len(members)), describe(cause, members)])
        out += list_table(["Cause", "Endpoints", "Where"], rows, [20, 10, 70])

    # Why the targets are missed
    if cap_verdict == slack_verdict == "misses":
        verdict = f"{run.capitalize()} misses both targets, as every attempt before it did."
    else:
        verdict = (f"{run.capitalize()} {cap_verdict} the capacitance target and "
                   f"{slack_verdict} the slack target. Every attempt before it missed both.")
    out += heading("Why the targets are not met", "-")
    out += paragraph(
        verdict + " The best figures of the attempts up to run 014 came on run 011's route "
        "with values refitted on it: 75.3% of nets within 15% and 153 of 200 endpoints "
        "within 30 ps. Per-layer values reached at most 75.4% there even when they were "
        "searched on the routed lengths themselves. Run 014 gave each layer a second value "
        "for wire that runs beside another net or a strap. With that length read from the "
        "routed tracks, 97.5% of nets came within 15%. From global route's density it gave "
        "only 80.3%, and from the routed density over four tracks either side 83.5%.",
        "Per-layer values cannot reach 90% on this block because a wire's capacitance per "
        "micrometre follows its neighbours, not its layer. In run 009, single-layer M3 nets "
        "over 40 um ranged from 0.090 to 0.207 fF/um between the 5th and the 95th percentile. "
        "Run 014 showed that whether the tracks next to a wire are taken sets most of that "
        "spread, and that only detailed routing knows it. ``estimate_parasitics`` takes one "
        "value per layer with no density term, so no estimate that the stages can make "
        "before detailed routing meets the capacitance target.",
        "A better capacitance per micrometre would not help the slack target much (run 014). "
        "Its misses come from cells and routes that the estimate after the clock tree does "
        "not see"
        + (", as grouped above." if paths is not None else
           ". In run 011 these were hold cells added at global route, clock-gate enable nets "
           "routed across an SRAM and single sinks of high-fanout nets. ``make rc-paths`` "
           f"did not run on {run}'s build."))
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
