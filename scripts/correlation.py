#!/usr/bin/env python3
"""Parasitic correlation summary"""

import argparse
import json
import re
import sys
from pathlib import Path
from statistics import mean

RC_TOLERANCE = 0.05
PATH_TOLERANCE = 0.03
STAGES = [
    ("place", "3_place_report.log", r"place: slow corner WNS (-?\d+\.\d+) ns"),
    ("cts", "4_1_cts.log", r"cts: setup WNS (-?\d+\.\d+) ns"),
    ("grt", "5_1_grt.log", r"grt: setup WNS (-?\d+\.\d+) ns"),
]
NET_BINS = [(0, 5), (5, 10), (10, 20), (20, 50), (50, None)]
UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6, "FF": 1.0, "PF": 1e3, "NF": 1e6, "F": 1e15}


class InputError(Exception):
    pass


def say(text):
    print(f"correlation: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_table(path, expected=None):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or lines[-1] != "# end":
        raise InputError(f"{path} is incomplete; the OpenROAD step did not finish")
    header = dict(zip(lines[0][2:].split()[::2], lines[0][2:].split()[1::2]))
    columns = lines[1].split("\t")
    rows = []
    for line in lines[2:-1]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}: cannot parse '{line}'")
        rows.append(dict(zip(columns, fields)))
    if expected is not None and len(rows) != expected:
        raise InputError(f"{path} has {len(rows)} rows, not {expected}")
    return header, rows


def read_spef(path, wanted=None):
    """Total capacitance (fF) and summed resistance (ohm) of each wanted net, or of every net."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    design = None
    units = {}
    names = {}
    nets = {}
    net = None
    section = None
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*DESIGN":
                design = words[1].strip('"')
            elif key in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise InputError(f"{path}: cannot parse '{line.strip()}'")
                units[key] = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = plain(names.get(words[1], words[1]))
                net = name if wanted is None or name in wanted else None
                if net:
                    nets[net] = [float(words[2]), 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END", "*PORTS"):
                section = None
            elif section == "map" and key.startswith("*"):
                names[key] = words[1]
            elif section == "res" and net:
                nets[net][1] += float(words[3])
    if design is None or len(units) != 2:
        raise InputError(f"{path} has no *DESIGN, *C_UNIT or *R_UNIT line; is it a SPEF file?")
    for values in nets.values():
        values[0] *= units["*C_UNIT"]
        values[1] *= units["*R_UNIT"]
    return design, nets


def read_paths(path):
    """Pins of each endpoint's worst path from the report_checks JSON reports, by endpoint."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = [line for line in path.read_text().splitlines() if not re.match(r"\[(WARNING|INFO) ", line)]
    text = "\n".join(lines)
    decoder = json.JSONDecoder()
    paths = {}
    position = 0
    while True:
        match = re.compile(r"\S").search(text, position)
        if not match:
            break
        try:
            report, position = decoder.raw_decode(text, match.start())
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: cannot parse the report near line {error.lineno}")
        for check in report.get("checks", []):
            paths[check["endpoint"]] = check["source_path"]
    return paths


def path_split(row, pins):
    """Launch clock latency, launch arc, cell and net delay of one path, in ns."""
    if not pins:
        raise InputError(f"endpoint {row['endpoint']} has no pins in its report")
    clock = float(row["clock_ns"])
    launch = pins[0]["arrival"] * 1e9 - clock
    cells = nets = 0.0
    for before, after in zip(pins, pins[1:]):
        delay = (after["arrival"] - before["arrival"]) * 1e9
        if before.get("instance") and before["instance"] == after.get("instance"):
            cells += delay
        else:
            nets += delay
    return {"clock": clock, "launch": launch, "cells": cells, "nets": nets}


def stage_wns(logs):
    found = {}
    for stage, name, pattern in STAGES:
        path = logs / name
        if not path.is_file():
            raise InputError(f"{path} is missing")
        values = re.findall(pattern, path.read_text())
        if not values:
            raise InputError(f"{path} has no line matching '{pattern}'")
        found[stage] = float(values[-1])
    return found


def margins(technology):
    if not technology.is_file():
        raise InputError(f"{technology} is missing")
    text = technology.read_text()
    found = {}
    for stage, _, _ in STAGES:
        value = re.search(rf"^export SETUP_MARGIN_{stage.upper()}\s*=\s*(\S+)", text, re.M)
        if not value:
            raise InputError(f"{technology} sets no SETUP_MARGIN_{stage.upper()}")
        found[stage] = float(value[1])
    return found


def signoff_wns(path, mode, corner):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    key = f"setup_slack_{mode}_{corner}_ns"
    if key not in figures:
        raise InputError(f"{path} has no figure {key}")
    return float(figures[key])


def percent(ratio):
    return f"{100 * (ratio - 1):+.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Compare pre-route parasitics and stage WNS with extraction")
    parser.add_argument("folder", type=Path, help="tables written by scripts/correlation.tcl")
    parser.add_argument("--logs", type=Path, required=True, help="flow log folder with the stage WNS lines")
    parser.add_argument("--technology", type=Path, required=True, help="technology.mk with the stage margins")
    parser.add_argument("--signoff", type=Path, help="sign-off report.json; without it, the SPEF timing here is used")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--signoff-corner", default="ss_100C_1v60")
    parser.add_argument("--paths", type=int, default=200)
    args = parser.parse_args()

    # Read the tables
    header, net_rows = read_table(args.folder / "nets.tsv")
    timing, extracted = read_table(args.folder / "paths_extracted.tsv", args.paths)
    _, estimated = read_table(args.folder / "paths_estimated.tsv", args.paths)
    say(f"{len(net_rows)} nets over {header['min_length_um']} um in {header['design']}")
    if not net_rows:
        raise InputError("no net to compare")

    # Compare net R and C with the SPEF that the timing read
    if "spef" not in timing:
        raise InputError("paths_extracted.tsv does not name its SPEF")
    spef = Path(timing["spef"])
    if timing.get("extraction", "given").startswith("kit_"):
        origin = f"extracted here with the kit's {timing['extraction'][4:]} OpenRCX rules, for want of sign-off's SPEF"
    else:
        origin = "as given"
    say(f"reading {spef} ({origin})")
    wanted = {plain(row["net"]) for row in net_rows}
    design, spef_nets = read_spef(spef, wanted)
    if design != header["design"]:
        raise InputError(f"{spef} is of design {design}, not {header['design']}")
    missing = sorted(wanted - spef_nets.keys())
    if missing:
        raise InputError(f"{len(missing)} nets are not in {spef}, such as {missing[:3]}")
    layers = {}
    for row in net_rows:
        capacitance, resistance = spef_nets[plain(row["net"])]
        if capacitance <= 0 or resistance <= 0:
            raise InputError(f"net {row['net']} has no extracted R or C in {spef}")
        layers.setdefault(row["layer"], []).append(
            (float(row["r_ohm"]) / resistance, float(row["c_ff"]) / capacitance))

    failures = []
    layer_lines = []
    for layer in sorted(layers):
        r_mean = mean(ratio[0] for ratio in layers[layer])
        c_mean = mean(ratio[1] for ratio in layers[layer])
        verdict = "PASS" if max(abs(r_mean - 1), abs(c_mean - 1)) <= RC_TOLERANCE else "FAIL"
        if verdict == "FAIL":
            failures.append(f"layer RC on {layer}")
        say(f"{verdict} {layer}: {len(layers[layer])} nets, estimate over extraction R {r_mean:.3f}, C {c_mean:.3f}")
        layer_lines.append(f"| {layer} | {len(layers[layer])} | {r_mean:.3f} | {c_mean:.3f} | {verdict} |")

    # Compare data arrival endpoint by endpoint
    arrivals = {row["endpoint"]: float(row["arrival_ns"]) for row in estimated}
    differences = []
    for row in extracted:
        if row["endpoint"] not in arrivals:
            raise InputError(f"endpoint {row['endpoint']} was not timed with the estimate")
        reference = float(row["arrival_ns"])
        if reference <= 0:
            raise InputError(f"endpoint {row['endpoint']} has a data arrival of {reference} ns")
        differences.append((arrivals[row["endpoint"]] - reference) / reference)
    path_mean = mean(differences)

    # Split each path's difference into launch clock, launch arc, cells and nets
    estimated_pins = read_paths(args.folder / "paths_estimated.json")
    extracted_pins = read_paths(args.folder / "paths_extracted.json")
    estimated_rows = {row["endpoint"]: row for row in estimated}
    parts = {"clock": [], "launch": [], "cells": [], "nets": []}
    same = 0
    for row in extracted:
        name = row["endpoint"]
        if name not in estimated_pins or name not in extracted_pins:
            raise InputError(f"endpoint {name} is missing from a path report")
        ours = path_split(estimated_rows[name], estimated_pins[name])
        theirs = path_split(row, extracted_pins[name])
        for part in parts:
            parts[part].append((ours[part] - theirs[part]) / float(row["arrival_ns"]))
        same += [pin["pin"] for pin in estimated_pins[name]] == [pin["pin"] for pin in extracted_pins[name]]
    split_lines = []
    for part, label in [("clock", "Launch clock latency"), ("launch", "Launch arc (clock to output, or input delay)"),
                        ("cells", "Cells after the launch"), ("nets", "Nets after the launch")]:
        say(f"paths: {label.lower()} {100 * mean(parts[part]):+.2f}% of the extracted arrival in mean")
        split_lines.append(f"| {label} | {100 * mean(parts[part]):+.2f}% |")

    # Compare every net's estimated C with the extraction, by size
    estimated_spef = args.folder / f"estimated_{header['corner']}.spef"
    say(f"reading {estimated_spef} and every net of {spef}")
    _, estimated_nets = read_spef(estimated_spef)
    _, extracted_nets = read_spef(spef)
    common = [name for name in extracted_nets if name in estimated_nets and extracted_nets[name][0] > 0]
    if len(common) < 0.99 * len(extracted_nets):
        raise InputError(f"only {len(common)} of {len(extracted_nets)} extracted nets are in {estimated_spef}")
    size_lines = []
    for low, high in NET_BINS:
        group = [name for name in common if extracted_nets[name][0] >= low and (high is None or extracted_nets[name][0] < high)]
        if not group:
            continue
        ours = sum(estimated_nets[name][0] for name in group)
        theirs = sum(extracted_nets[name][0] for name in group)
        span = f"{low} to {high} fF" if high is not None else f"over {low} fF"
        say(f"nets {span}: {len(group)}, estimated C over extracted {ours / theirs:.3f}, "
            f"{(ours - theirs) / len(group):+.2f} fF a net")
        size_lines.append(f"| {span} | {len(group)} | {ours / theirs:.3f} | {(ours - theirs) / len(group):+.2f} |")
    path_verdict = "PASS" if abs(path_mean) <= PATH_TOLERANCE else "FAIL"
    if path_verdict == "FAIL":
        failures.append("path delay")
    say(f"{path_verdict} paths: {len(differences)} endpoints, estimated arrival {100 * path_mean:+.2f}% "
        f"in mean, {100 * mean(abs(d) for d in differences):.2f}% in mean magnitude, "
        f"{100 * min(differences):+.2f}% to {100 * max(differences):+.2f}%")

    # Judge each stage's WNS less its margin against the extracted WNS
    if args.signoff:
        reference = signoff_wns(args.signoff, args.mode, args.signoff_corner)
        source = f"sign-off setup_slack_{args.mode}_{args.signoff_corner}_ns"
    else:
        reference = min(float(row["slack_ns"]) for row in extracted)
        source = "OpenSTA with the SPEF"
    say(f"extracted WNS {reference:.3f} ns ({source})")
    stage_lines = []
    stage_margins = margins(args.technology)
    for stage, wns in stage_wns(args.logs).items():
        adjusted = wns - stage_margins[stage]
        verdict = "PASS" if adjusted <= reference else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{stage} margin")
        say(f"{verdict} {stage}: WNS {wns:.3f} ns less margin {stage_margins[stage]:.2f} ns is {adjusted:.3f} ns, "
            f"extracted {reference:.3f} ns")
        stage_lines.append(f"| {stage} | {wns:.3f} | {stage_margins[stage]:.2f} | {adjusted:.3f} | {verdict} |")

    # Write the report
    report = [
        f"# Parasitic correlation of {header['design']}",
        "",
        f"The pre-route estimates were compared with the extraction in {spef} ({origin}) at corner {header['corner']}.",
        "",
        "## Net R and C",
        "",
        f"Each net longer than {header['min_length_um']} um is estimated from its routed wires with the routed-wire "
        f"layer RC, which leaves out the pin-access factor of the global-route estimate, and grouped by the layer "
        f"that carries most of its length. "
        f"The mean ratio of estimate to extraction must lie within {100 * RC_TOLERANCE:.0f}% of 1.",
        "",
        "| Layer | Nets | R ratio | C ratio | Result |",
        "| --- | --- | --- | --- | --- |",
        *layer_lines,
        "",
        "## Path delay",
        "",
        f"The data arrival at the {len(differences)} worst setup endpoints differs from the extracted one by "
        f"{100 * path_mean:+.2f}% in mean ({100 * min(differences):+.2f}% to {100 * max(differences):+.2f}%), "
        f"against a limit of {100 * PATH_TOLERANCE:.0f}%: {path_verdict}.",
        "",
        f"The {len(differences)} paths split as below, each part's estimate less its extraction over the "
        f"extracted arrival. {same} of the paths run through the same pins on both sides.",
        "",
        "| Part | Difference |",
        "| --- | --- |",
        *split_lines,
        "",
        "## Net capacitance of the global-route estimate",
        "",
        f"Every net's total C in {estimated_spef.name} is compared with the extraction, grouped by its extracted C.",
        "",
        "| Extracted C | Nets | Estimate over extraction | Difference a net (fF) |",
        "| --- | --- | --- | --- |",
        *size_lines,
        "",
        "## Stage margins",
        "",
        f"Each stage's WNS less its margin must be no better than the extracted WNS, {reference:.3f} ns ({source}).",
        "",
        "| Stage | WNS (ns) | Margin (ns) | Less margin (ns) | Result |",
        "| --- | --- | --- | --- | --- |",
        *stage_lines,
        "",
    ]
    (args.folder / "correlation.md").write_text("\n".join(report))
    say(f"report in {args.folder / 'correlation.md'}")

    if failures:
        say(f"FAIL: {', '.join(failures)}")
        return 1
    say("PASS: all correlation checks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"error: {error}")
        sys.exit(2)
