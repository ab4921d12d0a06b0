#!/usr/bin/env python3
"""Cell count of a synthesized netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MODULE = re.compile(r"^module\s+(\\?\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\\?[\w$\\.\[\]]+)\s+(\\?\S+)\s*\($")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?buf_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__s?df\w+$")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
MACRO = re.compile(r"sky130_sram_\w+$")


def read_modules(path):
    modules = {}
    current = None
    for line in path.read_text().splitlines():
        if found := MODULE.match(line):
            current = modules.setdefault(found[1], Counter())
        elif line.startswith("endmodule"):
            current = None
        elif current is not None and (found := INSTANCE.match(line)):
            if found[1] not in ("input", "output", "inout", "wire", "reg", "assign"):
                current[found[1]] += 1
    return modules


def flatten(modules, name, cache):
    if name not in cache:
        total = Counter()
        for kind, count in modules[name].items():
            if kind in modules:
                for leaf, number in flatten(modules, kind, cache).items():
                    total[leaf] += count * number
            else:
                total[kind] += count
        cache[name] = total
    return cache[name]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a synthesized netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="senlis_ifmux")
    args = parser.parse_args()
    if not args.netlist.is_file():
        sys.exit(f"count_cells: error: no netlist at {args.netlist}")

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"count_cells: error: {args.top} is not in {args.netlist}")
    cells = flatten(modules, args.top, {})

    def total(pattern):
        return sum(count for kind, count in cells.items() if pattern.match(kind))

    macros = total(MACRO)
    every = sum(cells.values()) - macros
    buffers = total(BUFFER)
    ties = total(TIE)
    rows = [
        ("all cells", every),
        ("logic cells (buffers and ties aside)", every - buffers - ties),
        ("buffers", buffers),
        ("ties", ties),
        ("flip-flops", total(FLOP)),
        ("clock gates", total(GATE)),
        ("macros", macros),
    ]
    print(f"count_cells: {args.netlist}")
    for label, value in rows:
        print(f"  {label:<40} {value:>8}")


if __name__ == "__main__":
    main()
