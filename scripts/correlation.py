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


def read_spef(path, wanted):
    """Total capacitance (fF) and summed resistance (ohm) of each wanted net."""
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
                net = name if name in wanted else None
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
        f"Nets longer than {header['min_length_um']} um are grouped by the layer that carries most of their length. "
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
