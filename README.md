# Senlis-IFMUX

Senlis-IFMUX is a bidirectional digital IF-over-coax carrier multiplexer for
an in-building DAS remote, hardened as one flat sky130hd block with eight SRAM
macros and a 76.8 MHz core clock. In the uplink it interpolates up to four
carriers by four, mixes each to its frequency-plan offset and sums them into
one 15.36 Msps composite. In the downlink it equalizes the composite, mixes
each carrier down and decimates it by four. A register ring on its own
12.5 MHz clock configures it.

![Routed layout of run run28](runs/images/route_run28_small.png)

The specification is in `doc/`: the design and its budgets in
`doc/specification.rst`, ports and registers in `doc/interface.rst`, unit
interfaces in `doc/units.rst`, the review table in `doc/design_review.rst`,
the integration notes in `doc/integration.rst` and the guide to the
technology set-up in `doc/technology_setup.rst`.

## Status

Release 1.2 is signed off. Its RTL is that of commit 81e1a0e, and its
layout is run `run28`, `make signoff` of commit 958b10b on 15 cores, which
gave
`SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
(runs/fourteenth_pass.rst). Run28's checkout took the build folder of run
`run27`, `make signoff` of commit 81e1a0e in a clean clone with an empty
home folder, with its tracked files dated before the results, so make took
the flow's stages to GDS as up to date. Their inputs have the same content
at 958b10b: the commits after 81e1a0e changed documents, checks, tests, the
ECO's scripts and the sign-off configuration's reasons. The ECO, the
sign-off command and the project's checks ran in run28.

- Setup slack is +0.231 ns at ss in `func` and +0.240 ns in `shift`. Hold
  slack is +0.202, +0.083 and +0.063 ns at ss, tt and ff.
- The ECO's fourth round left 0 slew and 0 capacitance misses, and its fifth
  found nothing to repair.
- `make clock-tree` passed: insertion delay 3.365 ns against the
  specification's 3.5 ns, skew 0.523 ns against its 0.6 ns.
- `make correlation` passed. The 200 worst paths are +2.56% in mean, and
  every stage's WNS less its margin lies at or under the extracted +0.231 ns.
- The project's checks beside the sign-off command passed: early-strobe,
  strobe-burst, four-carriers, scan-sim, xcheck on the RTL and the netlist,
  reset-crossings and check-final.

Test `gap_drain` (tb/README.rst) came after run28's commit, so run28 did not
run it. It reads a beat in the cycle in which an overflow discards a
carrier's last output before a gap, and it passes in `make ci` of b9b1005,
at two carriers in the sign-off command's bench and at four in
`make four-carriers`, with the same coverage and mutant figures as run28.

The RTL was frozen at commit 4244f9b. The changes after it, each for a
failing run, a review finding or a rule of the interface specification, are
recorded in runs/rtl_fixes.rst, runs/twelfth_pass.rst and
runs/thirteenth_pass.rst, with the test that failed before each. The outline
did not move: a core of 2,805.08 by 2,244.00 um in a die of 2,825.32 by
2,265.76 um, 6,401,497 um2, derived in the specification's Floorplan section.

The layout carries no ECO or metal change of an earlier layout. Every ECO
script that run28 ran is the flow's own, in `flow/scripts`, run by
`make eco`.

Earlier runs are recorded in runs/ and listed in runs/README.md.

Every figure below comes from run28, through the sign-off command and the
project's checks, unless a row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Uplink latency, every carrier | at most 240 cycles, equal | 141.5 cycles, spread 0 | bench `workload` |
| Downlink latency, every carrier | at most 240 cycles, equal | 213.5 cycles, spread 0 | bench `workload` |
| Carrier interval, each direction | 20 cycles | 20 cycles | bench `workload` |
| Composite interval | 5 cycles | 5 cycles | bench `workload` |
| Stall cycles | 0 | 0 | bench `workload` |
| Relock after an early strobe | every output that no relock spans matches, from the fourth block after it at the latest | 659 of 659 compared outputs match | `make early-strobe` |
| Relock after a strobe burst | every output that no relock spans matches, from the fourth block after it at the latest | 721 of 721 outputs before the burst and 16 of 16 of carrier 1 after it match; 232 of 232 bursts pass (`make burst-sweep` at 958b10b) | `make strobe-burst`, `make burst-sweep` |
| Coverage | 90% of lines and branches | 99.9%, 99.8% | signoff `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | signoff `mutants` |
| Gate-level bench | every run on both netlists | every run passes (24 of 24 items) | signoff `gatesim` |
| Scan shift | all 17 chains | 17 pass, 9,684 flip-flops, longest 574 | `make scan-sim` |
| Cell count | about 38,000 | 118,112 (112,971 logic cells) at `CARRIERS` = 2, synthesized | signoff `size` |
| Outline | 1.25:1 at 44% | core 2,805 x 2,244 um, die 2,825 x 2,266 um, 6,401,497 um2; 44.72% utilization of the netlist at the floorplan | signoff `goals`, `make check-final` |
| Setup at ss_100C_1v60 | met at 13.02 ns | WNS +0.231 ns in func, +0.240 ns in shift | signoff `slack` |
| Hold at ss, tt and ff | met | WNS +0.202, +0.083, +0.063 ns | signoff `slack` |
| Slew, capacitance | none over the limits | none at ss, tt or ff | signoff `electrical` |
| Power | | 149.0 mW | signoff `power` |
| Clock insertion delay, skew | 3.5 ns, 0.6 ns | 3.365 ns, 0.523 ns at ss over 9,185 sinks | `make clock-tree` |
| Clock slew | 150 ps | 140.9 ps at tt | signoff `clocks` |
| Port register skew | 0.5 ns | 0.268 ns | signoff `clocks` |
| Static IR drop | 2.5% | 0.27% (4.79 mV), fed at the met5 strap ends | signoff `ir` |
| Antenna | clean | clean | signoff `antenna` |
| Routing, LVS | clean | clean | signoff `routing`, `lvs` |
| DRC | clean | clean | signoff `drc` |
| Correlation, R and C | within 5% | R 0.968 to 1.001, C 0.991 to 1.012 on met1 to met4 (13,675 nets over 100 um) | `make correlation` |
| Correlation, 200 worst paths | within 3% | +2.56% in mean (-0.64% to +5.74%) on the ECO's database, estimated by a new global route | `make correlation` |
| Stage WNS less margin against extracted | no better | +0.182, +0.076, -0.161 ns at placement, tree and global route against +0.231 ns (met) | `make correlation` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written on run run28 (signed off) with pin and grid lists, SPEF and Liberty at ss, tt and ff, SDC for func and shift, the technology set-up and a manifest; their check passes | `make views` |

## Release 1.2

Release 1.2 hands off the ECO's database of run `run28` (see Status). Its
sign-off verdict is
`SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.

The `--release` run on that database (`signoff run signoff/senlis_ifmux.toml
-D variant=eco -j 8 --release --out build/signoff/release`, after the
`--record` run, 22:22 to 23:03) printed `SIGNOFF PASS senlis_ifmux: 30
passed; not applicable: frozen, rebuilt, levels, faults`. Its `record` item
compared the figures with the record of the same run and passed (23 of
23).

`make views VIEWS_RUN=run28 FINAL_VARIANT=eco` wrote the hand-off folder
`build/views/` from that database in the run's checkout, and the views'
check passed. Its manifest gives the sign-off verdict (`PASS`),
`signed_off yes`, and `worktree modified`. The one change in that checkout
is `runs/signoff.csv`, which the sign-off command's `--record` had written
and which this repository now holds. `make pin-map RUN_NAME=run28` then
wrote the pin map, grid and clock latency tables of the integration notes
from those views. Each timing view is written in a session with its corner
alone. Sizes in bytes, from its manifest:

| File | Bytes |
|---|---|
| `senlis_ifmux.gds` (with the SRAM layouts) | 190,979,998 |
| `senlis_ifmux.lef` | 53,566 |
| `senlis_ifmux.v` | 24,462,595 |
| `senlis_ifmux.pins.csv` | 28,515 |
| `senlis_ifmux.grid.csv` | 297 |
| `senlis_ifmux_func.sdc` | 88,326 |
| `senlis_ifmux_shift.sdc` | 88,463 |
| `senlis_ifmux_ss_100C_1v60.lib` | 157,344 |
| `senlis_ifmux_tt_025C_1v80.lib` | 157,334 |
| `senlis_ifmux_ff_n40C_1v95.lib` | 157,337 |
| `senlis_ifmux_ss_100C_1v60.spef` | 159,821,996 |
| `senlis_ifmux_tt_025C_1v80.spef` | 158,333,265 |
| `senlis_ifmux_ff_n40C_1v95.spef` | 157,146,368 |
| `technology/` (set-up scripts, cell lists, layer RC table, SRAM views, `technology.mk`, `make_technology.py`) | 180,675 in 15 files |
| `MANIFEST` | 1,639 |

Release 1.1 handed off run `clean_6039362`, of the RTL before commit
a005c4e, which breaks the rules of the interface specification that the
changes after it mend (runs/twelfth_pass.rst, runs/thirteenth_pass.rst).
Release 1.2 replaces it, as release 1.1 replaced release 1.0.

## Running

The test command is `make ci`, which `.ci/run` calls. It regenerates the
model's vectors and compares them with the committed ones, runs the model's
tests, the four-state reset check on the RTL, the reset-crossing listing and
the four-carrier runs of the testbench, runs the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, takes the flow through
global placement with its checks in both modes, runs the reset check on the
synthesized netlist and the sign-off command's early check on the placed
database, and holds the placed design to the floorplan and scan targets. A
clean clone of commit b9b1005 passed it with an empty home folder in 21.4
minutes by the wall clock, beside run28's sign-off command. That is above
the 20-minute aim: the mutants and timing-driven global placement are most
of it.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
timing ECO on the final database, runs the sign-off command on the ECO's
variant, and then runs the project's own checks, each even when one before it
fails. The checks that read none of the sign-off command's results run beside
it. It runs outside CI. On 15 cores at the pinned thread counts, run27's
flow took 1 h 52 min from its start to GDS (13:52 to 15:44). In run28, which
found those stages up to date, the ECO's five rounds and its GDS took
1 h 53 min (19:32 to 21:25), the sign-off command with the checks beside it
53 min (21:25 to 22:18), and the checks after it 11 min (22:18 to 22:29).

| Target | What it does |
|---|---|
| `make cases`, `make cases-check` | Write the model's vectors into `tests/cases/`, or compare them |
| `make model-test` | The model's own tests |
| `make bench` | The testbench through the sign-off command |
| `make early-strobe` | The six single relocks of the offgrid run alone |
| `make strobe-burst` | The pause and the strobe burst of the offgrid run alone, one cycle apart |
| `make four-carriers` | The runs `due_order`, `overflow_drain`, `early_sweep`, `reset_answer`, `due_reenable` and `gap_drain` on a run-time copy of the RTL with `CARRIERS` = 4 |
| `make reset-crossings` | Every register with an asynchronous reset that takes data from another asynchronous reset of its clock, and every register, with or without a reset, that takes data from the other clock on a different reset, against the allowed list in `tests/cases/reset_crossings.toml` |
| `make burst-sweep` | The burst phase for every last strobe from sample 1443 to 1500 and 1 to 4 cycles between strobes |
| `make xcheck`, `make xcheck-gate` | No unknown control output after reset, on the RTL or the synthesized netlist (Icarus) |
| `make synth`, `make synth-carriers` | Synthesis with the cell count, at one or at every `CARRIERS` |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | The flow up to and through each stage |
| `make stage-cts`, `make stage-grt`, `make stage-route`, `make stage-final` | One stage again, from the saved database of the stage before it |
| `make scan-sim` | Scan shift through all 17 chains of the final netlist (Icarus) |
| `make clock-tree` | Insertion delay and skew of `core_clk` at ss over every flop and macro clock pin |
| `make clock-branches` | Arrival of each branch of the fishbone and route length of each clock net, at placement and global-route parasitics |
| `make check-final` | The outline fixed at RTL freeze, with the utilization it gives, macro places and orientation, pin sides, layers and scan chains of the final database |
| `make correlation` | Pre-route against extracted R, C and path delay, and each stage's WNS against the extracted one |
| `make eco`, `make stage-eco` | The ECO on the final database in variant `eco`, after the flow or from its saved result (`make eco` keeps the results of its last complete run while the content of its inputs matches the stamp that run wrote): extraction at three corners, clock pads and balance, repair (setup aimed at the flow's stage WNS less their margins, plus 0.03 ns) and a detailed route of the whole block, then `ECO_ROUNDS` - 1 more rounds (5 by default, ending early at a round with nothing to repair) that repair on the extraction of the last route and route only the nets they change, and pad and balance the tree again where it lies within 0.03 ns of its limits; each route runs `ECO_ROUTE_END_ITER` iterations (64, the router's own) and clears and routes again the nets of the violations it leaves, three times at most, before a later round routes the whole block and the first round routes on for 64 more iterations, and a route that stops on a pin without access point (DRT-1231) goes on in a new session (`make eco-resume`). Each round that ends is listed in `done_rounds.txt` of the ECO's folder under a digest of its inputs, and a run stopped between rounds goes on from the next round while that digest matches |
| `make eco-round`, `make eco-round-finish` | One later ECO round by itself (`ECO_ROUND`, `ECO_ROUNDS`) on the result of the round before it in variant `eco`, with its extraction, then the variant's final database and GDS from that round; `make signoff` does not run them |
| `make eco-resume` | Routes in a new session an ECO round whose route stopped, up to four times; `make eco` and `make eco-round` run it after each round |
| `make eco-resume-probe` | Test of the resume on a routed database of the flow: the first route of a round is stopped by hand on one pin, and the new session must route to 0 violations |
| `make signoff` | The flow and the ECO from a clean checkout, the sign-off command on the ECO's variant, then the project's own checks |
| `make views` | The hand-off views of the final database in `build/views/`: GDS, abstract LEF, netlist, pin list, SDC of each mode, SPEF and Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the technology set-up and a manifest, then their check |
| `make pin-map` | The pin map, grid and clock latency tables of the integration notes, from the views |
| `make repair-report` | Slew, capacitance and hold at each corner of one database |
| `make ci` | Everything that CI runs |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 with NumPy and
pytest, the sky130A kit with its SRAM macros (`$PDK_ROOT`), and the installed
`signoff` command, which is the project's sign-off. Its configuration is
`signoff/senlis_ifmux.toml`, which includes the specification's locked limits
in `signoff/senlis_ifmux.limits.toml`. Items that do not pass yet are listed
in `signoff/pending`.
