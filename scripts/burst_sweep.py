#!/usr/bin/env python3
"""Burst sweep"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PAUSE_K = 16 * 90 + 1
APPLY_BLOCK = 91
REPORT = re.compile(r"after the burst.*: output (\d+) of carrier (\d+)(.*)")


def skipped_samples(gap, last):
    # Place the strobes: sample PAUSE_K late, the burst at gap cycles, then the 5-cycle grid
    strobes = {}
    cycle = 0
    for k in range(PAUSE_K, last + 1):
        strobes[cycle] = k
        cycle += gap
    cycle += 5 - gap
    for k in range(last + 1, last + 40):
        strobes[cycle] = k
        cycle += 5

    # Step the equalizer's take and replace rule
    active, index, waiting, waiting_k = False, 0, False, None
    skipped = []
    for now in range(cycle):
        strobe = now in strobes
        if (strobe or waiting) and (not active or index == 3):
            if strobe and waiting:
                skipped.append(waiting_k)
            waiting = False
            active, index = True, 0
            continue
        if strobe:
            if waiting:
                skipped.append(waiting_k)
            waiting, waiting_k = True, strobes[now]
        if active:
            active = index != 3
            index = (index + 1) % 4
    return skipped


def undefined(m, c, skipped, gap, last):
    newest = 4 * m + c
    if any(newest - 46 <= s <= newest for s in skipped):
        return True
    # The strobe of the apply block's first sample comes early within the burst
    late_sample = 16 * APPLY_BLOCK - 1
    return gap <= 3 and last > late_sample and newest - 39 <= late_sample <= newest


def run(binary, gap, last, log):
    with open(log, "w") as out:
        subprocess.run([str(binary), "+test=strobe_burst", "+period_ns=13.02",
                        f"+burst_gap={gap}", f"+burst_last={last}"],
                       stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    reported = [(int(m.group(1)), int(m.group(2)), m.group(3).strip()) for m in REPORT.finditer(text)]
    return "BENCH PASS" in text, reported


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", default=ROOT / "build/early_strobe/Vsenlis_ifmux_tb", type=Path)
    parser.add_argument("--out", default=ROOT / "build/burst_sweep", type=Path)
    parser.add_argument("--gaps", default="1,2,3,4")
    parser.add_argument("--first", type=int, default=PAUSE_K + 2)
    parser.add_argument("--last", type=int, default=1500)
    args = parser.parse_args()
    if not args.binary.exists():
        sys.exit(f"burst_sweep: FAIL: no {args.binary}, run make early-strobe-build")
    args.out.mkdir(parents=True, exist_ok=True)

    # Run every burst and judge each reported output
    runs = passed = only_undefined = 0
    defined = []
    for gap in [int(g) for g in args.gaps.split(",")]:
        for last in range(args.first, args.last + 1):
            ok, reported = run(args.binary, gap, last, args.out / f"gap{gap}_last{last}.log")
            skipped = skipped_samples(gap, last)
            wrong = [r for r in reported if not undefined(r[0], r[1], skipped, gap, last)]
            runs += 1
            passed += ok
            only_undefined += (not ok and not wrong and bool(reported))
            if not ok:
                print(f"burst_sweep: gap {gap} last {last}: fails, {len(reported)} reported, "
                      f"{len(wrong)} defined, last skipped sample {max(skipped) if skipped else 'none'}",
                      flush=True)
            if not ok and not reported:
                wrong.append((-1, -1, "failed without a reported output"))
            defined += [(gap, last) + w for w in wrong]
        print(f"burst_sweep: gap {gap} done", flush=True)

    print(f"burst_sweep: {runs} runs, {passed} pass, {only_undefined} fail only on undefined outputs")
    for gap, last, m, c, text in defined:
        print(f"burst_sweep: gap {gap} last {last}: output {m} of carrier {c} {text}")
    if defined:
        print(f"burst_sweep: FAIL: {len(defined)} defined outputs wrong or late")
        sys.exit(1)
    print("burst_sweep: PASS: every output that the interface specification defines matches")


if __name__ == "__main__":
    main()
