# Senlis-IFMUX

Senlis-IFMUX is a bidirectional digital IF-over-coax carrier multiplexer for
an in-building DAS remote, hardened as one flat sky130hd block with eight SRAM
macros and a 76.8 MHz core clock. In the uplink it interpolates up to four
carriers by four, mixes each to its frequency-plan offset and sums them into
one 15.36 Msps composite. In the downlink it equalizes the composite, mixes
each carrier down and decimates it by four. A register ring on its own
12.5 MHz clock configures it.

![Routed layout of run clean_6039362](runs/images/route_clean_6039362_small.png)

The specification is in `doc/`: the design and its budgets in
`doc/specification.rst`, ports and registers in `doc/interface.rst`, unit
interfaces in `doc/units.rst`, the review table in `doc/design_review.rst`,
the integration notes in `doc/integration.rst` and the guide to the
technology set-up in `doc/technology_setup.rst`.

## Status

Commits a005c4e, 3597a3b, 23cbc49, c948d40 and 81e1a0e changed the RTL to
mend rules of the interface specification that release 1.1 broke: the order
of waiting downlink beats, also around a carrier disabled and enabled again
during a stall, an idle cycle in the drain after an egress overflow, the
history word of the last carrier after an early strobe at four carriers, the
tap set that an apply takes during a train's write-out, and the transfer's
crossings from either reset, including a core reset just after the core's
answer (design review F6 and F28 to F31, runs/twelfth_pass.rst and
runs/thirteenth_pass.rst). Each has a test that failed on the RTL before it
and passes on it. The layout run of this RTL, `run27`, is `make signoff` of commit 81e1a0e in a clean clone
with an empty home folder (its checkout took the later commits before the
ECO and the sign-off read them, up to 7760442). It gave
`SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
at 18:28 (runs/thirteenth_pass.rst). Setup slack is +0.231 ns at ss and hold
+0.063 ns at ff, static drop 0.27% (4.79 mV), power 149.0 mW. The project's
checks beside the command passed (early-strobe, strobe-burst, four-carriers,
scan-sim with 17 chains and 9,684 flip-flops, xcheck on the RTL and the
netlist, reset-crossings, check-final), and `make clock-tree` passed at
2.842 to 3.365 ns with 0.523 ns skew. `make correlation` had not ended when
this was written. The table below, the integration notes and the hand-off
views still give release 1.1's run. The ECO's removal of tree-stage pads
(60675e9) and its round list (22c0428) ran on run27 (design review F32), and
each of its routes runs the router's 64 iterations (F33).

The figures below are those of release 1.1, run `clean_6039362`, the
closing `make signoff` of commit 6039362, on the RTL before those changes.
It gave
`SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
after 5 h 5 min (runs/eleventh_pass.rst).

- The ECO reached 0 slew and 0 capacitance misses after its third round.
  Its fourth round found nothing to repair.
- `make clock-tree` passed. Insertion delay is 3.405 ns against the
  specification's 3.5 ns, and skew is 0.443 ns against its 0.6 ns.
- `make correlation` passed. The 200 worst paths are +1.99% in mean, and
  every stage margin is met against the extracted +0.200 ns.

Run `eco_382fb78_r6` (runs/tenth_pass.rst) also gave SIGNOFF PASS, with
setup at +0.364 ns. It was pieced together from several commits, so it is
not the closing run. Its rounds 4 to 6 led to the slew repair rules that
clean_6039362 applied from its first round (design review F27).

The project's checks beside the sign-off command passed: early-strobe,
strobe-burst, scan-sim, xcheck on the RTL and the netlist, and
check-final. The two after it passed: clock-tree and correlation.

Earlier runs are recorded in runs/ and listed in runs/README.md.
Eco_382fb78_r6 gave SIGNOFF PASS but was pieced together from several commits,
clean_7d1395d gave SIGNOFF PASS with the clock tree and one correlation
margin failing, clean_246d5f9 signed off OPEN on 8 slew pins, and
clean_00a4557 lost its build with the machine before its verdict.

The RTL was frozen at commit 4244f9b. Three changes followed, each for a
failing run or a review finding (runs/rtl_fixes.rst): the equalizer's early
strobe and the downlink mixer's strobe burst (8aa64cb), a synchronizer on
`xfer_busy` (177117a), and the downlink filter's recovery from a long burst
(8c383ae, 2be1462). The fourth is commit a005c4e, above. The outline did not move: a core
of 2,805.08 by 2,244.00 um in a die of 2,825.32 by 2,265.76 um, 6,401,497 um2,
derived in the specification's Floorplan section.

Bench, coverage and mutant figures come from the sign-off command's `bench`,
`coverage` and `mutants` checks in `make function` on commit 81e1a0e, with
the mended RTL. Layout figures come from run `clean_6039362` (release 1.1, on
the RTL before commit a005c4e), through the sign-off command and the
project's checks, unless a row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Uplink latency, every carrier | at most 240 cycles, equal | 141.5 cycles, spread 0 | bench `workload` |
| Downlink latency, every carrier | at most 240 cycles, equal | 213.5 cycles, spread 0 | bench `workload` |
| Carrier interval, each direction | 20 cycles | 20 cycles | bench `workload` |
| Composite interval | 5 cycles | 5 cycles | bench `workload` |
| Stall cycles | 0 | 0 | bench `workload` |
| Relock after an early strobe | every output that no relock spans matches, from the fourth block after it at the latest | 659 of 659 compared outputs match at 40e9174 | `make early-strobe` |
| Relock after a strobe burst | every output that no relock spans matches, from the fourth block after it at the latest | 721 of 721 outputs before the burst and 16 of 16 of carrier 1 after it match at 40e9174, 232 of 232 bursts pass | `make strobe-burst`, `make burst-sweep` |
| Coverage | 90% of lines and branches | 99.9%, 99.8% | signoff `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | signoff `mutants` |
| Gate-level bench | every run on both netlists | every run passes (24 of 24 items) | signoff `gatesim` |
| Scan shift | all 17 chains | 17 pass, 8,562 flip-flops, longest 513 | `make scan-sim` |
| Cell count | about 38,000 | 115,464 (110,379 logic cells) at `CARRIERS` = 2, synthesized | signoff `size` |
| Outline | 1.25:1 at 44% | core 2,805 x 2,244 um, die 2,825 x 2,266 um, 6,401,497 um2 | signoff `goals` |
| Setup at ss_100C_1v60 | met at 13.02 ns | WNS +0.200 ns in func, +1.170 ns in shift | signoff `slack` |
| Hold at ss, tt and ff | met | WNS +0.157, +0.088, +0.055 ns | signoff `slack` |
| Slew, capacitance | none over the limits | none at ss, tt or ff | signoff `electrical` |
| Power | | 148.2 mW | signoff `power` |
| Clock insertion delay, skew | 3.5 ns, 0.6 ns | 3.405 ns, 0.443 ns at ss (3.515 ns and 0.882 ns on clean_7d1395d) | `make clock-tree` |
| Clock slew | 150 ps | 139.2 ps at tt | signoff `clocks` |
| Port register skew | 0.5 ns | 0.456 ns | signoff `clocks` |
| Static IR drop | 2.5% | 0.28% (4.98 mV), fed at the met5 strap ends | signoff `ir` |
| Antenna | clean | clean | signoff `antenna` |
| Routing, LVS | clean | clean | signoff `routing`, `lvs` |
| DRC | clean | clean | signoff `drc` |
| Correlation, R and C | within 5% | R 0.968 to 1.001, C 0.992 to 1.010 on met1 to met4 (13,550 nets over 100 um) | `make correlation` |
| Correlation, 200 worst paths | within 3% | +1.99% in mean (-0.81% to +5.83%) on the ECO's database, estimated by a new global route | `make correlation` |
| Stage WNS less margin against extracted | no better | +0.051, +0.064, +0.165 ns at placement, tree and global route against +0.200 ns (met) | `make correlation` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written on run clean_6039362 (signed off, see Release 1.1) with pin and grid lists, SPEF and Liberty at ss, tt and ff, SDC for func and shift, the technology set-up and a manifest; their check passes | `make views` |

## Release 1.1

Release 1.1 hands off the ECO's database of run `clean_6039362`, the closing
`make signoff` of commit 6039362 (see Status). Its sign-off verdict is
`SIGNOFF PASS senlis_ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.

The `--release` run on that database (`signoff run signoff/senlis_ifmux.toml
-D variant=eco -j 8 --release --out build/signoff/release`, after the
`--record` run, 14:36 to 15:20) printed `SIGNOFF PASS senlis_ifmux: 30
passed; not applicable: frozen, rebuilt, levels, faults`. Its `record` item
compared the figures with the record of the same run and passed (23 of 23).

`make views VIEWS_RUN=clean_6039362 FINAL_VARIANT=eco` wrote the hand-off
folder `build/views/` from that database in the run's checkout, and the
views' check passed. Its manifest gives the sign-off verdict (`PASS`),
`signed_off yes`, and `worktree modified`. The one change in that checkout
is `runs/signoff.csv`, which the sign-off command's `--record` had written
and which this repository now holds. `make pin-map RUN_NAME=clean_6039362`
then wrote the pin map, grid and clock latency tables of the integration
notes from those views. Each timing view is written in a session with its
corner alone. Sizes in bytes, from its manifest:

| File | Bytes |
|---|---|
| `senlis_ifmux.gds` (with the SRAM layouts) | 187,318,738 |
| `senlis_ifmux.lef` | 53,566 |
| `senlis_ifmux.v` | 23,716,116 |
| `senlis_ifmux.pins.csv` | 28,515 |
| `senlis_ifmux.grid.csv` | 297 |
| `senlis_ifmux_func.sdc` | 88,374 |
| `senlis_ifmux_shift.sdc` | 88,511 |
| `senlis_ifmux_ss_100C_1v60.lib` | 157,350 |
| `senlis_ifmux_tt_025C_1v80.lib` | 157,338 |
| `senlis_ifmux_ff_n40C_1v95.lib` | 157,342 |
| `senlis_ifmux_ss_100C_1v60.spef` | 155,161,741 |
| `senlis_ifmux_tt_025C_1v80.spef` | 153,691,899 |
| `senlis_ifmux_ff_n40C_1v95.spef` | 152,499,689 |
| `technology/` (set-up scripts, cell lists, layer RC table, SRAM views, `technology.mk`, `make_technology.py`) | 180,705 in 15 files |
| `MANIFEST` | 1,651 |

Release 1.1 is of the RTL before commit a005c4e, so it breaks the five rules
that the commit mends (see Status).

Release 1.0 handed off run `clean_246d5f9`, which signed off OPEN on 8 slew
pins. Release 1.1 replaces it.

## Running

The test command is `make ci`, which `.ci/run` calls. It regenerates the
model's vectors and compares them with the committed ones, runs the model's
tests, the four-state reset check on the RTL, the reset-crossing listing and
the four-carrier runs of the testbench, runs the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, takes the flow through
global placement with its checks in both modes, runs the reset check on the
synthesized netlist and the sign-off command's early check on the placed
database, and holds the placed design to the floorplan and scan targets. A
clean clone of commit 031175f passed it with an empty home folder in 23.6
minutes by the wall clock, beside the flow's global route on 8 threads. That
is above the 20-minute aim: the mutants and timing-driven global placement are
most of it.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
timing ECO on the final database, runs the sign-off command on the ECO's
variant, and then runs the project's own checks, each even when one before it
fails. The checks that read none of the sign-off command's results run beside
it. It runs outside CI. For run `clean_246d5f9` it took 3 h 45 min on this
machine, beside the CI run for 22 minutes: 1 h 34 min to GDS, 1 h 29 min for
the ECO's two rounds and its GDS (the first round routes the whole block
again, the second only the nets it changes), 37 min for the sign-off command
and 5 min for the checks after it. The ECO now runs three rounds by default;
the later ones route only the nets they change. For run `clean_7d1395d` the
flow took 2 h to GDS, and `make signoff` on it took 2 h 57 min:

- about 2 h for the ECO and its GDS (the third round had nothing to repair)
- 46 min for the sign-off command
- 10 min for the checks after it

The ECO now runs up to six rounds, each ending the rounds when it finds
nothing to repair. On run `eco_382fb78` the first three rounds took about
2 h 10 min (03:33 to 05:45) and each later round 20 to 25 minutes with its
extraction, and the sign-off command and the checks after it took 57 min
(07:18 to 08:15). Run `clean_6039362`, the closing `make signoff` on 15
cores, took 5 h 5 min: 2 h 0 min to GDS, 2 h 16 min for the ECO's four
rounds and its GDS, 39 min for the sign-off command with the checks beside
it, and 10 min for the checks after it.

| Target | What it does |
|---|---|
| `make cases`, `make cases-check` | Write the model's vectors into `tests/cases/`, or compare them |
| `make model-test` | The model's own tests |
| `make bench` | The testbench through the sign-off command |
| `make early-strobe` | The six single relocks of the offgrid run alone |
| `make strobe-burst` | The pause and the strobe burst of the offgrid run alone, one cycle apart |
| `make four-carriers` | The runs `due_order`, `overflow_drain`, `early_sweep`, `reset_answer` and `due_reenable` on a run-time copy of the RTL with `CARRIERS` = 4 |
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
