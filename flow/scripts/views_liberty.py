#!/usr/bin/env python3
"""Liberty view conditions and estimates"""

import argparse
import re
import sys
from pathlib import Path

ESTIMATE = "senlis_estimate"
HEADER = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\{|\}")
CONDITIONS = re.compile(r"^\s*(comment|nom_process|nom_temperature|nom_voltage|default_operating_conditions)\s*:.*?;[ \t]*\n|"
                        r"^\s*operating_conditions\s*\([^)]*\)\s*\{[^}]*\}[ \t]*\n", re.M)


def fail(text):
    sys.exit(f"views_liberty: error: {text}")


def kit_conditions(path, corner):
    text = path.read_text()
    group = re.search(r'operating_conditions\s*\(\s*"?([\w.]+)"?\s*\)\s*\{([^}]*)\}', text)
    if not group or group[1] != corner:
        fail(f"{path} has no operating_conditions ({corner})")
    values = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", group[2]))
    for key in ("process", "temperature", "voltage"):
        if key not in values:
            fail(f"operating_conditions ({corner}) in {path} has no {key}")
    return {key: float(values[key]) for key in ("process", "temperature", "voltage")}


def read_ports(path):
    ports = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 3:
            fail(f"{path}: cannot read '{line}'")
        ports[words[0]] = words[2:]
    return ports


def mark_estimates(text, ports):
    buses = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    pieces, stack, position, marked, arcs = [], [], 0, set(), 0
    for match in HEADER.finditer(text):
        if match[0] == "}":
            if not stack:
                fail("unbalanced braces in the timing model")
            stack.pop()
            continue
        kind = match[1] or ""
        name = match[2].strip().strip('"') if match[2] else ""
        stack.append((kind, name))
        if kind != "timing":
            continue
        owner = next(((k, n) for k, n in reversed(stack[:-1]) if k in ("pin", "bus")), None)
        if owner is None:
            continue
        arcs += 1
        if (owner[0] == "pin" and owner[1] in ports) or (owner[0] == "bus" and owner[1] in buses):
            pieces.append(text[position:match.end()])
            pieces.append(f'\n        {ESTIMATE} : "typical-only SRAM model" ;')
            position = match.end()
            marked.add(owner[1])
    if stack:
        fail("unbalanced braces in the timing model")
    pieces.append(text[position:])
    return "".join(pieces), marked, arcs


def main():
    parser = argparse.ArgumentParser(description="Name a timing view's conditions and mark its SRAM estimates")
    parser.add_argument("model", type=Path, help="Liberty from write_timing_model")
    parser.add_argument("out", type=Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cells", type=Path, required=True, help="the kit's cell Liberty of this corner")
    parser.add_argument("--sram-ports", type=Path, required=True, help="ports with an SRAM in their cone")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    conditions = kit_conditions(args.cells, args.corner)
    ports = read_ports(args.sram_ports)
    text = args.model.read_text()
    opening = re.search(r"^\s*library\s*\(\s*\"?[\w.]+\"?\s*\)\s*\{[ \t]*\n", text, re.M)
    if not opening:
        fail(f"no library group in {args.model}")

    # Mark every arc on a port whose cone holds an SRAM
    text, marked, arcs = mark_estimates(text, ports)
    print(f"views_liberty: {args.corner}: {len(ports)} ports with an SRAM in their cone, "
          f"{len(marked)} of them with arcs in the view, out of {arcs} timing groups")
    for name in sorted(set(ports) - marked):
        print(f"views_liberty: {args.corner}: {name} has no arc in the view")

    # Replace the model's comment and conditions with the kit's for this corner
    opening = re.search(r"^\s*library\s*\(\s*\"?[\w.]+\"?\s*\)\s*\{[ \t]*\n", text, re.M)
    body = CONDITIONS.sub("", text[opening.end():])
    estimate = (f"arcs of {len(marked)} ports rest on the SRAMs' typical-only model and carry {ESTIMATE}"
                if marked else "no port arc passes through an SRAM")
    header = [
        f'  comment : "senlis_ifmux in func at {args.corner}, run {args.run}; {estimate}" ;',
        f"  define ({ESTIMATE}, timing, string) ;",
        f"  nom_process : {conditions['process']:g} ;",
        f"  nom_temperature : {conditions['temperature']:g} ;",
        f"  nom_voltage : {conditions['voltage']:g} ;",
        f'  operating_conditions ("{args.corner}") {{',
        f"    process : {conditions['process']:g} ;",
        f"    temperature : {conditions['temperature']:g} ;",
        f"    voltage : {conditions['voltage']:g} ;",
        '    tree_type : "balanced_tree" ;',
        "  }",
        f'  default_operating_conditions : "{args.corner}" ;',
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:opening.end()] + "\n".join(header) + "\n" + body)
    print(f"views_liberty: wrote {args.out} at process {conditions['process']:g}, "
          f"{conditions['temperature']:g} C, {conditions['voltage']:g} V")


if __name__ == "__main__":
    main()
