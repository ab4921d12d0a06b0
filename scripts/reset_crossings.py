#!/usr/bin/env python3
"""Reset-domain crossings"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "senlis_ifmux"
TIED_PORTS = ["test_mode", "scan_en"]

# Black boxes
CLOCK_GATES = {"sky130_fd_sc_hd__sdlclkp_4": ("CLK", "GCLK")}
MACRO_CLOCKS = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": ("clk0", "clk1"),
    "sky130_sram_2kbyte_1rw1r_32x512_8": ("clk0", "clk1"),
}
STUBS = """\
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0,
  output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1);
endmodule

(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0,
  output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1);
endmodule
"""

# Cell kinds
FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
UNARY_BITWISE = {"$not", "$pos", "$buf"}
BINARY_BITWISE = {"$and", "$or", "$xor", "$xnor"}
ASYNC_WIDE = ("SET", "CLR")
ASYNC_SINGLE = ("ARST", "ALOAD")
DATA_WIDE = ("D", "AD")
DATA_SINGLE = ("EN", "SRST")


class CheckError(Exception):
    pass


def say(message):
    print(f"reset-crossings: {message}", flush=True)


def yosys_script(source, out, files):
    flop_types = " ".join(f"t:{kind}" for kind in sorted(FLIP_FLOPS))
    lines = [
        f"read_verilog {out / 'stubs.v'}",
        f"read_slang --top {TOP} " + " ".join(str(source / name) for name in files),
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",

        # List the flip-flops before opt, which slices some of them and drops their names
        f"tee -q -o {out / 'registers.txt'} select -list {flop_types}",

        # Tie test_mode and scan_en low for functional mode
        f"cd {TOP}",
        "delete -port " + " ".join(TIED_PORTS),
        *[f"connect -set {port} 1'b0" for port in TIED_PORTS],
        "cd ..",

        "opt",
        "memory -nomap",
        "opt",
        f"write_json {out / 'netlist.json'}",
    ]
    return "\n".join(lines) + "\n"


def run_yosys(source, out, timeout):
    if not (source / "design.json").is_file():
        raise CheckError(f"missing {source / 'design.json'}")
    design = json.loads((source / "design.json").read_text())
    if design.get("top") != TOP:
        raise CheckError(f"design.json names top {design.get('top')}, expected {TOP}")
    for macro in design.get("macros", []):
        if macro not in MACRO_CLOCKS:
            raise CheckError(f"no stub for macro {macro}")

    # Write the stubs and the script
    (out / "stubs.v").write_text(STUBS)
    script = out / "netlist.ys"
    script.write_text(yosys_script(source, out, design["files"]))
    netlist = out / "netlist.json"
    registers = out / "registers.txt"
    for path in (netlist, registers):
        if path.exists():
            path.unlink()

    # Run yosys
    say(f"reading {len(design['files'])} files from {source} with yosys")
    start = time.monotonic()
    log = out / "yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=source,
                                capture_output=True, text=True, timeout=timeout,
                                env={**os.environ, "TMPDIR": "/tmp"})
    except FileNotFoundError:
        raise CheckError("yosys is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines()[-20:]:
            print(f"  {line}")
        raise CheckError(f"yosys exited with {result.returncode} (log {log})")
    for path in (netlist, registers):
        if not path.is_file():
            raise CheckError(f"yosys wrote no {path}")
    say(f"yosys finished in {time.monotonic() - start:.1f} s")
    return netlist


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        return int(value.replace("x", "0").replace("z", "0"), 2) if value else 0
    return int(value)


class Netlist:
    def __init__(self, module, registers):
        self.registers = registers
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.names = defaultdict(list)
        self.all_inputs = {}
        self.clock_memo = {}

        # Index the drivers
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name, 0)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)

        # Index the public names
        self.bits_of = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            self.bits_of[name] = net["bits"]
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append((name, len(net["bits"])))

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if cell_type in FLIP_FLOPS:
            return "flop"
        if cell_type == "$mem_v2" or cell_type in MACRO_CLOCKS:
            return "memory"
        if cell_type in CLOCK_GATES:
            return "gate"
        if cell_type in LATCHES or not cell_type.startswith("$"):
            return "unknown"
        return "logic"

    def register_name(self, cell_name, bit):
        cell = self.cells[cell_name]
        if cell["type"] == "$mem_v2":
            return parameter_text(cell, "MEMID").lstrip("\\")
        if cell["type"] in MACRO_CLOCKS:
            return cell_name.lstrip("\\")
        candidates = self.names.get(bit)
        if not candidates:
            return cell_name
        q_bits = set(cell["connections"].get("Q", []))

        # Prefer the declared register, then the name that covers most of the cell
        def score(candidate):
            name, width = candidate
            covered = sum(1 for other in self.bits_of[name] if other in q_bits)
            return (name in self.registers, covered, name.count("."), width)

        return max(candidates, key=score)[0]

    def net_name(self, bit):
        candidates = self.names.get(bit)
        if not candidates:
            return f"net {bit}"
        return min(candidates, key=lambda candidate: (candidate[0].count("."), len(candidate[0])))[0]

    def inputs_of(self, name):
        if name not in self.all_inputs:
            cell = self.cells[name]
            directions = cell.get("port_directions", {})
            clocks = MACRO_CLOCKS.get(cell["type"], ("RD_CLK", "WR_CLK") if cell["type"] == "$mem_v2" else ())
            bits = []
            for port, connected in cell["connections"].items():
                if directions.get(port) == "input" and port not in clocks:
                    bits.extend(bit for bit in connected if isinstance(bit, int))
            self.all_inputs[name] = bits
        return self.all_inputs[name]

    def logic_inputs(self, name, port, index):
        cell = self.cells[name]
        cell_type = cell["type"]
        connections = cell["connections"]

        def operand(letter):
            bits = connections[letter]
            if index < len(bits):
                return [bits[index]]
            if bits and parameter(cell, f"{letter}_SIGNED"):
                return [bits[-1]]
            return []

        if cell_type in UNARY_BITWISE:
            bits = operand("A")
        elif cell_type in BINARY_BITWISE:
            bits = operand("A") + operand("B")
        elif cell_type == "$mux":
            bits = [connections["A"][index], connections["B"][index]] + connections["S"]
        elif cell_type == "$bwmux":
            bits = [connections["A"][index], connections["B"][index], connections["S"][index]]
        elif cell_type == "$pmux":
            width = len(connections["A"])
            choices = len(connections["S"])
            bits = [connections["A"][index]] + [connections["B"][k * width + index] for k in range(choices)]
            bits += connections["S"]
        elif cell_type == "$bmux":
            width = len(connections["Y"])
            choices = len(connections["A"]) // width
            bits = [connections["A"][k * width + index] for k in range(choices)] + connections["S"]
        else:
            return self.inputs_of(name)
        return [bit for bit in bits if isinstance(bit, int)]

    def flop_pins(self, name, index):
        connections = self.cells[name]["connections"]
        data = [connections[port][index] for port in DATA_WIDE if port in connections]
        data += [connections[port][0] for port in DATA_SINGLE if port in connections]
        controls = [connections[port][index] for port in ASYNC_WIDE if port in connections]
        controls += [connections[port][0] for port in ASYNC_SINGLE if port in connections]
        return data, controls

    def clock_root(self, bit):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        root = None
        if isinstance(bit, int) and bit in self.driver:
            name, port, index = self.driver[bit]
            if name == "port":
                root = port
            elif self.kind(name) == "gate":
                clock_in, clock_out = CLOCK_GATES[self.cells[name]["type"]]
                if port == clock_out:
                    root = self.clock_root(self.cells[name]["connections"][clock_in][0])
            elif self.cells[name]["type"] in UNARY_BITWISE:
                root = self.clock_root(self.cells[name]["connections"]["A"][index])
        self.clock_memo[bit] = root
        return root

    def memory_roots(self, name):
        cell = self.cells[name]
        connections = cell["connections"]
        if cell["type"] in MACRO_CLOCKS:
            clocks = [connections[pin][0] for pin in MACRO_CLOCKS[cell["type"]]]
        else:
            clocks = []
            for prefix in ("RD", "WR"):
                enable = parameter(cell, f"{prefix}_CLK_ENABLE")
                for port in range(parameter(cell, f"{prefix}_PORTS")):
                    if enable >> port & 1:
                        clocks.append(connections[f"{prefix}_CLK"][port])
        return {self.clock_root(bit) for bit in clocks}


def parameter_text(cell, name):
    value = cell["parameters"].get(name, "")
    if isinstance(value, str) and value and set(value) <= {"0", "1"} and len(value) % 8 == 0:
        return bytes(int(value[i:i + 8], 2) for i in range(0, len(value), 8)).decode(errors="replace")
    return str(value)


def reset_key(controls):
    return tuple(sorted(set(controls), key=str))


def classify_reset(netlist, bit):
    leaves = set()
    seen = set()
    queue = deque([bit])
    while queue:
        current = queue.popleft()
        if current in seen or not isinstance(current, int):
            continue
        seen.add(current)
        if current not in netlist.driver:
            return None
        name, port, index = netlist.driver[current]
        if name == "port":
            leaves.add(("asynchronous", None))
            continue
        kind = netlist.kind(name)
        if kind == "logic":
            queue.extend(netlist.logic_inputs(name, port, index))
        elif kind == "flop":
            _, controls = netlist.flop_pins(name, index)
            if controls:
                leaves.add(("asynchronous", None))
            else:
                root = netlist.clock_root(netlist.cells[name]["connections"]["CLK"][0])
                if root is None:
                    return None
                leaves.add(("edges", root))
        else:
            return None
    # Take a mix of clocks as asynchronous, since it asserts off the edges of at least one of them
    if not leaves:
        return None
    if len(leaves) == 1:
        return leaves.pop()
    return ("asynchronous", None)


def synchronizer_flops(netlist, reset_bits):
    found = set()
    seen = set()
    queue = deque(reset_bits)
    while queue:
        bit = queue.popleft()
        if bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        name, port, index = netlist.driver[bit]
        if name == "port":
            continue
        kind = netlist.kind(name)
        if kind == "logic":
            queue.extend(netlist.logic_inputs(name, port, index))
        elif kind == "flop":
            # Follow a plain shift chain back from the flip-flop, as in a synchronizer
            found.add((name, index))
            data, _ = netlist.flop_pins(name, index)
            for source in data:
                if source in netlist.driver and netlist.driver[source][0] != "port" \
                        and netlist.kind(netlist.driver[source][0]) == "flop":
                    queue.append(source)
    return found


def describe(reset_class):
    if reset_class[0] == "asynchronous":
        return "asynchronous"
    return f"on the edges of {reset_class[1]}"


def load_allowed(path):
    if not path.is_file():
        raise CheckError(f"missing allowed list {path}")
    try:
        entries = tomllib.loads(path.read_text()).get("crossing", [])
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}")
    for number, entry in enumerate(entries, 1):
        for key in ("destination", "source", "reason"):
            if not isinstance(entry.get(key), str) or not entry[key].strip():
                raise CheckError(f"{path}: entry {number} has no {key}")
        for key in ("destination_reset", "source_reset"):
            if key in entry and (not isinstance(entry[key], str) or not entry[key].strip()):
                raise CheckError(f"{path}: entry {number} has an empty {key}")
        unknown = set(entry) - {"destination", "source", "reason", "destination_reset", "source_reset"}
        if unknown:
            raise CheckError(f"{path}: entry {number} has unknown keys {', '.join(sorted(unknown))}")
    return entries


def read_netlist(out, netlist_path):
    try:
        module = json.loads(netlist_path.read_text())["modules"][TOP]
    except (json.JSONDecodeError, KeyError) as error:
        raise CheckError(f"cannot read {netlist_path}: {error}")

    # Keep the names of the registers from before opt splits them
    registers = set()
    for line in (out / "registers.txt").read_text().split():
        name = line.split("/", 1)[-1]
        if name.startswith("$driver$"):
            registers.add(re.sub(r"(\[\d+\])+$", "", name[len("$driver$"):]))
    say(f"{len(registers)} registers declared")
    netlist = Netlist(module, registers)

    unknown = sorted({cell["type"] for name, cell in netlist.cells.items() if netlist.kind(name) == "unknown"})
    if unknown:
        raise CheckError(f"cells of unknown kind: {', '.join(unknown)}")
    return netlist


def classify(netlist):
    bits = []
    faults = []
    reset_classes = {}

    # Classify every flip-flop bit
    for name, cell in netlist.cells.items():
        if netlist.kind(name) != "flop":
            continue
        root = netlist.clock_root(cell["connections"]["CLK"][0])
        for index, q_bit in enumerate(cell["connections"]["Q"]):
            register = netlist.register_name(name, q_bit)
            if root is None:
                faults.append(f"{register}: unknown clock")
                continue
            data, controls = netlist.flop_pins(name, index)
            for control in controls:
                if control not in reset_classes:
                    reset_classes[control] = classify_reset(netlist, control)
                if reset_classes[control] is None:
                    faults.append(f"{register}: unknown reset {netlist.net_name(control)}")
            bits.append((name, index, register, root, reset_key(controls), data))
    for name in netlist.cells:
        if netlist.kind(name) == "memory" and None in netlist.memory_roots(name):
            faults.append(f"{netlist.register_name(name, None)}: unknown clock")
    if faults:
        for fault in sorted(set(faults))[:40]:
            print(f"  {fault}", flush=True)
        raise CheckError(f"{len(set(faults))} registers cannot be classified")

    # Report the clocks and resets
    roots = defaultdict(int)
    reset_use = defaultdict(lambda: defaultdict(int))
    for _, _, _, root, controls, _ in bits:
        roots[root] += 1
        for control in controls:
            reset_use[control][root] += 1
    for root, count in sorted(roots.items()):
        say(f"clock {root}: {count} flip-flop bits")
    for control in sorted(reset_use, key=netlist.net_name):
        clocks = ", ".join(f"{count} on {root}" for root, count in sorted(reset_use[control].items()))
        say(f"reset {netlist.net_name(control)}: {describe(reset_classes[control])} ({clocks})")
    return bits, reset_classes, list(reset_use)


def label(netlist, controls):
    if not controls:
        return "no reset"
    return "+".join(netlist.net_name(control) for control in controls)


def cone(netlist, starts, root):
    # Walk through logic and through the flip-flops without reset of the same clock
    seen = set()
    queue = deque(bit for bit in starts if isinstance(bit, int))
    while queue:
        bit = queue.popleft()
        if bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        name, port, index = netlist.driver[bit]
        kind = "port" if name == "port" else netlist.kind(name)
        if kind in ("port", "gate"):
            continue
        if kind == "logic":
            queue.extend(netlist.logic_inputs(name, port, index))
            continue
        if kind == "memory":
            memory_roots = netlist.memory_roots(name)
            if memory_roots and memory_roots != {root}:
                yield netlist.register_name(name, bit), "+".join(sorted(memory_roots)), ()
            else:
                queue.extend(netlist.inputs_of(name))
            continue
        source_root = netlist.clock_root(netlist.cells[name]["connections"]["CLK"][0])
        data, source_controls = netlist.flop_pins(name, index)
        if source_root == root and not source_controls:
            queue.extend(data)
            continue
        yield netlist.register_name(name, bit), source_root, reset_key(source_controls)


def trace(netlist, bits, reset_classes, reset_bits):
    def asynchronous_to(controls, root):
        return any(reset_classes[control][0] == "asynchronous" or reset_classes[control][1] != root
                   for control in controls)

    # Group the destinations, less the reset synchronizers on a common clock
    synchronizers = synchronizer_flops(netlist, reset_bits)
    say(f"{len(synchronizers)} reset synchronizer flip-flop bits left out on a common clock")
    destinations = defaultdict(list)
    every_register = defaultdict(list)
    for name, index, register, root, controls, data in bits:
        every_register[(register, root, controls)].extend(data)
        if controls and (name, index) not in synchronizers:
            destinations[(register, root, controls)].extend(data)

    # Trace the registers with an asynchronous reset on their own clock
    say(f"tracing the data and enable cones of {len(destinations)} registers with an asynchronous reset")
    crossings = {}
    for (register, root, controls), starts in sorted(destinations.items()):
        for source_register, source_root, source_key in cone(netlist, starts, root):
            if source_root == root and source_key != controls and asynchronous_to(source_key, root):
                crossings[(register, source_register)] = (label(netlist, controls), label(netlist, source_key), root)

    # Trace every register, with or without reset, into the other clocks
    say(f"tracing the data and enable cones of {len(every_register)} registers into other clocks")
    between = {}
    cross_clock = set()
    for (register, root, controls), starts in sorted(every_register.items()):
        for source_register, source_root, source_key in cone(netlist, starts, root):
            if source_root == root:
                continue
            cross_clock.add((register, root, source_register, source_root))
            if source_key != controls:
                between[(register, source_register)] = (label(netlist, controls), root,
                                                         label(netlist, source_key), source_root)
    return crossings, between, cross_clock


def matches(item, register, reset, source_register, source_reset):
    return (fnmatch.fnmatchcase(register, item["destination"])
            and fnmatch.fnmatchcase(source_register, item["source"])
            and fnmatch.fnmatchcase(reset, item.get("destination_reset", "*"))
            and fnmatch.fnmatchcase(source_reset, item.get("source_reset", "*")))


def compare(listing, allowed, used):
    refused = []
    for register, reset, source_register, source_reset, line in listing:
        entries = [number for number, item in enumerate(allowed)
                   if matches(item, register, reset, source_register, source_reset)]
        if not entries:
            refused.append(line)
            print(f"  NOT ALLOWED {line}", flush=True)
            continue
        for number in entries:
            used[number] += 1
        print(f"  allowed     {line} [entry {', '.join(str(number + 1) for number in entries)}]", flush=True)
    return refused


def main():
    parser = argparse.ArgumentParser(
        description="List the reset-domain crossings of the RTL and check them against the allowed list.")
    parser.add_argument("--source", type=Path, default=ROOT, help="folder with design.json and the RTL")
    parser.add_argument("--allowed", type=Path, default=ROOT / "tests/cases/reset_crossings.toml",
                        help="allowed crossings")
    parser.add_argument("--out", type=Path, default=ROOT / "build/reset_crossings", help="run folder")
    parser.add_argument("--timeout", type=int, default=120, help="limit of the yosys run, in seconds")
    args = parser.parse_args()

    start = time.monotonic()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    allowed = load_allowed(args.allowed.resolve())
    say(f"{len(allowed)} allowed entries in {args.allowed}")

    netlist = read_netlist(out, run_yosys(args.source.resolve(), out, args.timeout))
    bits, reset_classes, reset_bits = classify(netlist)
    crossings, between, cross_clock = trace(netlist, bits, reset_classes, reset_bits)
    used = [0] * len(allowed)

    # Check the crossings on a common clock
    say(f"{len(crossings)} reset-domain crossings on a common clock")
    listing = [(register, reset, source_register, source_reset,
                f"{register} ({reset}) <- {source_register} ({source_reset}) on {root}")
               for (register, source_register), (reset, source_reset, root) in sorted(crossings.items())]
    refused = compare(listing, allowed, used)

    # Check the crossings between clocks
    say(f"{len(between)} reset-domain crossings between clocks")
    listing = [(register, reset, source_register, source_reset,
                f"{register} ({reset}, {root}) <- {source_register} ({source_reset}, {source_root})")
               for (register, source_register), (reset, root, source_reset, source_root) in sorted(between.items())]
    refused_between = compare(listing, allowed, used)

    stale = [f"entry {number + 1}: {item['destination']} <- {item['source']}"
             for number, item in enumerate(allowed) if not used[number]]
    for line in stale:
        print(f"  STALE       {line}", flush=True)

    # Leave the clock-domain crossings themselves to the sign-off command
    clock_pairs = defaultdict(int)
    for _, root, _, source_root in cross_clock:
        clock_pairs[(source_root, root)] += 1
    for (source_root, root), count in sorted(clock_pairs.items()):
        say(f"{count} register pairs from {source_root} to {root} are clock-domain crossings, "
            "left to the sign-off command's check")

    elapsed = time.monotonic() - start
    if refused or refused_between or stale:
        entries = "entry" if len(stale) == 1 else "entries"
        say(f"FAIL {len(refused)} of {len(crossings)} crossings on a common clock and {len(refused_between)} of "
            f"{len(between)} between clocks not allowed, {len(stale)} stale {entries} ({elapsed:.1f} s)")
        return 1
    say(f"PASS {len(crossings)} crossings on a common clock and {len(between)} between clocks, "
        f"all allowed by {len(allowed)} entries ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
