#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "senlis_ifmux"
OBSTRUCTED_LAYERS = ["met1", "met2", "met3", "met4"]
OPEN_LAYER = "met5"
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
            if index < len(tokens) and tokens[index] == "{":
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
    parser.add_argument("--output", required=True, help="output whose clock-to-output must differ between the corners")
    parser.add_argument("--input", help="input whose setup and hold are printed")
    args = parser.parse_args()
    checks = Checks()
    corners = [args.slow, args.fast]

    # Find every view
    names = [f"{DESIGN}.{suffix}" for suffix in ("gds", "lef", "v", "sdc")]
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

    # Compare the abstract with the ports
    supplies = set()
    if f"{DESIGN}.lef" in present:
        macros, pins, supplies, obstructed, outside = lef_contents(args.views / f"{DESIGN}.lef")
        checks.check(macros == [DESIGN], f"the LEF has exactly MACRO {DESIGN} (found {' '.join(macros) or 'none'})")
        checks.check(pins == ports and ports,
                     f"the LEF has a PIN for every port and no other signal pin ({len(pins)} pins) {describe(ports - pins, pins - ports)}")
        checks.check({"VPWR", "VGND"} <= supplies, f"the LEF has supply pins VPWR and VGND (found {' '.join(sorted(supplies)) or 'none'})")
        missing_layers = [layer for layer in OBSTRUCTED_LAYERS if layer not in obstructed]
        checks.check(not missing_layers and OPEN_LAYER not in obstructed,
                     f"the LEF obstructs {' '.join(OBSTRUCTED_LAYERS)} and leaves {OPEN_LAYER} open "
                     f"(obstructed: {' '.join(sorted(obstructed)) or 'none'})")
        checks.check(not outside, f"every obstruction lies inside the macro's SIZE {' '.join(outside[:4])}")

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
        cells = list(library.walk("cell"))
        cell = next((cell for cell in cells if cell.args[:1] == [DESIGN]), None)
        if not checks.check(cell is not None and len(cells) == 1, f"{name} has exactly cell({DESIGN})"):
            continue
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
    if len(clock_to_output) == 2:
        slow, fast = clock_to_output[args.slow], clock_to_output[args.fast]
        checks.check(len(slow) == len(fast) and all(f < s for s, f in zip(slow, fast)),
                     f"{args.output} clock-to-output is shorter at {args.fast} than at {args.slow} at every load "
                     f"({fast[0]:.4f} against {slow[0]:.4f} ns at the smallest load)")
    else:
        checks.check(False, f"{args.output} clock-to-output compared between {args.slow} and {args.fast}")

    if checks.failures:
        print(f"check_views: {checks.failures} checks failed")
        return 1
    print("check_views: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
