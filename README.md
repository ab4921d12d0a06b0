# Senlis-IFMUX

Senlis-IFMUX is a bidirectional digital IF-over-coax carrier multiplexer for
an in-building DAS remote, hardened as one flat sky130hd block with eight SRAM
macros and a 76.8 MHz core clock. In the uplink it interpolates up to four
carriers by four, mixes each to its frequency-plan offset and sums them into
one 15.36 Msps composite. In the downlink it equalizes the composite, mixes
each carrier down and decimates it by four. A register ring on its own
12.5 MHz clock configures it.

![Routed layout](runs/images/route_clean_c99f0a7_small.png)

The specification is in `doc/`: the design and its budgets in
`doc/specification.rst`, ports and registers in `doc/interface.rst`, unit
interfaces in `doc/units.rst`, the review table in `doc/design_review.rst`,
the integration notes in `doc/integration.rst` and the guide to the
technology set-up in `doc/technology_setup.rst`.

## Status

The block is not signed off. Run `clean_c99f0a7` (`make final` in a clean
clone of commit c99f0a7, then the sign-off command on its final database)
meets setup and hold at every corner in both modes, with capacitance, DRC,
LVS, antenna, routing and IR drop clean. Its sign-off verdict was SIGNOFF
FAIL: the misses are slew (727 pins over 0.5 ns at ss), clock slew (186 ps
at tt against 150 ps) and the port registers' clock skew (0.502 ns against
0.5 ns), and the project's clock tree check misses both limits (3.615 ns and
1.006 ns), as does the layer C of the correlation check on met1, met3 and met4
(up to 1.089). The path correlation passes at +2.53%. The pending rows of the run before it were stale where this run
passed. Every miss now stands in `signoff/pending` with this run's figure
(runs/fourth_pass.rst).

`make signoff` now includes the timing ECO. Its detailed route is still a
full route of the block (runs/eco_incremental.rst), and no `make signoff` with
the ECO has yet reached a verdict.

The closing run `clean_f7e89e4` (`make signoff` in a clean clone of commit
f7e89e4, with one spine buffer for each fishbone rib and the layer C factors
solved again) reached detailed routing: setup +0.265 ns and hold +0.008 ns at
global route, 203 slew misses left by the repair there (307 on
`clean_c99f0a7`), and the clock tree at 3.606 ns and 0.687 ns skew at global
route (3.812 and 0.709 ns). Its ECO and sign-off step had not run when this
was written (runs/fifth_pass.rst), so the figures below are still those of
`clean_c99f0a7`.

The RTL was frozen at commit 4244f9b. Three changes followed, each for a
failing run or a review finding (runs/rtl_fixes.rst): the equalizer's early
strobe and the downlink mixer's strobe burst (8aa64cb), a synchronizer on
`xfer_busy` (177117a), and the downlink filter's recovery from a long burst
(8c383ae, 2be1462). The outline did not move: a core
of 2,805.08 by 2,244.00 um in a die of 2,825.32 by 2,265.76 um, 6,401,497 um2,
derived in the specification's Floorplan section.

Bench figures come from the sign-off command's `bench`, `coverage` and
`mutants` checks, and layout figures from run `clean_c99f0a7`, through the
sign-off command and the project's checks.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Uplink latency, every carrier | at most 240 cycles, equal | 141.5 cycles, spread 0 | bench `workload` |
| Downlink latency, every carrier | at most 240 cycles, equal | 213.5 cycles, spread 0 | bench `workload` |
| Carrier interval, each direction | 20 cycles | 20 cycles | bench `workload` |
| Composite interval | 5 cycles | 5 cycles | bench `workload` |
| Stall cycles | 0 | 0 | bench `workload` |
| Relock after an early strobe | every output that no relock spans matches, from the fourth block after it at the latest | 659 of 659 compared outputs match at 40e9174 | `make early-strobe` |
| Relock after a strobe burst | every output that no relock spans matches, from the fourth block after it at the latest | 721 of 721 outputs before the burst and 16 of 16 of carrier 1 after it match at 40e9174, 232 of 232 bursts pass | `make strobe-burst`, `make burst-sweep` |
| Coverage | 90% of lines and branches | 99.9%, 99.8% on run clean_c99f0a7 | signoff `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93%, 95% on run clean_c99f0a7 | signoff `mutants` |
| Gate-level bench | every run on both netlists | every run passes on run clean_c99f0a7 | signoff `gatesim` |
| Scan shift | all 17 chains | 17 pass, 8,509 flip-flops on run clean_588489a, not yet run on clean_c99f0a7 | `make scan-sim` |
| Cell count | about 38,000 | 115,464 (110,379 logic cells) at `CARRIERS` = 2 on run clean_c99f0a7 | signoff `size` |
| Outline | 1.25:1 at 44% | core 2,805 x 2,244 um, die 2,825 x 2,266 um, 6,401,497 um2 | signoff `goals` |
| Setup at ss_100C_1v60 | met at 13.02 ns | WNS +0.121 ns in func, +0.689 ns in shift | signoff `slack` |
| Hold at ss, tt and ff | met | WNS +0.291, +0.148, +0.078 ns | signoff `slack` |
| Slew, capacitance | none over the limits | slew 727 pins at ss (256 at tt, 30 at ff), capacitance none | signoff `electrical` |
| Power | | 149.5 mW | signoff `power` |
| Clock insertion delay, skew | 3.5 ns, 0.6 ns | 3.615 ns, 1.006 ns | `make clock-tree` |
| Clock slew | 150 ps | 186 ps at tt on 99 of 8,562 clock pins | signoff `clocks` |
| Port register skew | 0.5 ns | 0.502 ns, 7 of 179 port registers | signoff `clocks` |
| Static IR drop | 2.5% | 0.28%, fed at the met5 strap ends | signoff `ir` |
| Antenna | clean | clean | signoff `antenna` |
| Routing, LVS | clean | clean | signoff `routing`, `lvs` |
| DRC | clean | clean | signoff `drc` |
| Correlation, R and C | within 5% | R 0.968 to 1.001, C 1.042 to 1.089 on met1 to met4; C misses on met1, met3 and met4 | `make correlation` |
| Correlation, 200 worst paths | within 3% | +2.53% in mean | `make correlation` |
| Stage WNS less margin against extracted | no better | no better at placement, tree and global route | `make correlation` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written on run clean_c99f0a7 (commit 495228c, not signed off) with pin and grid lists, SPEF and Liberty at ss, tt and ff, SDC for func and shift, the technology set-up and a manifest; their check passes | `make views` |

## Running

The test command is `make ci`, which `.ci/run` calls. It regenerates the
model's vectors and compares them with the committed ones, runs the model's
tests and the four-state reset check on the RTL, runs the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, takes the flow
through global placement with its checks in both modes, runs the reset check
on the synthesized netlist and the sign-off command's early check on the
placed database, and holds the placed design to the floorplan and scan
targets. It took 38 minutes in a clean clone of commit 5063a91 with an empty home folder, beside
a detailed route on 12 threads, above the 20-minute aim: timing-driven global
placement takes 13 of them.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
timing ECO on the final database, runs the sign-off command on the ECO's
variant, and then runs the project's own checks, each even when one before it
fails. The checks that read none of the sign-off command's results run beside
it. It runs outside CI. The flow to GDS took 2 h 10 min for run
`clean_c99f0a7`, and the ECO's detailed route is still a full route.

| Target | What it does |
|---|---|
| `make cases`, `make cases-check` | Write the model's vectors into `tests/cases/`, or compare them |
| `make model-test` | The model's own tests |
| `make bench` | The testbench through the sign-off command |
| `make early-strobe` | The six single relocks of the offgrid run alone |
| `make strobe-burst` | The pause and the strobe burst of the offgrid run alone, one cycle apart |
| `make burst-sweep` | The burst phase for every last strobe from sample 1443 to 1500 and 1 to 4 cycles between strobes |
| `make xcheck`, `make xcheck-gate` | No unknown control output after reset, on the RTL or the synthesized netlist (Icarus) |
| `make synth`, `make synth-carriers` | Synthesis with the cell count, at one or at every `CARRIERS` |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | The flow up to and through each stage |
| `make stage-cts`, `make stage-grt`, `make stage-route`, `make stage-final` | One stage again, from the saved database of the stage before it |
| `make scan-sim` | Scan shift through all 17 chains of the final netlist (Icarus) |
| `make clock-tree` | Insertion delay and skew of `core_clk` at ss over every flop and macro clock pin |
| `make clock-branches` | Arrival of each branch of the fishbone and route length of each clock net, at placement and global-route parasitics |
| `make check-final` | Utilization, macro places and orientation, pin sides, layers and scan chains of the final database |
| `make correlation` | Pre-route against extracted R, C and path delay, and each stage's WNS against the extracted one |
| `make eco`, `make stage-eco` | Extraction at both corners, repair and incremental routing of the final database in variant `eco`, after the flow or from its saved result |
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
