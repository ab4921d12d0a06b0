#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import csv
import re
import sys
from pathlib import Path

DESIGN = "senlis_ifmux"
OBSTRUCTED_LAYERS = ["met1", "met2", "met3", "met4"]
OPEN_LAYER = "met5"
SUPPLIES = {"VPWR", "VGND"}
MANIFEST = "MANIFEST"
TECHNOLOGY_FILES = ["technology.mk", "cell_lists.txt", "layer_rc.txt", "layer_rc.tcl", "layer_rc_wires.tcl",
                    "cut_resistance.tcl", "make_technology.py"]
STAGE_MARGINS = ["SETUP_MARGIN_PLACE", "SETUP_MARGIN_CTS", "SETUP_MARGIN_GRT"]
ESTIMATE = "senlis_estimate"
# Clock periods in ns and the test controls' state of each mode
MODES = {"func": ({"core_clk": 13.02, "ring_clk": 80.0}, 0), "shift": ({"core_clk": 40.0, "ring_clk": 40.0}, 1)}
CORNER_NAME = re.compile(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)")
TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Checks:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print(f"check_views: {'pass' if condition else 'FAIL'}  {text}", flush=True)
        if not condition:
            self.failures += 1
        return condition


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.defines = []
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKENS.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = unquote(tokens[index + 2])
            index += 3
        elif following == "(":
            end = tokens.index(")", index)
            args = [unquote(arg) for arg in tokens[index + 2:end] if arg != ","]
            index = end + 1
            if token == "define":
                stack[-1].defines.append(args)
            elif index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise ValueError(f"unexpected '{token}' near token {index}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    ports = set()
    for _, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s*)?([^;]+);", module[2], re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width.split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def netlist_instances(path):
    text = path.read_text()
    module = re.search(rf"^module\s+{DESIGN}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return set()
    names = re.findall(r"^\s*sky130_\w+\s+(\\\S+|[A-Za-z_]\w*)\s*\(", module[1], re.M)
    return {name.lstrip("\\") for name in names}


def corner_conditions(corner):
    match = CORNER_NAME.fullmatch(corner)
    if not match:
        return None
    temperature = -int(match[2]) if match[1] else int(match[2])
    return temperature, float(f"{match[3]}.{match[4]}")


def check_conditions(checks, name, library, corner):
    expected = corner_conditions(corner)
    if not checks.check(expected is not None, f"{name}: corner name {corner} gives a temperature and a voltage"):
        return
    temperature, voltage = expected
    values = library.attributes
    groups = [group for group in library.walk("operating_conditions") if group.args[:1] == [corner]]
    found = {key: values.get(f"nom_{key}") for key in ("process", "temperature", "voltage")}
    try:
        nominal = all(found.values()) and float(found["temperature"]) == temperature and \
            abs(float(found["voltage"]) - voltage) < 1e-6
    except ValueError:
        nominal = False
    checks.check(nominal, f"{name}: nom_process, nom_temperature and nom_voltage name {corner} "
                          f"(found {found['process']}, {found['temperature']} C, {found['voltage']} V)")
    group = groups[0].attributes if groups else {}
    try:
        named = bool(groups) and float(group.get("temperature", "nan")) == temperature and \
            abs(float(group.get("voltage", "nan")) - voltage) < 1e-6 and "process" in group
    except ValueError:
        named = False
    checks.check(named and values.get("default_operating_conditions") == corner,
                 f"{name}: operating_conditions ({corner}) with process, {temperature} C and {voltage} V is the default")
    comment = values.get("comment", "")
    checks.check(" run " in f" {comment} ", f"{name}: the library comment names its run ({comment or 'none'})")


def check_estimates(checks, name, cell, library, listed):
    defined = [ESTIMATE, "timing", "string"] in library.defines
    checks.check(defined, f"{name}: defines the timing attribute {ESTIMATE}")
    marked, unmarked = set(), set()
    for pin in cell.walk("pin"):
        for timing in pin.find("timing"):
            (marked if ESTIMATE in timing.attributes else unmarked).add(pin.args[0])
    wrong = marked - listed
    missing = listed & unmarked
    checks.check(not wrong and not missing,
                 f"{name}: arcs marked {ESTIMATE} on exactly the {len(listed)} ports with an SRAM in their cone "
                 f"({len(marked)} pins marked) {describe(missing, wrong)}")


def sdc_objects(text, kind):
    names = []
    for match in re.finditer(rf"\[{kind}\s+(\{{[^}}]*\}}|\S+?)\]", text):
        names += match[1].strip("{}").split()
    return names


def check_sdc(checks, views, mode, ports, instances):
    name = f"{DESIGN}_{mode}.sdc"
    text = (views / name).read_text()
    body = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    # Names in braces may hold a $ of the netlist's own
    unbraced = re.sub(r"\{[^{}]*\}", "{}", body)
    outside = re.findall(r"^\s*(?:source|read_\w+|include)\b.*|\$\S*|::env|info exists", unbraced, re.M)
    outside += re.findall(r"/(?:opt|work|var|tmp|home)/\S*|\S+\.(?:tcl|sdc|lib)\b", body)
    checks.check(not outside, f"{name} reads no file, variable or environment {' '.join(outside[:4])}")
    periods, state = MODES[mode]
    for clock, period in periods.items():
        found = re.search(rf"^create_clock -name {clock} -period ([\d.]+) \[get_ports \{{{clock}\}}\]", body, re.M)
        checks.check(bool(found) and abs(float(found[1]) - period) < 1e-6,
                     f"{name} creates {clock} at {period} ns (found {found[1] if found else 'none'})")
    for control in ("test_mode", "scan_en"):
        checks.check(re.search(rf"^set_case_analysis {state} \[get_ports \{{{control}\}}\]", body, re.M) is not None,
                     f"{name} holds {control} at {state}")
    unknown_ports = set(sdc_objects(body, "get_ports")) - ports
    checks.check(bool(ports) and not unknown_ports, f"{name} names only ports of the netlist {describe(set(), unknown_ports)}")
    pins = sdc_objects(body, "get_pins") + sdc_objects(body, "get_cells")
    unknown = {pin for pin in pins if pin.rsplit("/", 1)[0] not in instances and pin not in instances}
    checks.check(bool(instances) and not unknown,
                 f"{name} names only instances of the netlist ({len(pins)} pins and cells) {describe(set(), unknown)}")
    cells = sdc_objects(body, "get_lib_cells")
    bound = [cell for cell in cells if not (cell.startswith("*/") or cell.startswith("sky130_fd_sc_hd__"))]
    checks.check(not bound, f"{name} names library cells in any library ({len(cells)} patterns) {' '.join(bound[:4])}")


def check_manifest(checks, views):
    path = views / MANIFEST
    if not checks.check(path.is_file(), f"{MANIFEST} exists"):
        return
    listed, fields = {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0].isdigit() and len(words) == 2:
            listed[words[1]] = int(words[0])
        elif len(words) == 2:
            fields[words[0]] = words[1]
        else:
            checks.check(False, f"{MANIFEST} line can be read: {line}")
    checks.check(bool(fields.get("run")), f"{MANIFEST} names the run ({fields.get('run', 'none')})")
    checks.check(re.fullmatch(r"[0-9a-f]{40}", fields.get("commit", "")) is not None,
                 f"{MANIFEST} names the commit ({fields.get('commit', 'none')})")
    present = {str(file.relative_to(views)): file.stat().st_size for file in views.rglob("*")
               if file.is_file() and file.name != MANIFEST}
    unlisted = set(present) - set(listed)
    gone = set(listed) - set(present)
    sizes = {name for name in set(listed) & set(present) if listed[name] != present[name]}
    checks.check(present and not unlisted and not gone,
                 f"{MANIFEST} lists every file of the folder ({len(listed)} listed, {len(present)} present) {describe(unlisted, gone)}")
    checks.check(not sizes, f"{MANIFEST} gives every file's size {' '.join(sorted(sizes)[:4])}")


def check_pins(checks, views, ports):
    name = f"{DESIGN}.pins.csv"
    rows = list(csv.DictReader((views / name).open(newline="")))
    columns = {"pin", "direction", "edge", "layer", "x_um", "y_um"}
    if not checks.check(bool(rows) and set(rows[0]) == columns, f"{name} has the columns {' '.join(sorted(columns))}"):
        return
    signals = {row["pin"] for row in rows if row["pin"] not in SUPPLIES}
    checks.check(signals == ports and ports, f"{name} has every port and no other signal pin ({len(signals)} pins) "
                                             f"{describe(ports - signals, signals - ports)}")
    supplies = {row["pin"] for row in rows} & SUPPLIES
    checks.check(supplies == SUPPLIES, f"{name} has the supply pins {' '.join(sorted(SUPPLIES))}")


def check_technology(checks, views):
    folder = views / "technology"
    missing = [name for name in TECHNOLOGY_FILES if not (folder / name).is_file()]
    checks.check(not missing, f"technology/ holds the set-up's {' '.join(TECHNOLOGY_FILES)} "
                              f"(missing: {' '.join(missing) or 'none'})")
    setup = (folder / "technology.mk").read_text() if (folder / "technology.mk").is_file() else ""
    absent = [name for name in STAGE_MARGINS if not re.search(rf"^export {name} = [\d.]+$", setup, re.M)]
    checks.check(not absent, f"technology/technology.mk sets the stage margins {' '.join(absent)}")


def lef_contents(path):
    macros, pins, supplies, obstructed, outside = [], set(), set(), set(), []
    pin, in_obstruction, size, layer = None, False, None, None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros.append(words[1])
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins.add(pin)
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER" and in_obstruction:
            layer = words[1]
            obstructed.add(layer)
        elif words[0] == "RECT" and in_obstruction:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            if size is None or min(x1, y1) < 0 or x2 > size[0] or y2 > size[1]:
                outside.append(f"{layer} {x1:g} {y1:g} {x2:g} {y2:g}")
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return macros, pins - supplies, supplies, obstructed, outside


def arc_values(pin, timing_type, table):
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") == timing_type:
            for group in timing.find(table):
                values = group.attributes.get("values")
                if values:
                    return [float(value) for value in ",".join(values).split(",")]
    return None


def pin_group(cell, name):
    return next((pin for pin in cell.walk("pin") if pin.args[:1] == [name]), None)


def describe(missing, extra):
    parts = []
    if missing:
        parts.append(f"missing {len(missing)}: {' '.join(sorted(missing)[:8])}")
    if extra:
        parts.append(f"extra {len(extra)}: {' '.join(sorted(extra)[:8])}")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views")
    parser.add_argument("views", type=Path)
    parser.add_argument("--slow", required=True, help="slow corner name")
    parser.add_argument("--fast", required=True, help="fast corner name")
    parser.add_argument("--typical", required=True, help="typical corner name")
    parser.add_argument("--work", type=Path, required=True, help="folder with each corner's list of ports with an SRAM in their cone")
    parser.add_argument("--output", required=True, help="output whose clock-to-output must differ between the corners")
    parser.add_argument("--input", help="input whose setup and hold are printed")
    args = parser.parse_args()
    checks = Checks()
    corners = [args.slow, args.typical, args.fast]

    # Find every view
    names = [f"{DESIGN}.{suffix}" for suffix in ("gds", "lef", "v", "pins.csv", "grid.csv")]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    names += [f"{DESIGN}_{corner}.{suffix}" for corner in corners for suffix in ("spef", "lib")]
    for name in names:
        path = args.views / name
        size = path.stat().st_size if path.is_file() else 0
        checks.check(size > 0, f"{name} exists and is not empty ({size:,} bytes)")
    present = {name for name in names if (args.views / name).is_file() and (args.views / name).stat().st_size > 0}

    # Read the netlist's ports
    ports = netlist_ports(args.views / f"{DESIGN}.v") if f"{DESIGN}.v" in present else None
    if not checks.check(bool(ports), f"the netlist has module {DESIGN} with ports ({len(ports or ())} bits)"):
        ports = set()
    instances = netlist_instances(args.views / f"{DESIGN}.v") if f"{DESIGN}.v" in present else set()

    # Compare the abstract and the pin list with the ports
    supplies = set()
    if f"{DESIGN}.lef" in present:
        macros, pins, supplies, obstructed, outside = lef_contents(args.views / f"{DESIGN}.lef")
        checks.check(macros == [DESIGN], f"the LEF has exactly MACRO {DESIGN} (found {' '.join(macros) or 'none'})")
        checks.check(pins == ports and ports,
                     f"the LEF has a PIN for every port and no other signal pin ({len(pins)} pins) {describe(ports - pins, pins - ports)}")
        checks.check(SUPPLIES <= supplies, f"the LEF has supply pins VPWR and VGND (found {' '.join(sorted(supplies)) or 'none'})")
        missing_layers = [layer for layer in OBSTRUCTED_LAYERS if layer not in obstructed]
        checks.check(not missing_layers and OPEN_LAYER not in obstructed,
                     f"the LEF obstructs {' '.join(OBSTRUCTED_LAYERS)} and leaves {OPEN_LAYER} open "
                     f"(obstructed: {' '.join(sorted(obstructed)) or 'none'})")
        checks.check(not outside, f"every obstruction lies inside the macro's SIZE {' '.join(outside[:4])}")
    if f"{DESIGN}.pins.csv" in present:
        check_pins(checks, args.views, ports)

    # Check that each mode's constraints stand alone
    for mode in MODES:
        if f"{DESIGN}_{mode}.sdc" in present:
            check_sdc(checks, args.views, mode, ports, instances)

    # Compare each Liberty view with the ports
    clock_to_output = {}
    for corner in corners:
        name = f"{DESIGN}_{corner}.lib"
        if name not in present:
            continue
        try:
            library = parse_liberty((args.views / name).read_text())
        except ValueError as error:
            checks.check(False, f"{name} can be read ({error})")
            continue
        libraries = library.find("library")
        cells = list(library.walk("cell"))
        cell = next((cell for cell in cells if cell.args[:1] == [DESIGN]), None)
        if not checks.check(cell is not None and len(cells) == 1 and len(libraries) == 1, f"{name} has exactly cell({DESIGN})"):
            continue
        check_conditions(checks, name, libraries[0], corner)
        listing = args.work / f"sram_ports_{corner}.txt"
        if checks.check(listing.is_file(), f"{name}: the list of ports with an SRAM in their cone exists ({listing})"):
            listed = {line.split()[0] for line in listing.read_text().splitlines() if line.strip()}
            check_estimates(checks, name, cell, libraries[0], listed)

        # write_timing_model writes the supplies as plain pins without arcs, not as pg_pin
        pins = {pin.args[0] for pin in cell.walk("pin")}
        extra = pins - ports - supplies
        checks.check(pins >= ports and ports and not extra,
                     f"{name} has a pin for every port and no other signal pin ({len(pins - supplies)} pins, "
                     f"supplies {' '.join(sorted(pins & supplies)) or 'none'}) {describe(ports - pins, extra)}")

        output = pin_group(cell, args.output)
        values = arc_values(output, "rising_edge", "cell_rise") if output else None
        if checks.check(bool(values), f"{name} has a clock-to-output arc on {args.output}"):
            clock_to_output[corner] = values
            print(f"check_views: {corner} {args.output} clock-to-output rise {values[0]:.4f} to {values[-1]:.4f} ns")
        if args.input:
            data = pin_group(cell, args.input)
            for kind in ("setup_rising", "hold_rising"):
                found = arc_values(data, kind, "rise_constraint") if data else None
                fall = arc_values(data, kind, "fall_constraint") if data else None
                text = f"rise {found[0]:.4f} ns, fall {fall[0]:.4f} ns" if found and fall else "no arc"
                print(f"check_views: {corner} {args.input} {kind.split('_')[0]} {text}")

    # Prove that each view was written with its own corner alone
    for slower, faster in zip(corners, corners[1:]):
        if slower in clock_to_output and faster in clock_to_output:
            slow, fast = clock_to_output[slower], clock_to_output[faster]
            checks.check(len(slow) == len(fast) and all(f < s for s, f in zip(slow, fast)),
                         f"{args.output} clock-to-output is shorter at {faster} than at {slower} at every load "
                         f"({fast[0]:.4f} against {slow[0]:.4f} ns at the smallest load)")
        else:
            checks.check(False, f"{args.output} clock-to-output compared between {slower} and {faster}")

    # Check the set-up copy and the manifest
    check_technology(checks, args.views)
    check_manifest(checks, args.views)

    if checks.failures:
        print(f"check_views: {checks.failures} checks failed")
        return 1
    print("check_views: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
