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
OUTPUTS = 400
CARRIERS = 2
REPORT = re.compile(r"grid [^:]*: output (\d+) of carrier (\d+)(.*)")
FIRST_GRID = re.compile(r"grid from sample 0: (\d+) outputs checked")
LEFT_OUT = re.compile(r"relocks at samples \d+ to (\d+) .*: (\d+) outputs left out across it, "
                      r"(\d+) of disabled carriers, (\d+) checked")


def relocks(gap, last):
    # Every burst strobe and the late one after the pause break the 5-cycle grid
    return set(range(PAUSE_K, last + 1)) if gap != 5 else {PAUSE_K}


def samples(m, c):
    return 4 * m + c - 46, 4 * m + c


def spans(m, c, relock):
    first, newest = samples(m, c)
    return any(first <= r <= newest for r in relock)


def counts_expected(relock, last):
    before = spanning = disabled = checked = 0
    for c in range(CARRIERS):
        for m in range(OUTPUTS):
            first, newest = samples(m, c)
            if newest < PAUSE_K:
                before += 1
            elif spans(m, c, relock):
                spanning += 1
            elif first > last and c == 0 and m // 4 >= APPLY_BLOCK:
                disabled += 1
            elif first > last:
                checked += 1
    return [before], [(last, spanning, disabled, checked)]


def undefined(m, c, relock, gap, last):
    if spans(m, c, relock):
        return True

    # The strobe of the apply block's first sample comes early within the burst
    first, newest = samples(m, c)
    cut = 16 * APPLY_BLOCK - 1
    return 1 <= gap <= 3 and PAUSE_K < cut + 1 <= last and first <= cut <= newest


def run(binary, gap, last, log):
    with open(log, "w") as out:
        subprocess.run([str(binary), "+test=strobe_burst", "+period_ns=13.02",
                        f"+burst_gap={gap}", f"+burst_last={last}"],
                       stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    reported = [(int(m.group(1)), int(m.group(2)), m.group(3).strip()) for m in REPORT.finditer(text)]
    first_grid = [int(m.group(1)) for m in FIRST_GRID.finditer(text)]
    counts = [tuple(int(g) for g in m.groups()) for m in LEFT_OUT.finditer(text)]
    return "BENCH PASS" in text, reported, first_grid, counts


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
    runs = passed = 0
    defined = []
    for gap in [int(g) for g in args.gaps.split(",")]:
        for last in range(args.first, args.last + 1):
            ok, reported, first_grid, counts = run(args.binary, gap, last, args.out / f"gap{gap}_last{last}.log")
            relock = relocks(gap, last)

            # Hold the bench's counts of checked and left-out outputs against this rule
            expected_first, expected = counts_expected(relock, last)
            if first_grid != expected_first or counts != expected:
                defined.append((gap, last, -1, -1, f"bench counted {first_grid} {counts}, "
                                                   f"sweep expects {expected_first} {expected}"))
            runs += 1
            passed += ok
            if not ok:
                print(f"burst_sweep: gap {gap} last {last}: fails, {len(reported)} outputs reported", flush=True)
            for m, c, text in reported:
                if undefined(m, c, relock, gap, last):
                    text += " (the bench compared an output that no relock leaves defined)"
                defined.append((gap, last, m, c, text))
            if not ok and not reported:
                defined.append((gap, last, -1, -1, "failed without a reported output"))
        print(f"burst_sweep: gap {gap} done", flush=True)

    print(f"burst_sweep: {runs} runs, {passed} pass")
    for gap, last, m, c, text in defined:
        print(f"burst_sweep: gap {gap} last {last}: output {m} of carrier {c} {text}")
    if defined:
        print(f"burst_sweep: FAIL: {len(defined)} defined outputs wrong or late")
        sys.exit(1)
    print("burst_sweep: PASS: every output that the interface specification defines matches")


if __name__ == "__main__":
    main()
