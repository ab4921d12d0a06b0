# Senlis-IFMUX build

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/senlis_ifmux.toml
export TMPDIR := /tmp

.PHONY: all cases cases-check model-test bench function early ci signoff signoff-run own-checks clean

all: bench

# Reference model and vectors
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model

# RTL testbench and mutants through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

include flow/flow.mk

# Constraints and taps on the database that ci-place leaves
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/early

# Continuous integration
# The sign-off command's function checks (4 jobs) run beside the flow to placement and the checks on
# its result (4 threads), each target's output kept together in the log. The flow's own make runs one
# job at a time (-j 1), as its stages need.
.PHONY: ci ci-layout
ci:
	$(MAKE) --no-print-directory cases-check model-test xcheck reset-crossings four-carriers
	$(MAKE) --no-print-directory -j 2 --output-sync=target function ci-layout

ci-layout:
	$(MAKE) --no-print-directory -j 1 ci-place
	$(MAKE) --no-print-directory -j 1 xcheck-gate
	$(MAKE) --no-print-directory -j 1 early

# The relock and burst phases of the offgrid run, each alone
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
.PHONY: early-strobe early-strobe-build strobe-burst burst-sweep
early-strobe-build:
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module senlis_ifmux_tb -Irtl -Itb \
	  --Mdir build/early_strobe $(BENCH_FILES) tb/senlis_ifmux_tb.sv $(SRAM_MODELS) tb/sdlclkp_model.v > build/early_strobe.log 2>&1

early-strobe: early-strobe-build
	build/early_strobe/Vsenlis_ifmux_tb +test=early_strobe +period_ns=13.02 > build/early_strobe_run.log 2>&1; \
	status=$$?; grep "early_strobe\|BENCH" build/early_strobe_run.log; \
	test $$status -eq 0 && grep -q "BENCH PASS" build/early_strobe_run.log

strobe-burst: early-strobe-build
	build/early_strobe/Vsenlis_ifmux_tb +test=strobe_burst +period_ns=13.02 > build/strobe_burst_run.log 2>&1; \
	status=$$?; grep "strobe_burst\|BENCH" build/strobe_burst_run.log; \
	test $$status -eq 0 && grep -q "BENCH PASS" build/strobe_burst_run.log

# The burst phase for every last strobe from sample 1443 to 1500 and spacings of 1 to 4 cycles,
# judged against the outputs that the skipped samples leave undefined
burst-sweep: early-strobe-build
	$(PYTHON) scripts/burst_sweep.py

# The runs that need four carriers, built on a copy of the RTL whose CARRIERS is 4 by default
FOUR_CARRIER_DIR ?= build/four_carriers
FOUR_CARRIER_RUNS = due_order overflow_drain early_sweep reset_answer due_reenable gap_drain
.PHONY: four-carriers
four-carriers:
	mkdir -p $(FOUR_CARRIER_DIR)/rtl
	cp rtl/*.sv $(FOUR_CARRIER_DIR)/rtl/
	sed -i 's/^\(  parameter int CARRIERS = \)2$$/\14/' $(FOUR_CARRIER_DIR)/rtl/senlis_ifmux.sv
	grep -q "^  parameter int CARRIERS = 4$$" $(FOUR_CARRIER_DIR)/rtl/senlis_ifmux.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module senlis_ifmux_tb -I$(FOUR_CARRIER_DIR)/rtl -Itb \
	  --Mdir $(FOUR_CARRIER_DIR)/obj $(addprefix $(FOUR_CARRIER_DIR)/,$(BENCH_FILES)) tb/senlis_ifmux_tb.sv $(SRAM_MODELS) \
	  tb/sdlclkp_model.v > $(FOUR_CARRIER_DIR)/build.log 2>&1
	status=0; \
	for run in $(FOUR_CARRIER_RUNS); do \
	  $(FOUR_CARRIER_DIR)/obj/Vsenlis_ifmux_tb +test=$$run +period_ns=13.02 > $(FOUR_CARRIER_DIR)/$$run.log 2>&1 || status=1; \
	  grep "$$run: \|BENCH" $(FOUR_CARRIER_DIR)/$$run.log; \
	  grep -q "BENCH PASS" $(FOUR_CARRIER_DIR)/$$run.log || status=1; \
	done; \
	exit $$status

# Scan shift through every chain of the routed database
SCAN_DB ?= $(FINAL_RESULTS)/6_final.odb
.PHONY: scan-sim xcheck xcheck-gate
scan-sim:
	$(PYTHON) scripts/scan_sim.py --db $(SCAN_DB)

# No unknown control output after reset, on the RTL and on the synthesized netlist
xcheck:
	$(PYTHON) scripts/xcheck.py

xcheck-gate:
	$(PYTHON) scripts/xcheck.py --netlist $(FLOW_RESULTS)/1_2_yosys.v

# Reset-domain crossings on the RTL, on one clock and between the two, against
# tests/cases/reset_crossings.toml
.PHONY: reset-crossings
reset-crossings:
	$(PYTHON) scripts/reset_crossings.py

# Parasitic correlation against sign-off's extraction of the slow corner
SIGNOFF_RUN ?= build/signoff/senlis_ifmux
CORRELATION_DIR = $(FLOW_WORK)/correlation
CORRELATION_SPEF ?= $(SIGNOFF_RUN)/parasitics/ss_100C_1v60.spef
CORRELATION_SIGNOFF ?= $(SIGNOFF_RUN)/report.json
# The estimate is made on the final database, routed globally again without its wires, so that both
# sides time one netlist; the pin access and global route take 8 threads
CORRELATION_ESTIMATED_ODB ?= $(FINAL_RESULTS)/6_final.odb
CORRELATION_RUN = $(ORFS_MAKE) NUM_CORES=$(LATE_CORES) run RUN_SCRIPT=$(CURDIR)/scripts/correlation.tcl \
  CORRELATION_DIR=$(CORRELATION_DIR)

.PHONY: correlation
correlation:
	rm -rf $(CORRELATION_DIR)
	$(CORRELATION_RUN) RUN_LOG_NAME_STEM=correlation_extracted CORRELATION_STEP=extracted \
	  CORRELATION_ODB=$(FINAL_RESULTS)/6_final.odb CORRELATION_SPEF=$(abspath $(CORRELATION_SPEF))
	$(CORRELATION_RUN) RUN_LOG_NAME_STEM=correlation_estimated CORRELATION_STEP=estimated \
	  CORRELATION_ODB=$(CORRELATION_ESTIMATED_ODB)
	$(PYTHON) scripts/correlation.py $(CORRELATION_DIR) --logs $(FLOW_LOGS) --technology $(TECHNOLOGY_DIR)/technology.mk \
	  $(if $(CORRELATION_SIGNOFF),--signoff $(CORRELATION_SIGNOFF)) $(if $(CORRELATION_PATHS),--paths $(CORRELATION_PATHS))

# Sign-off: the flow from a clean checkout to GDS and the timing ECO on it, the sign-off command, then the
# project's own checks, all on the ECO's variant.
# The checks that read none of sign-off's results run beside it, their output kept in build/own_checks_beside.log;
# the clock tree and correlation reports read its extraction and run after it.
# Every step runs even when one before it fails, and the target fails if any did.
OWN_CHECKS_BESIDE = early-strobe strobe-burst four-carriers scan-sim xcheck xcheck-gate reset-crossings check-final
OWN_CHECKS_AFTER = clock-tree correlation
OWN_CHECKS = $(OWN_CHECKS_BESIDE) $(OWN_CHECKS_AFTER)
SIGNOFF_VARIANT = $(ECO_VARIANT)

signoff: eco
	status=0; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_BESIDE)" FINAL_VARIANT=$(SIGNOFF_VARIANT) \
	  > build/own_checks_beside.log 2>&1 & beside=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$beside || status=1; \
	cat build/own_checks_beside.log; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_AFTER)" FINAL_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	exit $$status

# Write the main figures into runs/signoff.csv, against which the command's record check holds later runs
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j 4 --record

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
