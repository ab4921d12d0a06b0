#!/usr/bin/env python3
"""Clock tree estimate"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

# Wire on met4 at twice the minimum width, ohm and fF per um
WIRE_OHM_PER_UM = 0.078
WIRE_FF_PER_UM = 0.22


def read_cell(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise SystemExit(f"clock_tree_estimate: cell {cell} is not in the Liberty file")
    end = text.find('\n    cell ("', start + 1)
    return text[start:end]


def read_table(block, pin, related, kind):
    pin_start = block.find(f'pin ("{pin}")')
    if pin_start < 0:
        raise SystemExit(f"clock_tree_estimate: pin {pin} not found")
    body = block[pin_start:]
    for timing in re.finditer(r"timing \(\) \{(.*?)\n            \}", body, re.S):
        chunk = timing.group(1)
        if f'related_pin : "{related}"' not in chunk:
            continue
        match = re.search(kind + r' \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);', chunk, re.S)
        if not match:
            continue
        slews = [float(v) for v in match.group(1).split(",")]
        loads = [float(v) for v in match.group(2).split(",")]
        rows = re.findall(r'"([^"]*)"', match.group(3))
        values = [[float(v) for v in row.split(",")] for row in rows]
        return slews, loads, values
    raise SystemExit(f"clock_tree_estimate: no {kind} table from {related} to {pin}")


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = values[i][j] * (1 - tl) + values[i][j + 1] * tl
    high = values[i + 1][j] * (1 - tl) + values[i + 1][j + 1] * tl
    return low * (1 - ts) + high * ts


def main():
    parser = argparse.ArgumentParser(description="Stage-by-stage estimate of the core clock tree at the slow corner")
    parser.add_argument("--width", type=float, default=2615.0, help="core width, um")
    parser.add_argument("--height", type=float, default=2092.0, help="core height, um")
    parser.add_argument("--segment", type=float, default=1100.0, help="wire between trunk and spine buffers, um")
    parser.add_argument("--sinks", type=int, default=5500, help="flip-flop clock pins")
    parser.add_argument("--leaf-fanout", type=int, default=24, help="sinks per leaf buffer")
    parser.add_argument("--limit", type=float, default=3.5, help="insertion delay limit, ns")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("clock_tree_estimate: PDK_ROOT is not set")
    text = Path(pdk, LIBERTY).read_text()
    print(f"clock_tree_estimate: reading {LIBERTY}")

    trunk_cell = read_cell(text, "sky130_fd_sc_hd__clkbuf_16")
    leaf_cell = read_cell(text, "sky130_fd_sc_hd__clkbuf_8")
    gate_cell = read_cell(text, "sky130_fd_sc_hd__sdlclkp_4")
    trunk = {kind: read_table(trunk_cell, "X", "A", kind) for kind in ("cell_rise", "rise_transition")}
    leaf = {kind: read_table(leaf_cell, "X", "A", kind) for kind in ("cell_rise", "rise_transition")}
    gate = {kind: read_table(gate_cell, "GCLK", "CLK", kind) for kind in ("cell_rise", "rise_transition")}
    trunk_pin = float(re.search(r'pin \("A"\) \{\s*capacitance : ([\d.]+)', trunk_cell).group(1))
    leaf_pin = float(re.search(r'pin \("A"\) \{\s*capacitance : ([\d.]+)', leaf_cell).group(1))
    flop_pin = 0.0018

    # Fishbone: trunk to the centre, spine to the far side, rib to the far corner
    trunk_length = args.height / 2
    spine_length = args.width / 2
    rib_length = args.height / 2
    stages = []
    for name, length in (("trunk", trunk_length), ("spine", spine_length), ("rib", rib_length)):
        count = max(1, math.ceil(length / args.segment))
        for index in range(count):
            stages.append((f"{name} {index + 1}", "clkbuf_16", length / count))

    delay = 0.0
    slew = 0.05
    rows = []
    for position, (name, cell, length) in enumerate(stages):
        wire_cap = length * WIRE_FF_PER_UM / 1000.0
        load = wire_cap + 2 * trunk_pin
        cell_delay = lookup(trunk["cell_rise"], slew, load)
        out_slew = lookup(trunk["rise_transition"], slew, load)
        wire_delay = 0.5 * WIRE_OHM_PER_UM * length * length * WIRE_FF_PER_UM * 1e-6
        delay += cell_delay + wire_delay
        rows.append((name, cell, length, load, cell_delay + wire_delay, delay))
        slew = out_slew + 0.5 * wire_delay

    # Clock gate at the end of a rib, driving the leaf buffers of one region
    leaves = math.ceil(args.sinks / args.leaf_fanout / 16)
    gate_load = leaves * leaf_pin + 0.06
    gate_delay = lookup(gate["cell_rise"], slew, gate_load)
    delay += gate_delay
    rows.append(("gate", "sdlclkp_4", 0.0, gate_load, gate_delay, delay))
    slew = lookup(gate["rise_transition"], slew, gate_load)

    # Leaf buffer to its flip-flops over about 60 um of wire
    leaf_load = args.leaf_fanout * flop_pin + 60 * WIRE_FF_PER_UM / 1000.0
    leaf_delay = lookup(leaf["cell_rise"], slew, leaf_load)
    delay += leaf_delay
    rows.append(("leaf", "clkbuf_8", 60.0, leaf_load, leaf_delay, delay))

    print(f"{'stage':<10} {'cell':<10} {'wire um':>8} {'load pF':>8} {'delay ns':>9} {'arrival ns':>11}")
    for name, cell, length, load, stage_delay, arrival in rows:
        print(f"{name:<10} {cell:<10} {length:8.0f} {load:8.4f} {stage_delay:9.3f} {arrival:11.3f}")
    verdict = "within" if delay <= args.limit else "over"
    print(f"clock_tree_estimate: insertion delay {delay:.2f} ns, {verdict} the {args.limit:.1f} ns limit")
    return 0 if delay <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
