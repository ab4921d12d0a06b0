# Senlis-IFMUX

Senlis-IFMUX is a bidirectional digital IF-over-coax carrier multiplexer for
an in-building DAS remote, hardened as one flat sky130hd block with eight SRAM
macros and a 76.8 MHz core clock. In the uplink it interpolates up to four
carriers by four, mixes each to its frequency-plan offset and sums them into
one 15.36 Msps composite. In the downlink it equalizes the composite, mixes
each carrier down and decimates it by four. A register ring on its own
12.5 MHz clock configures it.

![Routed layout](runs/images/route_clean_588489a_small.png)

The specification is in `doc/`: the design and its budgets in
`doc/specification.rst`, ports and registers in `doc/interface.rst`, unit
interfaces in `doc/units.rst`, and the review table in `doc/design_review.rst`.

## Status

The block is not signed off. The RTL, the testbench, the reference model, the
constraints, the flow to GDS and the hand-off views are in place at
`CARRIERS` = 2, with scan, the fishbone clock tree, antenna repair and fill.
`make signoff` from a clean checkout of commit 588489a (run `clean_588489a`)
reached GDS and the verdict SIGNOFF OPEN. Setup, hold, slew, capacitance and
clock slew stay open in sign-off, and the project's clock tree, path
correlation and relock checks fail (runs/third_pass.rst). Every miss stands
in `signoff/pending` with its figure.

The RTL is frozen at commit 4244f9b: nothing under `rtl/` has changed since.
The outline was fixed from that netlist at 1.25:1 and 44% utilization (cells,
taps and macros over the core): a core of 2,805.08 by 2,244.00 um in a die of
2,825.32 by 2,265.76 um, 6,401,497 um2. The derivation is in the
specification's Floorplan section. Later RTL changes need a reason from a
report, a review or a failing test. Commits 8aa64cb and 177117a changed the
equalizer, the downlink mixer and the ring node for the two relock runs and
a reset-domain crossing (runs/rtl_fixes.rst). No layout of that RTL has been
made yet, so the layout figures below are still those of commit 4244f9b.

Bench figures come from the sign-off command's `bench`, `coverage` and
`mutants` checks, and layout figures from run `clean_588489a`, through the
sign-off command and the project's checks. `make eco` repairs the routed
database on extracted parasitics (runs/third_pass.rst), and is not yet part of
`make signoff`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Uplink latency, every carrier | at most 240 cycles, equal | 141.5 cycles, spread 0 | bench `workload` |
| Downlink latency, every carrier | at most 240 cycles, equal | 213.5 cycles, spread 0 | bench `workload` |
| Carrier interval, each direction | 20 cycles | 20 cycles | bench `workload` |
| Composite interval | 5 cycles | 5 cycles | bench `workload` |
| Stall cycles | 0 | 0 | bench `workload` |
| Relock after an early strobe | every output that no relock spans matches, from the fourth block after it at the latest | 659 of 659 compared outputs match at 40e9174 | `make early-strobe` |
| Relock after a strobe burst | every output that no relock spans matches, from the fourth block after it at the latest | 721 of 721 outputs before the burst and 16 of 16 of carrier 1 after it match at 40e9174, 232 of 232 bursts pass | `make strobe-burst`, `make burst-sweep` |
| Coverage | 90% of lines and branches | 99.9%, 99.8% at 40e9174 | signoff `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93%, 95% at 40e9174 | signoff `mutants` |
| Gate-level bench | every run on both netlists | 24 of 24 | signoff `gatesim` |
| Scan shift | all 17 chains | 17 pass, 8,509 flip-flops | `make scan-sim` |
| Cell count | about 38,000 | 114,919 at `CARRIERS` = 2, 177117a | synthesis `rtl_fixes` |
| Outline | 1.25:1 at 44% | core 2,805 x 2,244 um, die 2,825 x 2,266 um, 43.97% | `make check-final` |
| Setup at ss_100C_1v60 | met at 13.02 ns | WNS -0.255 ns, 7 endpoints | signoff `slack` |
| Hold at ss, tt and ff | met | WNS +0.042, -0.089, -0.055 ns; 5 endpoints at tt, 7 at ff | signoff `slack` |
| Clock insertion delay, skew | 3.5 ns, 0.6 ns | 3.926 ns, 1.056 ns | `make clock-tree` |
| Clock slew | 150 ps | 572 ps at tt on 64 of 8,509 clock pins | signoff `clocks` |
| Port register skew | 0.5 ns | 0.215 ns | signoff `clocks` |
| Static IR drop | 2.5% | 0.05% | signoff `ir` |
| Antenna | clean | clean | signoff `antenna` |
| Routing, LVS | clean | clean | signoff `routing`, `lvs` |
| DRC | clean | clean | signoff `drc` |
| Correlation, R and C | within 5% | R 0.971 to 1.001, C 0.993 to 1.014 on met1 to met4 | `make correlation` |
| Correlation, 200 worst paths | within 3% | 5.21% | `make correlation` |
| Stage WNS less margin against extracted | no better | no better at placement, tree and global route | `make correlation` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written, Liberty and SPEF at ss and ff only | `make views` |

## Running

The test command is `make ci`, which `.ci/run` calls. It regenerates the
model's vectors and compares them with the committed ones, runs the model's
tests and the four-state reset check on the RTL, runs the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, takes the flow
through global placement with its checks in both modes, runs the reset check
on the synthesized netlist and the sign-off command's early check on the
placed database, and holds the placed design to the floorplan and scan
targets. It took 21 minutes on 15 cores in a clean clone of commit 7eb7e5c,
beside other runs.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
sign-off command on it, and then runs the project's own checks, each even
when one before it fails. The checks that read none of the sign-off
command's results run beside it. It took 3 h 15 min for run `clean_588489a`
and runs outside CI.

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
| `make signoff` | All of the above from a clean checkout, then the sign-off command |
| `make views` | The hand-off views of the final database in `build/views/`: GDS, abstract LEF, netlist and SDC, and SPEF and Liberty at ss_100C_1v60 and ff_n40C_1v95, then their check |
| `make ci` | Everything that CI runs |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 with NumPy and
pytest, the sky130A kit with its SRAM macros (`$PDK_ROOT`), and the installed
`signoff` command, which is the project's sign-off. Its configuration is
`signoff/senlis_ifmux.toml`, which includes the specification's locked limits
in `signoff/senlis_ifmux.limits.toml`. Items that do not pass yet are listed
in `signoff/pending`.
