# Senlis-IFMUX

Senlis-IFMUX is a bidirectional digital IF-over-coax carrier multiplexer for
an in-building DAS remote, hardened as one flat sky130hd block with eight SRAM
macros and a 76.8 MHz core clock. In the uplink it interpolates up to four
carriers by four, mixes each to its frequency-plan offset and sums them into
one 15.36 Msps composite. In the downlink it equalizes the composite, mixes
each carrier down and decimates it by four. A register ring on its own
12.5 MHz clock configures it.

![Routed layout of run clean_f7e89e4](runs/images/route_clean_f7e89e4_small.png)

The specification is in `doc/`: the design and its budgets in
`doc/specification.rst`, ports and registers in `doc/interface.rst`, unit
interfaces in `doc/units.rst`, the review table in `doc/design_review.rst`,
the integration notes in `doc/integration.rst` and the guide to the
technology set-up in `doc/technology_setup.rst`.

## Status

The block is not signed off. The latest routed run, `clean_f7e89e4`
(`make signoff` in a clean clone of commit f7e89e4), reached GDS with setup
met at every corner and in both modes, DRC, LVS, antenna, routing and IR drop
clean. The ECO of `make signoff` stopped at its first step on that run (its
clock balance step did not know the per-rib spine buffers; fixed since in
commit 1a35961, not yet rerun), so the sign-off command ran on the flow's
final database without the ECO. Its verdict was SIGNOFF FAIL (26 checks
passed; failed: slack, clocks, electrical, record). The misses are hold at
tt (-0.007 ns on one port path), slew (624 pins over 0.5 ns at ss), one SRAM
read-data pin over its capacitance limit, and clock slew at tt (186.84 ps on
126 pins against 150 ps); `make clock-tree` misses both its limits at 3.503 ns
and 0.894 ns. The ECO repairs hold, slew and capacitance on the extracted
parasitics, and it has not yet run on this layout. Every miss stands in
`signoff/pending` with its figure, and runs/fifth_pass.rst holds the run.

The RTL was frozen at commit 4244f9b. Three changes followed, each for a
failing run or a review finding (runs/rtl_fixes.rst): the equalizer's early
strobe and the downlink mixer's strobe burst (8aa64cb), a synchronizer on
`xfer_busy` (177117a), and the downlink filter's recovery from a long burst
(8c383ae, 2be1462). The outline did not move: a core
of 2,805.08 by 2,244.00 um in a die of 2,825.32 by 2,265.76 um, 6,401,497 um2,
derived in the specification's Floorplan section.

Bench figures come from the sign-off command's `bench`, `coverage` and
`mutants` checks, and layout figures from run `clean_f7e89e4` (commit
f7e89e4, final database without the ECO), through the sign-off command and
the project's checks, unless a row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Uplink latency, every carrier | at most 240 cycles, equal | 141.5 cycles, spread 0 | bench `workload` |
| Downlink latency, every carrier | at most 240 cycles, equal | 213.5 cycles, spread 0 | bench `workload` |
| Carrier interval, each direction | 20 cycles | 20 cycles | bench `workload` |
| Composite interval | 5 cycles | 5 cycles | bench `workload` |
| Stall cycles | 0 | 0 | bench `workload` |
| Relock after an early strobe | every output that no relock spans matches, from the fourth block after it at the latest | 659 of 659 compared outputs match at 40e9174 | `make early-strobe` |
| Relock after a strobe burst | every output that no relock spans matches, from the fourth block after it at the latest | 721 of 721 outputs before the burst and 16 of 16 of carrier 1 after it match at 40e9174, 232 of 232 bursts pass | `make strobe-burst`, `make burst-sweep` |
| Coverage | 90% of lines and branches | passes on run clean_f7e89e4 (99.9%, 99.8% on run clean_c99f0a7) | signoff `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | passes on run clean_f7e89e4 (93%, 95% on run clean_c99f0a7) | signoff `mutants` |
| Gate-level bench | every run on both netlists | every run passes on run clean_f7e89e4 | signoff `gatesim` |
| Scan shift | all 17 chains | 17 pass, 8,562 flip-flops, longest 513 on run clean_f7e89e4 | `make scan-sim` |
| Cell count | about 38,000 | 115,464 (110,379 logic cells) at `CARRIERS` = 2 on run clean_f7e89e4 | signoff `size` |
| Outline | 1.25:1 at 44% | core 2,805 x 2,244 um, die 2,825 x 2,266 um, 6,401,497 um2 | signoff `goals` |
| Setup at ss_100C_1v60 | met at 13.02 ns | WNS +0.258 ns in func, +1.155 ns in shift | signoff `slack` |
| Hold at ss, tt and ff | met | WNS +0.019, -0.007, +0.026 ns; missed at tt on 2 of 17,883 endpoints | signoff `slack` |
| Slew, capacitance | none over the limits | slew 624 pins at ss (162 at tt), capacitance 1 pin (u_egress dout1[8], 41.1 fF) | signoff `electrical` |
| Power | | 148.3 mW | signoff `power` |
| Clock insertion delay, skew | 3.5 ns, 0.6 ns | 3.503 ns, 0.894 ns | `make clock-tree` |
| Clock slew | 150 ps | 186.84 ps at tt on 126 of 8,562 clock pins | signoff `clocks` |
| Port register skew | 0.5 ns | passes | signoff `clocks` |
| Static IR drop | 2.5% | passes (0.28% on run clean_c99f0a7, fed at the met5 strap ends) | signoff `ir` |
| Antenna | clean | clean | signoff `antenna` |
| Routing, LVS | clean | clean | signoff `routing`, `lvs` |
| DRC | clean | clean | signoff `drc` |
| Correlation, R and C | within 5% | R 0.968 to 1.001, C 0.993 to 1.008 on met1 to met4 (13,497 nets over 100 um) | `make correlation` |
| Correlation, 200 worst paths | within 3% | +1.29% in mean (-0.84% to +4.97%) | `make correlation` |
| Stage WNS less margin against extracted | no better | +0.051, +0.064, +0.165 ns at placement, tree and global route against +0.258 ns | `make correlation` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written on run clean_f7e89e4 (not signed off) with pin and grid lists, SPEF and Liberty at ss, tt and ff, SDC for func and shift, the technology set-up and a manifest; their check passes | `make views` |

## Release 1.0

Release 1.0 is not signed off. It hands off the best routed database, the
final database of run `clean_f7e89e4` (`make final` of commit f7e89e4 in a
clean clone, without the ECO), since the closing run's ECO stopped at its
first step and the tree's limits stay missed after the attempts that
`signoff/pending` lists.

`signoff run signoff/senlis_ifmux.toml -D variant=base -j 4 --release` on
that database printed `SIGNOFF FAIL senlis_ifmux (not signed off): 25 passed;
failed: routing, slack, clocks, electrical, record`. Its routing item ended
in an error (the rule check's router was killed, exit -9, with three large
jobs on the machine) and passed in the run beside it; its record item
compared with the record of run clean_588489a. The other misses are those of
the Status section.

`make views VIEWS_RUN=clean_f7e89e4` wrote the hand-off folder
`build/views/` from that database, and its check passed. Sizes in bytes, from
its manifest:

| File | Bytes |
|---|---|
| `senlis_ifmux.gds` (with the SRAM layouts) | 186,758,256 |
| `senlis_ifmux.lef` | 53,566 |
| `senlis_ifmux.v` | 23,696,684 |
| `senlis_ifmux.pins.csv` | 28,515 |
| `senlis_ifmux.grid.csv` | 297 |
| `senlis_ifmux_func.sdc` | 88,034 |
| `senlis_ifmux_shift.sdc` | 88,171 |
| `senlis_ifmux_ss_100C_1v60.lib` | 157,351 |
| `senlis_ifmux_tt_025C_1v80.lib` | 157,337 |
| `senlis_ifmux_ff_n40C_1v95.lib` | 157,341 |
| `senlis_ifmux_ss_100C_1v60.spef` | 154,474,661 |
| `senlis_ifmux_tt_025C_1v80.spef` | 153,043,736 |
| `senlis_ifmux_ff_n40C_1v95.spef` | 151,888,256 |
| `technology/` (set-up scripts, cell lists, layer RC table, SRAM views, `technology.mk`, `make_technology.py`) | 180,660 in 15 files |
| `MANIFEST` | 1,450 |

Open items, each with its figure in `signoff/pending`: hold at tt
(-0.007 ns), slew (624 pins at ss), capacitance (one SRAM read-data pin,
41.1 fF), clock slew at tt (186.84 ps on 126 pins), the clock tree's
insertion delay and skew (3.503 ns and 0.894 ns against 3.5 and 0.6 ns), and
the ECO's own stop on this layout. Both correlation results pass on this
run (runs/fifth_pass.rst). The ECO, with the fix of commit 1a35961, has not run on this layout.

## Running

The test command is `make ci`, which `.ci/run` calls. It regenerates the
model's vectors and compares them with the committed ones, runs the model's
tests and the four-state reset check on the RTL, runs the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, takes the flow
through global placement with its checks in both modes, runs the reset check
on the synthesized netlist and the sign-off command's early check on the
placed database, and holds the placed design to the floorplan and scan
targets. It passed in a clean clone of commit f7e89e4 with an empty home
folder, beside the flow's placement on four threads, in 51 minutes by the
wall clock, during which the machine's clock also jumped; the last reading
without such a jump was 38 minutes (commit 5063a91). Both are above the
20-minute aim: timing-driven global placement takes 13 minutes of it.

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
