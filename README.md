# Senlis-IFMUX

Senlis-IFMUX is a bidirectional digital IF-over-coax carrier multiplexer for
an in-building DAS remote, hardened as one flat sky130hd block with eight SRAM
macros and a 76.8 MHz core clock. In the uplink it interpolates up to four
carriers by four, mixes each to its frequency-plan offset and sums them into
one 15.36 Msps composite. In the downlink it equalizes the composite, mixes
each carrier down and decimates it by four. A register ring on its own
12.5 MHz clock configures it.

![Placed layout](runs/images/place_carriers2_small.png)

The specification is in `doc/`: the design and its budgets in
`doc/specification.rst`, ports and registers in `doc/interface.rst`, unit
interfaces in `doc/units.rst`, and the review table in `doc/design_review.rst`.

## Status

The RTL, the testbench, the reference model, the constraints and the flow
through detailed placement are in place at `CARRIERS` = 2. The block is not
signed off. The clock tree, routing, GDS and the full sign-off run in every
mode have not been run, and the cell count is about three times the plan's
estimate (runs/first_synthesis.rst).

Figures are from commit 45f23b6: the bench through `signoff run --only
bench,mutants`, and the placement run `head_c2` (runs/placement_trials.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Uplink latency, every carrier | at most 240 cycles, equal | 141.5 cycles, spread 0 | bench `workload` |
| Downlink latency, every carrier | at most 240 cycles, equal | 213.5 cycles, spread 0 | bench `workload` |
| Carrier interval, each direction | 20 cycles | 20 cycles | bench `workload` |
| Composite interval | 5 cycles | 5 cycles | bench `workload` |
| Stall cycles | 0 | 0 | bench `workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | signoff `mutants` |
| Cell count | about 38,000 | 113,944 at `CARRIERS` = 2 | synthesis `count_c2` |
| Outline | 1.25:1 at 44% | core 2,805 x 2,244 um, die 2,825 x 2,266 um | floorplan of `head_c2` |
| Setup at ss_100C_1v60, placed | within about 5% of 13.02 ns | WNS +0.314 ns, TNS 0 | `head_c2`, before the clock tree |
| Hold at ff_n40C_1v95, placed | met | WNS +0.162 ns | `head_c2`, before the clock tree |
| Clock insertion delay, skew | 3.5 ns, 0.6 ns | estimate 4.04 ns over this core, tree not built | `scripts/clock_tree_estimate.py` |
| Static IR drop | 2.5% | not run | |
| DRC, LVS, antenna | clean | not run | |

## Running

The test command is `make ci`, which `.ci/run` calls. It regenerates the
model's vectors and compares them with the committed ones, runs the model's
tests, runs the sign-off command's `lock`, `design`, `bench` and `mutants`
checks, takes the flow through global placement with its checks, runs the
sign-off command's early check on the placed database, and holds the placed
design to the floorplan and scan targets. It takes about an hour on 15
cores: the mutation check about 8 minutes, synthesis and global placement
about 15, and the floorplan check, which traces all 17 scan chains, about 25.

| Target | What it does |
|---|---|
| `make cases`, `make cases-check` | Write the model's vectors into `tests/cases/`, or compare them |
| `make model-test` | The model's own tests |
| `make bench` | The testbench through the sign-off command |
| `make synth`, `make synth-carriers` | Synthesis with the cell count, at one or at every `CARRIERS` |
| `make place` | The flow through detailed placement, with the timing report and the picture |
| `make ci` | Everything above that CI runs |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 with NumPy and
pytest, the sky130A kit with its SRAM macros (`$PDK_ROOT`), and the installed
`signoff` command, which is the project's sign-off. Its configuration is
`signoff/senlis_ifmux.toml`, which includes the specification's locked limits
in `signoff/senlis_ifmux.limits.toml`. Items that do not pass yet are listed
in `signoff/pending`.
