#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_DB = ROOT / "build/flow/results/sky130hd/senlis_ifmux/base/6_final.odb"
CHAINS = 17
CHAIN_CLOCKS = ["core_clk"] * 16 + ["ring_clk"]
SEED = 0x5CA9
RANDOM_MARGIN = 64
FLUSH_MARGIN = 16
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\dlow|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_CELL = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
FALLING_CELL = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w*n_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_sim: {message}", flush=True)


def elapsed(start):
    return f"{time.monotonic() - start:.1f} s"


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot parse '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value
    if position != len(text):
        raise CheckError("netlist ends in an unparsed token")


# Read the pin directions of the kit cells and the macros
def pin_directions(paths):
    directions = {}
    module = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)endmodule", re.S | re.M)
    declaration = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(\[[^\]]*\])?\s*([^;]+);", re.M)
    for path in paths:
        text = path.read_text()
        for match in module.finditer(text):
            pins = directions.setdefault(match.group(1), {})
            for direction, _, names in declaration.findall(match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        pins[name] = direction
    return directions


class Cursor:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def take(self):
        if self.position >= len(self.items):
            raise CheckError("netlist ends in the middle of a statement")
        item = self.items[self.position]
        self.position += 1
        return item

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def expect(self, value, where):
        found = self.take()[1]
        if found != value:
            raise CheckError(f"netlist: expected '{value}' {where}, found '{found}'")

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # Read one net, a bit of a bus, a constant or a concatenation
    def nets(self):
        kind, value = self.take()
        if value == "{":
            result = []
            while True:
                result += self.nets()
                separator = self.take()[1]
                if separator == "}":
                    return result
                if separator != ",":
                    raise CheckError(f"netlist: unexpected '{separator}' in a concatenation")
        if kind == "number":
            return [f"const:{value}"]
        if kind != "name":
            raise CheckError(f"netlist: unexpected '{value}' in a connection")
        if self.peek() == "[":
            self.take()
            index = self.take()[1]
            if self.take()[1] != "]":
                raise CheckError(f"netlist: part select on {value} is not supported")
            return [f"{value}[{index}]"]
        return [value]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.directions = directions
        self.parse(Cursor(path.read_text()))

    def declare(self, cursor, direction):
        width = None
        if cursor.peek() == "[":
            cursor.take()
            high = int(cursor.take()[1])
            cursor.expect(":", "in a port range")
            low = int(cursor.take()[1])
            cursor.expect("]", "in a port range")
            width = (min(high, low), max(high, low))
        while True:
            name = cursor.take()[1]
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]
            for bit in bits:
                self.ports[bit] = direction
                side = self.drivers if direction == "input" else self.loads
                side.setdefault(bit, []).append(("port", bit))
            if cursor.take()[1] == ";":
                return

    def instance(self, cursor, cell):
        instance = cursor.take()[1]
        if cell not in self.directions:
            raise CheckError(f"netlist: no model for cell {cell} ({instance})")
        cursor.expect("(", f"after {instance}")
        pins = {}
        while True:
            value = cursor.take()[1]
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise CheckError(f"netlist: {instance} uses ordered connections")
            pin = cursor.take()[1]
            cursor.expect("(", f"at pin {pin} of {instance}")
            if cursor.peek() == ")":
                cursor.take()
                continue
            nets = cursor.nets()
            cursor.expect(")", f"at pin {pin} of {instance}")
            direction = self.directions[cell].get(pin)
            if direction is None:
                raise CheckError(f"netlist: {cell} has no pin {pin} ({instance})")
            pins[pin] = nets
            side = self.drivers if direction == "output" else self.loads
            for net in nets:
                side.setdefault(net, []).append((instance, pin))
        cursor.expect(";", f"after {instance}")
        self.cells[instance] = cell
        self.pins[instance] = pins

    def parse(self, cursor):
        cursor.expect("module", "at the start")
        self.top = cursor.take()[1]
        cursor.skip_statement()
        while True:
            value = cursor.take()[1]
            if value == "endmodule":
                break
            if value in ("input", "output", "inout"):
                self.declare(cursor, value)
            elif value in ("wire", "supply0", "supply1", "tri"):
                cursor.skip_statement()
            elif value == "assign":
                target = cursor.nets()
                cursor.expect("=", "in an assign")
                source = cursor.nets()
                cursor.expect(";", "after an assign")
                if len(target) != 1 or len(source) != 1:
                    raise CheckError(f"netlist: assign to {target} is not a plain copy")
                self.drivers.setdefault(target[0], []).append(("assign", source[0]))
                self.loads.setdefault(source[0], []).append(("assign", target[0]))
            else:
                self.instance(cursor, value)
        if cursor.peek() is not None:
            raise CheckError("netlist holds more than one module")

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin)
        return nets[0] if nets else None

    def output_net(self, instance):
        cell = self.cells[instance]
        outputs = [pin for pin, direction in self.directions[cell].items() if direction == "output"]
        return self.net(instance, outputs[0])

    # Follow a net forward through buffers and inverters to scan inputs and output ports
    def scan_endpoints(self, net, inverted):
        endpoints = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == "port":
                    if pin.startswith("scan_out["):
                        endpoints.append(("port", pin, inverted))
                elif owner == "assign":
                    stack.append((pin, inverted))
                else:
                    cell = self.cells[owner]
                    if pin == "A" and BUFFER.match(cell):
                        stack.append((self.output_net(owner), inverted))
                    elif pin == "A" and INVERTER.match(cell):
                        stack.append((self.output_net(owner), not inverted))
                    elif pin == "SCD" and SCAN_CELL.match(cell):
                        endpoints.append(("cell", owner, inverted))
        return endpoints

    # Follow a net back through buffers, inverters and clock gates to its source
    def source(self, net):
        inverted = False
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"{len(drivers)} drivers of {net}", inverted
            owner, pin = drivers[0]
            if owner == "port":
                return pin, inverted
            if owner == "assign":
                net = pin
                continue
            cell = self.cells[owner]
            if BUFFER.match(cell):
                net = self.net(owner, "A")
            elif INVERTER.match(cell):
                net = self.net(owner, "A")
                inverted = not inverted
            elif CLOCK_GATE.match(cell):
                net = self.net(owner, "CLK")
            else:
                return f"{cell} {owner}", inverted
        return f"a loop at {net}", inverted


def trace_chains(netlist):
    chains = []
    problems = []
    chained = set()
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        if netlist.ports.get(start) != "input":
            problems.append(f"chain {index}: no input port {start}")
            chains.append(None)
            continue
        order = []
        inversions = []
        inverted = False
        while True:
            if order:
                endpoints = []
                for pin, polarity in (("Q", False), ("Q_N", True)):
                    if netlist.net(order[-1], pin):
                        endpoints += netlist.scan_endpoints(netlist.net(order[-1], pin), inverted ^ polarity)
            else:
                endpoints = netlist.scan_endpoints(start, False)
            where = f"after {order[-1]}" if order else f"from {start}"
            if len(endpoints) != 1:
                found = ", ".join(name for _, name, _ in endpoints[:4]) or "nothing"
                problems.append(f"chain {index}: {len(endpoints)} scan loads {where} ({found})")
                chains.append(None)
                break
            kind, name, inverted = endpoints[0]
            if kind == "port":
                if name != f"scan_out[{index}]" or not order:
                    problems.append(f"chain {index}: reaches {name} {where}")
                    chains.append(None)
                else:
                    chains.append({"order": order, "inversions": inversions, "output_inverted": inverted})
                break
            if name in chained:
                problems.append(f"chain {index}: {name} is already on a chain")
                chains.append(None)
                break
            if FALLING_CELL.match(netlist.cells[name]):
                problems.append(f"chain {index}: {name} is a falling-edge cell, which this check does not model")
            chained.add(name)
            order.append(name)
            inversions.append(inverted)
    return chains, chained, problems


def check_controls(netlist, chains):
    problems = []
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        clocks = {}
        for name in chain["order"]:
            source, _ = netlist.source(netlist.net(name, "SCE"))
            if source != "scan_en":
                problems.append(f"chain {index}: SCE of {name} comes from {source}, not scan_en")
            clock, _ = netlist.source(netlist.net(name, "CLK"))
            clocks[clock] = clocks.get(clock, 0) + 1
        chain["clocks"] = clocks
        if set(clocks) != {CHAIN_CLOCKS[index]}:
            problems.append(f"chain {index}: clocked by {clocks}, expected {CHAIN_CLOCKS[index]} alone")
    return problems


def verilog_name(name):
    return f"\\{name} "


def write_probe(path, chains):
    lines = ["task automatic probe_cells(input int fd);"]
    for index, chain in enumerate(chains):
        for name in chain["order"]:
            lines.append(f"  $fdisplay(fd, \"{index} %b\", dut.{verilog_name(name)}.Q);")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def make_stimulus(lengths):
    longest = max(lengths)
    random_cycles = longest + RANDOM_MARGIN
    flush_cycles = longest + FLUSH_MARGIN
    generator = random.Random(SEED)
    rows = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(random_cycles)]
    rows += [[1] * CHAINS for _ in range(flush_cycles)]
    rows += [[0] * CHAINS for _ in range(flush_cycles)]
    phases = [("pattern", 0, random_cycles), ("ones", random_cycles, random_cycles + flush_cycles),
              ("zeros", random_cycles + flush_cycles, len(rows))]
    return rows, phases, random_cycles


def run(command, log_path, timeout, label, filter_line=None):
    start = time.monotonic()
    suppressed = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", cwd=ROOT)
        try:
            for line in process.stdout:
                log.write(line)
                if filter_line and filter_line(line):
                    suppressed += 1
                    continue
                print(f"  {line.rstrip()}", flush=True)
                if time.monotonic() - start > timeout:
                    raise subprocess.TimeoutExpired(command, timeout)
            process.wait(timeout=max(1, timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise CheckError(f"{label} timed out after {timeout} s (log {log_path})")
    if process.returncode != 0:
        raise CheckError(f"{label} exited with {process.returncode} (log {log_path})")
    say(f"{label} finished in {elapsed(start)}")
    return suppressed


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--db", type=Path, default=DEFAULT_DB, help="database to write the netlist from")
    parser.add_argument("--netlist", type=Path, help="use this netlist instead of writing one from --db")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run, in seconds")
    args = parser.parse_args()

    start = time.monotonic()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    cell_dir = pdk / "sky130_fd_sc_hd/verilog"
    macro_dir = pdk / "sky130_sram_macros/verilog"
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    for tool in ("iverilog", "vvp") + (() if args.netlist else (openroad,)):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on the path")
    for path in [cell_dir / "primitives.v", cell_dir / "sky130_fd_sc_hd.v", cell_dir / "sky130_fd_sc_hd__blackbox.v"] + \
            [macro_dir / f"{macro}.v" for macro in MACROS]:
        if not path.is_file():
            raise CheckError(f"missing {path}")

    # Write the netlist
    if args.netlist:
        netlist_path = args.netlist.resolve()
        if not netlist_path.is_file():
            raise CheckError(f"missing netlist {netlist_path}")
    else:
        database = args.db.resolve()
        if not database.is_file():
            raise CheckError(f"missing database {database}")
        netlist_path = out / "senlis_ifmux_scan.v"
        if netlist_path.exists():
            netlist_path.unlink()
        say(f"writing the netlist of {database}")
        environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist_path))
        command = [openroad, "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/scan_sim.tcl")]
        step = time.monotonic()
        result = subprocess.run(command, env=environment, cwd=out, capture_output=True, text=True,
                                timeout=args.timeout)
        (out / "netlist.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not netlist_path.is_file():
            raise CheckError(f"openroad failed with {result.returncode}, see {out / 'netlist.log'}")
        say(f"netlist written in {elapsed(step)}")

    # Trace the chains
    step = time.monotonic()
    say(f"reading {netlist_path}")
    directions = pin_directions([cell_dir / "sky130_fd_sc_hd__blackbox.v"] + [macro_dir / f"{m}.v" for m in MACROS])
    netlist = Netlist(netlist_path, directions)
    scan_cells = sorted(name for name, cell in netlist.cells.items() if SCAN_CELL.match(cell))
    say(f"{len(netlist.cells)} cells, {len(scan_cells)} scan flip-flops, parsed in {elapsed(step)}")
    chains, chained, problems = trace_chains(netlist)
    problems += check_controls(netlist, chains)
    unchained = [name for name in scan_cells if name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flip-flops on no chain, first {unchained[0]}")
    with open(out / "chains.txt", "w") as listing:
        for index, chain in enumerate(chains):
            if chain is None:
                listing.write(f"chain {index}: not traced\n")
                continue
            listing.write(f"chain {index}: {len(chain['order'])} cells, clocks {chain['clocks']}\n")
            for position, name in enumerate(chain["order"]):
                listing.write(f"  {position} {name}{' inverted' if chain['inversions'][position] else ''}\n")
    for index, chain in enumerate(chains):
        if chain is not None:
            clock = ", ".join(chain["clocks"])
            say(f"chain {index:2d}: {len(chain['order']):4d} flip-flops on {clock}")
    if problems:
        for problem in problems:
            say(f"TRACE FAIL {problem}")
        raise CheckError(f"{len(problems)} tracing problems, order in {out / 'chains.txt'}")
    lengths = [len(chain["order"]) for chain in chains]
    say(f"traced {sum(lengths)} flip-flops on {CHAINS} chains, longest {max(lengths)}")

    # Prepare the run-time files
    rows, phases, probe_cycle = make_stimulus(lengths)
    (out / "stimulus.txt").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in rows))
    write_probe(out / "scan_probe.svh", chains)
    models = []
    for macro in MACROS:
        text = (macro_dir / f"{macro}.v").read_text()
        quiet, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text)
        # Declare the array ahead of its first use, which Icarus requires
        memory = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", quiet, re.M)
        anchor = re.search(r"^\s*output \[DATA_WIDTH-1:0\] dout1;\n", quiet, re.M)
        if count != 1 or memory is None or anchor is None or anchor.start() > memory.start():
            raise CheckError(f"{macro}: the model no longer has the expected layout")
        quiet = quiet[:anchor.end()] + memory.group() + quiet[anchor.end():memory.start()] + quiet[memory.end():]
        models.append(out / f"{macro}.v")
        models[-1].write_text(quiet)

    # Compile and simulate
    simulation = out / "scan_shift_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-I", str(out),
               "-o", str(simulation), str(cell_dir / "primitives.v"), str(cell_dir / "sky130_fd_sc_hd.v"),
               *map(str, models), str(netlist_path), str(ROOT / "tb/scan_shift_tb.sv")]
    say(f"compiling {len(netlist.cells)} cells with Icarus")
    run(command, out / "compile.log", args.timeout, "iverilog",
        filter_line=lambda line: "warning" in line.lower() and "timescale" in line.lower())
    response_path = out / "response.txt"
    probe_path = out / "probe.txt"
    for path in (response_path, probe_path):
        if path.exists():
            path.unlink()
    command = ["vvp", "-n", str(simulation), f"+stimulus={out / 'stimulus.txt'}", f"+response={response_path}",
               f"+probe={probe_path}", f"+cycles={len(rows)}", f"+probe_cycle={probe_cycle}"]
    say(f"shifting {len(rows)} cycles")
    warnings = run(command, out / "simulation.log", args.timeout, "simulation",
                   filter_line=lambda line: "WARNING: Writing and reading" in line)
    if warnings:
        say(f"{warnings} simultaneous read and write warnings of the macro models left in the log")

    # Compare every scan output with its delayed input
    responses = response_path.read_text().split() if response_path.is_file() else []
    if len(responses) != len(rows) or any(len(line) != CHAINS for line in responses):
        raise CheckError(f"response has {len(responses)} of {len(rows)} cycles")
    probes = {}
    for line in probe_path.read_text().splitlines() if probe_path.is_file() else []:
        index, value = line.split()
        probes.setdefault(int(index), []).append(value)
    failures = 0
    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'pattern':>8} {'ones':>5} {'zeros':>5} {'cells':>6}  result")
    for index, chain in enumerate(chains):
        length = lengths[index]
        column = CHAINS - 1 - index
        flip = int(chain["output_inverted"])
        verdicts = []
        notes = []
        for label, first, last in phases:
            bad = []
            for cycle in range(max(first, length), last):
                observed = responses[cycle][column]
                expected = str(rows[cycle - length][index] ^ flip)
                if observed != expected:
                    bad.append((cycle, observed, expected))
            verdicts.append("ok" if not bad else f"{len(bad)}")
            if bad:
                cycle, observed, expected = bad[0]
                notes.append(f"{label}: {len(bad)} wrong, first in cycle {cycle} ({observed}, expected {expected})")
        observed_cells = probes.get(index, [])
        wrong_cells = [position for position, value in enumerate(observed_cells)
                       if value != str(rows[probe_cycle - 1 - position][index] ^ int(chain["inversions"][position]))]
        if len(observed_cells) != length:
            notes.append(f"{len(observed_cells)} of {length} cells probed")
            verdicts.append("none")
        else:
            verdicts.append("ok" if not wrong_cells else f"{len(wrong_cells)}")
            if wrong_cells:
                position = wrong_cells[0]
                notes.append(f"{len(wrong_cells)} cells out of order, first {chain['order'][position]} at {position}")
        if notes:
            lags = [lag for lag in range(0, max(lengths) + RANDOM_MARGIN)
                    if all(responses[cycle][column] == str(rows[cycle - lag][index] ^ flip)
                           for cycle in range(lag, probe_cycle))]
            notes.append(f"pattern returns after {lags[0]} cycles" if lags else "pattern never returns")
        passed = not notes
        failures += not passed
        clock = CHAIN_CLOCKS[index]
        print(f"{index:>5} {clock:>8} {length:>6} {verdicts[0]:>8} {verdicts[1]:>5} {verdicts[2]:>5} "
              f"{verdicts[3]:>6}  {'PASS' if passed else 'FAIL'}", flush=True)
        for note in notes:
            print(f"      {note}")

    say(f"total time {elapsed(start)}")
    if failures:
        raise CheckError(f"{failures} of {CHAINS} chains failed")
    say(f"PASS: {CHAINS} chains, {sum(lengths)} flip-flops, longest {max(lengths)}, {len(rows)} shift cycles")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    except (OSError, subprocess.SubprocessError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
