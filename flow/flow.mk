# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
TECHNOLOGY_DIR := $(FLOW_WORK)/technology
FLOW_VARIANT ?= base
# Threads are pinned so that runs repeat exactly: four through the tree, eight for global routing
# and the final stages, twelve for detailed routing
FLOW_CORES = 4
LATE_CORES := 8
ROUTE_CORES := 12

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	TECHNOLOGY_DIR=$(TECHNOLOGY_DIR) NUM_CORES=$(FLOW_CORES) \
	$(if $(CARRIERS),CARRIERS=$(CARRIERS)) $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/senlis_ifmux/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/senlis_ifmux/$(FLOW_VARIANT)
FINAL_VARIANT ?= base
FINAL_RESULTS = $(FLOW_WORK)/results/sky130hd/senlis_ifmux/$(FINAL_VARIANT)

.PHONY: pin-map eco stage-eco eco-extract eco-finish views views-check views-corner technology synth synth-carriers floorplan place place-report ci-place check-floorplan check-final clock-tree \
	clock-branches cts grt route final final-image stage-cts stage-grt stage-route stage-final

# Technology set-up
technology: $(TECHNOLOGY_DIR)/technology.mk

$(TECHNOLOGY_DIR)/technology.mk: flow/scripts/make_technology.py
	python3 flow/scripts/make_technology.py $(TECHNOLOGY_DIR) --platform $(FLOW_HOME)/platforms/sky130hd
	touch $@

# Synthesis, with the cell count
synth: technology
	$(ORFS_MAKE) synth
	python3 flow/scripts/count_cells.py $(FLOW_RESULTS)/1_2_yosys.v

# Synthesize once for each carrier count, each in its own variant
synth-carriers:
	for count in 4 3 2; do \
	  $(MAKE) --no-print-directory synth FLOW_VARIANT=carriers$$count CARRIERS=$$count || exit 1; \
	done

# Floorplan and placement
floorplan: technology
	$(ORFS_MAKE) floorplan

place: technology
	$(ORFS_MAKE) place
	$(MAKE) --no-print-directory place-report

place-report:
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	QT_QPA_PLATFORM=offscreen $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_image.tcl \
	  RUN_LOG_NAME_STEM=3_place_image FLOW_PICTURES=$(FLOW_WORK)/pictures

# Continuous integration: through global placement, then the checks of each mode and the floorplan
ci-place: technology
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys do-1_synth
	python3 flow/scripts/count_cells.py $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS_MAKE) floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in func shift; do \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode MODE=$$mode || exit 1; \
	  grep -q "ci: $$mode: all checks passed" $(FLOW_LOGS)/ci_$$mode.log || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=3_3_place_gp

CHECK_STAGE ?= 3_place
CHECK_ODB ?= $(FLOW_RESULTS)/$(CHECK_STAGE).odb
check-floorplan:
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb
	grep -q "check_floorplan: all checks passed" $(FLOW_LOGS)/check_floorplan.log

# The same checks on the final database
check-final:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FINAL_RESULTS)/6_final.odb

# Clock insertion delay and skew at the slow corner, from sign-off's extraction on the final database
CLOCK_ODB ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(CURDIR)/build/signoff/senlis_ifmux/parasitics/ss_100C_1v60.spef
clock-tree:
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_$(notdir $(basename $(CLOCK_ODB))) \
	  CLOCK_ODB=$(CLOCK_ODB) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF))

# Arrival of each fishbone branch and route length of each clock net, with placement and, once
# routed, global-route parasitics
clock-branches:
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_branches.tcl RUN_LOG_NAME_STEM=clock_branches_$(notdir $(basename $(CLOCK_ODB))) \
	  CLOCK_ODB=$(CLOCK_ODB)

# Clock tree, routing and the final database, each after the stage before it

cts: place
	$(ORFS_MAKE) cts

grt: cts
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) $(FLOW_RESULTS)/5_1_grt.odb

route: grt
	$(ORFS_MAKE) NUM_CORES=$(ROUTE_CORES) route

final: route
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) finish
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory final-image

# Picture of the final layout
final-image:
	QT_QPA_PLATFORM=offscreen $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=6_final_image IMAGE_STAGE=6_final FLOW_PICTURES=$(FLOW_WORK)/pictures

# Restart at one stage from the saved database of the stage before it
stage-cts:
	$(ORFS_MAKE) do-cts

stage-grt:
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) do-5_1_grt

stage-route:
	$(ORFS_MAKE) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

stage-final:
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) do-finish
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) do-gds

# Timing ECO on the routed database: extraction at the three corners, repair and incremental routing in
# a variant of its own, then the final stages there. Each round after the first extracts the last
# one's routed result and repairs what its route left (setup or hold worse than the first repair,
# slew, capacitance and clock slew misses), routing the changed nets only; one more session checks
# the last round.
ECO_SOURCE ?= base
ECO_VARIANT ?= eco
# Six rounds at most: the first routes the whole block again, the second mends what that route left,
# the third mends the few nets the second's repair buffers left over the slew limit (run round3_2943646
# read 0 slew and 0 capacitance misses after a third round, where clean_246d5f9 left 8 slew pins
# after two), and the later ones what a round's own slew repair left (on run eco_382fb78 the
# third round repaired 36 pins near the limit and its route left 2 over it, 0.506 and 0.525 ns at ss;
# the fourth and fifth left 3 each, and a sixth round ran). A round that finds nothing to repair
# writes no database, and the rounds end there.
ECO_ROUNDS ?= 6
ECO_SOURCE_RESULTS = $(FLOW_WORK)/results/sky130hd/senlis_ifmux/$(ECO_SOURCE)
# The flow's stage logs, whose WNS less its margins sets the setup aim of eco.tcl
ECO_STAGE_LOGS = $(FLOW_WORK)/logs/sky130hd/senlis_ifmux/$(ECO_SOURCE)
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/senlis_ifmux/$(ECO_VARIANT)
ECO_DIR = $(FLOW_WORK)/eco/$(ECO_VARIANT)
ECO_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_RULES_slow = max
ECO_RULES_fast = min
ECO_RULES_typical = nom
ECO_EXTRACT_ODB ?= $(ECO_SOURCE_RESULTS)/6_final.odb
ECO_EXTRACT_NAME ?= source

# The three corners are extracted side by side, each in a session of its own, and
# each one's output is printed after all three have ended
eco-extract: technology
	mkdir -p $(ECO_DIR)
	pids=""; \
	for corner in slow fast typical; do \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=eco_extract_$(ECO_EXTRACT_NAME)_$$corner ECO_ODB=$(ECO_EXTRACT_ODB) \
	    ECO_RULES=$(ECO_RULES).$$( case $$corner in slow) echo $(ECO_RULES_slow);; fast) echo $(ECO_RULES_fast);; *) echo $(ECO_RULES_typical);; esac ).calibre \
	    ECO_SPEF=$(ECO_DIR)/$(ECO_EXTRACT_NAME)_$$corner.spef > $(ECO_DIR)/extract_$(ECO_EXTRACT_NAME)_$$corner.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast typical; do cat $(ECO_DIR)/extract_$(ECO_EXTRACT_NAME)_$$corner.out; done; \
	test $$status -eq 0 || { echo "eco-extract: an extraction of $(ECO_EXTRACT_NAME) failed"; exit 1; }

# The ECO runs again only when the content of its inputs has changed since the stamp that its last
# complete run wrote, so that a checkout of a later commit with the same RTL, constraints and flow keeps it.
# The inputs are named relative to the checkout, so that a checkout in another folder reads the same stamp.
ECO_INPUTS = $(patsubst $(CURDIR)/%,%,$(ECO_SOURCE_RESULTS)/6_final.odb $(ECO_SOURCE_RESULTS)/route.guide \
  $(ECO_SOURCE_RESULTS)/1_2_yosys.v $(ECO_SOURCE_RESULTS)/5_route.sdc) $(wildcard flow/scripts/eco*.tcl) flow/config.mk
ECO_STAMP = $(ECO_DIR)/inputs.md5

eco: final
	@if [ -f $(ECO_STAMP) ] && [ -f $(ECO_RESULTS)/6_final.odb ] && [ -f $(ECO_RESULTS)/6_final.gds ] \
	  && { echo "ECO_ROUNDS $(ECO_ROUNDS)"; md5sum $(ECO_INPUTS); } | cmp -s - $(ECO_STAMP); then \
	  echo "eco: inputs unchanged since the run that wrote $(ECO_STAMP), its results stand"; \
	else \
	  rm -f $(ECO_STAMP); \
	  $(MAKE) --no-print-directory stage-eco || exit 1; \
	  { echo "ECO_ROUNDS $(ECO_ROUNDS)"; md5sum $(ECO_INPUTS); } > $(ECO_STAMP); \
	fi

stage-eco: eco-extract
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE_RESULTS)/1_2_yosys.v $(ECO_SOURCE_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(MAKE) --no-print-directory eco-finish FLOW_VARIANT=$(ECO_VARIANT)

# Each round that ends, with its route and extraction, is listed in $(ECO_DONE) under a digest of the
# ECO's inputs. A run stopped between rounds (a session that ends) goes on from the round after the last
# one listed, while the inputs' content is the same; otherwise every round runs again.
ECO_DONE = $(ECO_DIR)/done_rounds.txt
eco-finish:
	key=$$({ echo "ECO_ROUNDS $(ECO_ROUNDS)"; md5sum $(ECO_INPUTS); } | md5sum | cut -d ' ' -f 1); \
	odb=$(ECO_SOURCE_RESULTS)/6_final.odb; guides=$(ECO_SOURCE_RESULTS)/route.guide; spef=$(ECO_DIR)/source; \
	first=1; ended=0; \
	if [ -f $(ECO_DONE) ] && [ "$$(head -n 1 $(ECO_DONE))" = "$$key" ] && [ $$(wc -l < $(ECO_DONE)) -gt 1 ]; then \
	  while read -r word number what; do \
	    [ "$$word" = round ] || continue; \
	    if [ "$$what" = database ]; then \
	      odb=$(ECO_DIR)/round$$number.odb; guides=$(ECO_DIR)/round$$number.guide; spef=$(ECO_DIR)/round$$number; \
	    else \
	      ended=1; \
	    fi; \
	    first=$$((number + 1)); \
	  done < $(ECO_DONE); \
	  for file in $$odb $$guides $${spef}_slow.spef $${spef}_fast.spef $${spef}_typical.spef $(ECO_DIR)/target.txt; do \
	    [ -f $$file ] || { echo "eco-finish: $$file is missing"; first=0; }; \
	  done; \
	  if [ $$first -gt 0 ]; then \
	    echo "eco-finish: rounds 1 to $$((first - 1)) stand, listed in $(ECO_DONE) for the same inputs"; \
	  fi; \
	else \
	  first=0; \
	fi; \
	if [ $$first -eq 0 ]; then \
	  rm -f $(ECO_DIR)/round* $(ECO_DIR)/target.txt; \
	  echo "$$key" > $(ECO_DONE); \
	  odb=$(ECO_SOURCE_RESULTS)/6_final.odb; guides=$(ECO_SOURCE_RESULTS)/route.guide; spef=$(ECO_DIR)/source; \
	  first=1; ended=0; \
	fi; \
	[ $$ended -eq 1 ] || for round in $$(seq $$first $$(($(ECO_ROUNDS) + 1))); do \
	  rm -f $(ECO_DIR)/round$$round.odb $(ECO_DIR)/round$$round.guide $(ECO_DIR)/round$$round.resume* $(ECO_DIR)/round$${round}_*; \
	  $(ORFS_MAKE) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_STAGE_LOGS=$(ECO_STAGE_LOGS) RUN_LOG_NAME_STEM=eco_$$round \
	    ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) ECO_ODB=$$odb ECO_GUIDES=$$guides \
	    ECO_SPEF_SLOW=$${spef}_slow.spef ECO_SPEF_FAST=$${spef}_fast.spef ECO_SPEF_TYPICAL=$${spef}_typical.spef \
	    ECO_TARGET=$(ECO_DIR)/target.txt \
	    ECO_OUT=$(ECO_DIR)/round$$round.odb ECO_GUIDES_OUT=$(ECO_DIR)/round$$round.guide \
	    ECO_RESUME_OUT=$(ECO_DIR)/round$$round.resume || exit 1; \
	  $(MAKE) --no-print-directory eco-resume ECO_ROUND=$$round || exit 1; \
	  if [ ! -f $(ECO_DIR)/round$$round.odb ]; then \
	    echo "round $$round none" >> $(ECO_DONE); \
	    break; \
	  fi; \
	  odb=$(ECO_DIR)/round$$round.odb; guides=$(ECO_DIR)/round$$round.guide; spef=$(ECO_DIR)/round$$round; \
	  $(MAKE) --no-print-directory eco-extract ECO_EXTRACT_ODB=$$odb ECO_EXTRACT_NAME=round$$round || exit 1; \
	  echo "round $$round database" >> $(ECO_DONE); \
	done; \
	cp $$odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) do-finish
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) do-gds
	$(MAKE) --no-print-directory final-image FLOW_VARIANT=$(FLOW_VARIANT)

# One later round of the ECO by itself, on the routed result and extraction of the round before it in
# $(ECO_DIR), then the extraction of its own result; make signoff does not run it. With ECO_ROUND one
# over ECO_ROUNDS the round only checks and writes no database. eco-round-finish then writes the
# variant's final database and GDS from the last round's result.
.PHONY: eco-round eco-round-finish
ECO_ROUND ?= 3
eco-round eco-round-finish: FLOW_VARIANT = $(ECO_VARIANT)
eco-round: technology
	@test $(ECO_ROUND) -gt 1 || { echo "eco-round: ECO_ROUND must be 2 or more"; exit 1; }
	@test -f $(ECO_DIR)/round$$(($(ECO_ROUND) - 1)).odb || { echo "eco-round: no round$$(($(ECO_ROUND) - 1)).odb in $(ECO_DIR)"; exit 1; }
	rm -f $(ECO_DONE) $(ECO_DIR)/round$(ECO_ROUND).odb $(ECO_DIR)/round$(ECO_ROUND).guide $(ECO_DIR)/round$(ECO_ROUND).resume*
	last=$(ECO_DIR)/round$$(($(ECO_ROUND) - 1)); \
	$(ORFS_MAKE) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_STAGE_LOGS=$(ECO_STAGE_LOGS) RUN_LOG_NAME_STEM=eco_$(ECO_ROUND) \
	  ECO_ROUND=$(ECO_ROUND) ECO_ROUNDS=$(ECO_ROUNDS) ECO_ODB=$$last.odb ECO_GUIDES=$$last.guide \
	  ECO_SPEF_SLOW=$${last}_slow.spef ECO_SPEF_FAST=$${last}_fast.spef ECO_SPEF_TYPICAL=$${last}_typical.spef \
	  ECO_TARGET=$(ECO_DIR)/target.txt \
	  ECO_OUT=$(ECO_DIR)/round$(ECO_ROUND).odb ECO_GUIDES_OUT=$(ECO_DIR)/round$(ECO_ROUND).guide \
	  ECO_RESUME_OUT=$(ECO_DIR)/round$(ECO_ROUND).resume
	$(MAKE) --no-print-directory eco-resume
	if [ -f $(ECO_DIR)/round$(ECO_ROUND).odb ]; then \
	  $(MAKE) --no-print-directory eco-extract FLOW_VARIANT=$(ECO_VARIANT) \
	    ECO_EXTRACT_ODB=$(ECO_DIR)/round$(ECO_ROUND).odb ECO_EXTRACT_NAME=round$(ECO_ROUND) || exit 1; \
	fi

# Route a round whose route stopped in a new session, as often as it writes a resume, four times at most
ECO_RESUMES = 4
.PHONY: eco-resume
eco-resume: FLOW_VARIANT = $(ECO_VARIANT)
eco-resume:
	stem=$(ECO_DIR)/round$(ECO_ROUND).resume; \
	for session in $$(seq 1 $$(($(ECO_RESUMES) + 1))); do \
	  [ -f $$stem.odb ] || exit 0; \
	  [ $$session -le $(ECO_RESUMES) ] || { echo "eco-resume: round $(ECO_ROUND) still stopped after $(ECO_RESUMES) sessions"; exit 1; }; \
	  for suffix in odb guide changed; do mv $$stem.$$suffix $$stem.in.$$suffix || exit 1; done; \
	  $(ORFS_MAKE) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_resume.tcl \
	    RUN_LOG_NAME_STEM=eco_$(ECO_ROUND)_resume$$session ECO_ROUND=$(ECO_ROUND) ECO_ROUNDS=$(ECO_ROUNDS) \
	    ECO_RESUME_IN=$$stem.in ECO_RESUME_OUT=$$stem \
	    ECO_OUT=$(ECO_DIR)/round$(ECO_ROUND).odb ECO_GUIDES_OUT=$(ECO_DIR)/round$(ECO_ROUND).guide || exit 1; \
	done

# Test of the resume on a routed database of the flow, in a variant of its own: the first route of a round
# stops on a pin by hand (eco_resume_probe.tcl), and eco-resume must route the written resume to 0
# violations and write the round's database
ECO_PROBE_VARIANT = resume_probe
ECO_PROBE_ODB ?= $(FLOW_RESULTS)/5_2_route.odb
ECO_PROBE_GUIDES ?= $(FLOW_RESULTS)/route.guide
ECO_PROBE_PIN ?= u_dl_equalizer/history\[51\]$$_DFFE_PN0P_/RESET_B
ECO_PROBE_DIR = $(FLOW_WORK)/eco/$(ECO_PROBE_VARIANT)
ECO_PROBE_LOGS = $(FLOW_WORK)/logs/sky130hd/senlis_ifmux/$(ECO_PROBE_VARIANT)
.PHONY: eco-resume-probe
eco-resume-probe: technology
	rm -rf $(ECO_PROBE_DIR)
	mkdir -p $(ECO_PROBE_DIR)
	PROBE_PIN='$(ECO_PROBE_PIN)' $(ORFS_MAKE) FLOW_VARIANT=$(ECO_PROBE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_resume_probe.tcl \
	  RUN_LOG_NAME_STEM=eco_resume_probe PROBE_ODB=$(ECO_PROBE_ODB) PROBE_GUIDES=$(ECO_PROBE_GUIDES) \
	  ECO_RESUME_OUT=$(ECO_PROBE_DIR)/round2.resume
	test -f $(ECO_PROBE_DIR)/round2.resume.odb
	$(MAKE) --no-print-directory eco-resume ECO_VARIANT=$(ECO_PROBE_VARIANT) ECO_ROUND=2
	test -f $(ECO_PROBE_DIR)/round2.odb
	grep -q "eco: round 2: the route of the changed nets left 0 violations" $(ECO_PROBE_LOGS)/eco_2_resume1.log
	@echo "eco-resume-probe: passed"

eco-round-finish:
	@test -f $(ECO_DIR)/round$(ECO_ROUND).odb || { echo "eco-round-finish: no round$(ECO_ROUND).odb in $(ECO_DIR)"; exit 1; }
	cp $(ECO_DIR)/round$(ECO_ROUND).odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) do-finish
	$(ORFS_MAKE) NUM_CORES=$(LATE_CORES) do-gds
	$(MAKE) --no-print-directory final-image FLOW_VARIANT=$(ECO_VARIANT)

# Slew repair of the ECO alone, on a routed database and its extraction, without routing.
# ECO_SLEW_SPEF is the path of the slow and fast SPEFs without the _slow.spef or _fast.spef ending.
ECO_SLEW_ODB ?= $(ECO_SOURCE_RESULTS)/6_final.odb
ECO_SLEW_GUIDES ?= $(ECO_SOURCE_RESULTS)/route.guide
ECO_SLEW_SPEF ?= $(ECO_DIR)/source
ECO_SLEW_SPEF_TYPICAL ?=
# The clock balance needs the typical extraction, so it is left out unless asked for
ECO_SLEW_CLOCK_BALANCE ?= 0
ECO_SLEW_DIR = $(FLOW_WORK)/eco/slew
.PHONY: eco-slew-check
eco-slew-check: technology
	mkdir -p $(ECO_SLEW_DIR)
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_STAGE_LOGS=$(ECO_STAGE_LOGS) RUN_LOG_NAME_STEM=eco_slew_check \
	  ECO_ROUND=1 ECO_STOP=slew ECO_CLOCK_BALANCE=$(ECO_SLEW_CLOCK_BALANCE) ECO_ODB=$(ECO_SLEW_ODB) ECO_GUIDES=$(ECO_SLEW_GUIDES) \
	  ECO_SPEF_SLOW=$(ECO_SLEW_SPEF)_slow.spef ECO_SPEF_FAST=$(ECO_SLEW_SPEF)_fast.spef \
	  ECO_SPEF_TYPICAL=$(ECO_SLEW_SPEF_TYPICAL) ECO_TARGET=$(ECO_SLEW_DIR)/target.txt \
	  ECO_OUT=$(ECO_SLEW_DIR)/slew.odb ECO_GUIDES_OUT=$(ECO_SLEW_DIR)/slew.guide
	grep -q "eco: round 1: stopped after the slew repair" $(FLOW_LOGS)/eco_slew_check.log

# Hand-off views of the final database
VIEWS_DIR = $(CURDIR)/build/views
VIEWS_WORK = $(FLOW_WORK)/views
VIEWS_ODB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_RUN ?=
# Report of the sign-off run on the same database, whose verdict the manifest gives
VIEWS_SIGNOFF ?= $(CURDIR)/build/signoff/senlis_ifmux/report.json
VIEWS_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
VIEWS_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS_CHECK_OUTPUT ?= ifc_ul_valid
VIEWS_CHECK_INPUT ?= ifc_dl_valid

# Sign-off's slow and fast corners take the Liberty of their role in the technology set-up, and the
# typical corner the kit's typical cells with the set-up's SRAM copies
VIEWS_SLOW = ss_100C_1v60
VIEWS_FAST = ff_n40C_1v95
VIEWS_TYPICAL = tt_025C_1v80
VIEWS_CORNERS = $(VIEWS_SLOW) $(VIEWS_FAST) $(VIEWS_TYPICAL)
VIEWS_ROLE_$(VIEWS_SLOW) = slow
VIEWS_RC_$(VIEWS_SLOW) = max
VIEWS_ROLE_$(VIEWS_FAST) = fast
VIEWS_RC_$(VIEWS_FAST) = min
VIEWS_ROLE_$(VIEWS_TYPICAL) = typical
VIEWS_RC_$(VIEWS_TYPICAL) = nom

# The set-up writes the SRAMs' typical model once for each of its corners under its own library name.
# A session reads one corner alone, so the slow copy serves the typical corner too.
VIEWS_TYPICAL_LIB_FILES = $(VIEWS_CELLS)$(VIEWS_TYPICAL).lib \
	$(foreach macro,$(VIEWS_MACROS),$(TECHNOLOGY_DIR)/macros/$(macro)_TT_1p8V_25C_slow.lib)

# The views' timing is read from the project's constraints in func, as sign-off reads them. The flow's
# copy was written with the test controls free, so it lacks their case analysis, and the project's file
# sources the sign-off command's sdc.tcl for its port budgets. Each mode's SDC is written resolved from
# a session of its own, so that it stands alone.
VIEWS_MODES = func shift

views: technology
	test -n "$(VIEWS_RUN)" || { echo "views: set VIEWS_RUN to the run that made $(VIEWS_ODB)"; exit 1; }
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/senlis_ifmux.gds
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_layout.tcl RUN_LOG_NAME_STEM=views_layout \
	  VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_DIR)
	$(PYTHON) flow/scripts/views_sdc.py constraints/senlis_ifmux.sdc $(VIEWS_WORK)/timing.sdc
	for mode in $(VIEWS_MODES); do \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_constraints.tcl RUN_LOG_NAME_STEM=views_constraints_$$mode \
	    VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_MODE=$$mode VIEWS_RUN=$(VIEWS_RUN) VIEWS_SDC=$(CURDIR)/constraints/senlis_ifmux.sdc \
	    VIEWS_SDC_OUT=$(VIEWS_DIR)/senlis_ifmux_$$mode.sdc || exit 1; \
	done
	for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory views-corner VIEWS_CORNER=$$corner || exit 1; \
	done
	mkdir -p $(VIEWS_DIR)/technology
	cp -r $(TECHNOLOGY_DIR)/. flow/scripts/make_technology.py $(VIEWS_DIR)/technology/
	$(PYTHON) flow/scripts/views_manifest.py $(VIEWS_DIR) --run $(VIEWS_RUN) --database $(abspath $(VIEWS_ODB)) \
	  --signoff $(VIEWS_SIGNOFF)
	$(MAKE) --no-print-directory views-check

views-check:
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR) --slow $(VIEWS_SLOW) --fast $(VIEWS_FAST) --typical $(VIEWS_TYPICAL) \
	  --work $(VIEWS_WORK) --output $(VIEWS_CHECK_OUTPUT) --input $(VIEWS_CHECK_INPUT)

# Extraction and Liberty of one corner, each in a session of its own
views-corner:
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_extract.tcl RUN_LOG_NAME_STEM=views_extract_$(VIEWS_CORNER) \
	  VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_RULES=$(VIEWS_RULES).$(VIEWS_RC_$(VIEWS_CORNER)).calibre \
	  VIEWS_SPEF=$(VIEWS_DIR)/senlis_ifmux_$(VIEWS_CORNER).spef
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$(VIEWS_CORNER) \
	  VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_CORNER=$(VIEWS_CORNER) VIEWS_ROLE=$(VIEWS_ROLE_$(VIEWS_CORNER)) \
	  TYPICAL_LIB_FILES="$(VIEWS_TYPICAL_LIB_FILES)" \
	  VIEWS_SDC=$(VIEWS_WORK)/timing.sdc VIEWS_SPEF=$(VIEWS_DIR)/senlis_ifmux_$(VIEWS_CORNER).spef \
	  VIEWS_LIB=$(VIEWS_WORK)/senlis_ifmux_$(VIEWS_CORNER).lib VIEWS_SRAM_PORTS=$(VIEWS_WORK)/sram_ports_$(VIEWS_CORNER).txt
	$(PYTHON) flow/scripts/views_liberty.py $(VIEWS_WORK)/senlis_ifmux_$(VIEWS_CORNER).lib $(VIEWS_DIR)/senlis_ifmux_$(VIEWS_CORNER).lib \
	  --corner $(VIEWS_CORNER) --cells $(VIEWS_CELLS)$(VIEWS_CORNER).lib --sram-ports $(VIEWS_WORK)/sram_ports_$(VIEWS_CORNER).txt \
	  --run $(VIEWS_RUN)

# Pin map of the integration notes, from the views' pin list
PIN_MAP = doc/integration_pins.rst
pin-map:
	test -n "$(RUN_NAME)" || { echo "pin-map: set RUN_NAME to the run that made the views"; exit 1; }
	$(PYTHON) scripts/pin_table.py $(VIEWS_DIR)/senlis_ifmux.pins.csv $(PIN_MAP) --run $(RUN_NAME) --grid $(VIEWS_DIR)/senlis_ifmux.grid.csv \
	  --latency $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(FLOW_LOGS)/views_timing_$(corner).log)

# Slew, capacitance and hold at each corner of one database, on placement or global-route
# parasitics, or on SPEF files given as CORNER=FILE pairs
REPORT_ODB ?= $(FLOW_RESULTS)/4_cts.odb
REPORT_PARASITICS ?= placement
REPORT_LABEL ?= $(firstword $(subst =, ,$(REPORT_PARASITICS)))
.PHONY: repair-report
repair-report: technology
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_report.tcl \
	  RUN_LOG_NAME_STEM=repair_report_$(notdir $(basename $(REPORT_ODB)))_$(REPORT_LABEL) \
	  REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_PARASITICS=$(REPORT_PARASITICS) REPORT_LABEL=$(REPORT_LABEL) REPORT_PINS=$(REPORT_PINS)

# Clock balance of the ECO alone, on a routed database and its extraction at ss, ff and tt.
# The file names default to sign-off's; set them to run_slow.spef and so on for an eco-extract of one.
CLOCK_TRIAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_TRIAL_SPEF ?= $(CURDIR)/build/signoff/senlis_ifmux/parasitics
CLOCK_TRIAL_SLOW ?= ss_100C_1v60.spef
CLOCK_TRIAL_FAST ?= ff_n40C_1v95.spef
CLOCK_TRIAL_TYPICAL ?= tt_025C_1v80.spef
CLOCK_TRIAL_NAME ?= eco_clock_trial
.PHONY: eco-clock-trial
eco-clock-trial: technology
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_trial.tcl RUN_LOG_NAME_STEM=$(CLOCK_TRIAL_NAME) \
	  ECO_ODB=$(CLOCK_TRIAL_ODB) ECO_SPEF_SLOW=$(CLOCK_TRIAL_SPEF)/$(CLOCK_TRIAL_SLOW) \
	  ECO_SPEF_FAST=$(CLOCK_TRIAL_SPEF)/$(CLOCK_TRIAL_FAST) ECO_SPEF_TYPICAL=$(CLOCK_TRIAL_SPEF)/$(CLOCK_TRIAL_TYPICAL)
