#!/usr/bin/env python3
"""Reset X check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# Rewrite two constructs that Icarus rejects, in the run-time copy only and each to an equivalent form
ICARUS_REWRITES = [
    ("config_sync.sv", r"decoded = held_write \? (\w+) : (\w+);",
     r"decoded = target_t'(held_write ? \1 : \2);"),
    ("dl_equalizer.sv", r"^(\s*)partial_sum <= group_sum;",
     r"\1for (int g = 0; g < 3; g++) partial_sum[g] <= group_sum[g];"),
    ("dl_equalizer.sv", r"^(\s*)partial_carry <= group_carry;",
     r"\1for (int g = 0; g < 3; g++) partial_carry[g] <= group_carry[g];"),
]


class CheckError(Exception):
    pass


def say(message):
    print(f"xcheck: {message}", flush=True)


def quiet_macro_models(macro_dir, out):
    models = []
    for macro in MACROS:
        source = macro_dir / f"{macro}.v"
        if not source.is_file():
            raise CheckError(f"missing {source}")
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", source.read_text())
        # Declare the array ahead of its first use, which Icarus requires
        memory = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        anchor = re.search(r"^\s*output \[DATA_WIDTH-1:0\] dout1;\n", text, re.M)
        if count != 1 or memory is None or anchor is None or anchor.start() > memory.start():
            raise CheckError(f"{macro}: the model no longer has the expected layout")
        text = text[:anchor.end()] + memory.group() + text[anchor.end():memory.start()] + text[memory.end():]
        models.append(out / f"{macro}.v")
        models[-1].write_text(text)
    return models


def rtl_copy(rtl_dir, out):
    design = json.loads((ROOT / "design.json").read_text())
    copy_dir = out / "rtl"
    if copy_dir.exists():
        shutil.rmtree(copy_dir)
    copy_dir.mkdir(parents=True)
    files = []
    for name in design["files"]:
        source = rtl_dir / Path(name).name
        if not source.is_file():
            raise CheckError(f"missing {source}")
        shutil.copy(source, copy_dir / source.name)
        files.append(copy_dir / source.name)
    rewritten = {}
    for name, pattern, replacement in ICARUS_REWRITES:
        path = copy_dir / name
        text, count = re.subn(pattern, replacement, path.read_text(), flags=re.M)
        if count:
            path.write_text(text)
            rewritten[name] = rewritten.get(name, 0) + count
    for name, count in rewritten.items():
        say(f"rewrote {count} line(s) of the copy of {name} for Icarus")
    return files


def run(command, log_path, timeout, label, show):
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", cwd=ROOT)
        lines = []
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip())
                if show(line):
                    print(f"  {line.rstrip()}", flush=True)
                if time.monotonic() - start > timeout:
                    raise subprocess.TimeoutExpired(command, timeout)
            process.wait(timeout=max(1, timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise CheckError(f"{label} timed out after {timeout} s (log {log_path})")
    if process.returncode != 0:
        for line in lines[-20:]:
            print(f"  {line}")
        raise CheckError(f"{label} exited with {process.returncode} (log {log_path})")
    say(f"{label} finished in {time.monotonic() - start:.1f} s")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder with the RTL files of design.json")
    parser.add_argument("--netlist", type=Path, help="simulate this gate-level netlist instead of the RTL")
    parser.add_argument("--out", type=Path, help="run folder (build/xcheck, or build/xcheck/gate for a netlist)")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run, in seconds")
    args = parser.parse_args()

    start = time.monotonic()
    out = (args.out or ROOT / ("build/xcheck/gate" if args.netlist else "build/xcheck")).resolve()
    out.mkdir(parents=True, exist_ok=True)
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    cell_dir = pdk / "sky130_fd_sc_hd/verilog"
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on the path")
    cell_models = [cell_dir / "primitives.v", cell_dir / "sky130_fd_sc_hd.v"]
    for path in cell_models:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    models = quiet_macro_models(pdk / "sky130_sram_macros/verilog", out)

    # Gather the design
    if args.netlist:
        netlist = args.netlist.resolve()
        if not netlist.is_file():
            raise CheckError(f"missing netlist {netlist}")
        design = [netlist]
        unit_delay = "#1"
        say(f"gate level: {netlist}")
    else:
        design = rtl_copy(args.rtl.resolve(), out)
        unit_delay = ""
        say(f"RTL: {len(design)} files from {args.rtl}")

    # Compile and simulate
    simulation = out / "xcheck_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DUNIT_DELAY={unit_delay}", "-s", "xcheck_tb",
               "-o", str(simulation), *map(str, cell_models + models + design), str(ROOT / "tb/xcheck_tb.sv")]
    if simulation.exists():
        simulation.unlink()
    run(command, out / "compile.log", args.timeout, "iverilog",
        show=lambda line: "error" in line.lower())

    # Run with the downlink sink idle in either state, since a stalled sink holds an unknown valid
    failed = []
    for ready in (0, 1):
        say(f"simulating with dl_m_axis_tready at {ready}")
        lines = run(["vvp", "-n", str(simulation), f"+sink_ready={ready}"], out / f"simulation_ready{ready}.log",
                    args.timeout, "simulation", show=lambda line: line.startswith("xcheck_tb:"))
        verdicts = [line for line in lines if line in ("xcheck_tb: PASS", "xcheck_tb: FAIL")]
        if verdicts != ["xcheck_tb: PASS"]:
            failed.append(f"dl_m_axis_tready at {ready}: {'unknown control output' if verdicts else 'no verdict'}")

    say(f"total time {time.monotonic() - start:.1f} s")
    if failed:
        raise CheckError(", ".join(failed))
    say("PASS: no control output unknown from reset through the run")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    except (OSError, subprocess.SubprocessError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
