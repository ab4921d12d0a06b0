# Senlis-IFMUX flow settings

export DESIGN_NAME = senlis_ifmux
export DESIGN_NICKNAME = senlis_ifmux
export PLATFORM = sky130hd

export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
# Read the sources that design.json lists, in its order
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join('$(PROJECT_DIR)/' + name for name in json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export SDC_FILE = $(PROJECT_DIR)/constraints/senlis_ifmux.sdc

# Technology, generated from the kit by make technology
include $(TECHNOLOGY_DIR)/technology.mk
export CORNERS = slow fast typical

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 13020
# Leave adders to ABC: the full-adder cells form slow carry chains at the slow corner
export ADDER_MAP_FILE =
export SYNTH_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# Override the RTL's carrier count only for a trial synthesis
ifneq ($(CARRIERS),)
export VERILOG_TOP_PARAMS = CARRIERS $(CARRIERS)
endif

# Constraints
# Leave test_mode and scan_en free in the flow, so that shift paths are repaired with the functional ones
export TEST_PINS_FREE = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export FLOORPLAN_UTILIZATION = 44
# Outline fixed at RTL freeze, from the frozen netlist at 44% and 1.25:1
export FROZEN_DIE_AREA = 0 0 2825.32 2265.76
export FROZEN_CORE_AREA = 10.12 10.88 2815.20 2254.88
export FLOORPLAN_ASPECT = 1.25
export FLOORPLAN_MARGIN = 10
export MACRO_HALO = 10
export MACRO_CHANNEL = 60
export MACRO_OUTER_GAP = 50
export TAP_DISTANCE = 14
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
export MAX_ROUTING_LAYER = met4
export PIN_LAYER_SIDES = met3
export PIN_LAYER_NORTH = met2

# Placement
# Seed the global placement from the unit regions, with the high-fanout trees built on the seed
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_seed.tcl
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/place_release.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export FANOUT_TREE_LIMIT = 200
export FANOUT_TREE_BUFFER = sky130_fd_sc_hd__buf_8
export PLACE_DENSITY = 0.65
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree
# The fishbone hook builds the trunk, spine, ribs, taps and runs of core_clk, and leaves only the
# ring clock to the tree builder. The post-step balances the branches on a trial global route and
# repairs only after the SDC is read again with the tree built (cts_repair.tcl).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_fishbone.tcl
# Each run takes at most 16 sinks within 200 um along its rib, on one side of the rib and of any
# macro, and each rib driver at most 24 taps and gates. With 32 sinks over 300 um (run
# tree_rebuild3) the median sink slew was 0.223 ns at ss and 7,265 sinks were over 0.150 ns, on leaf
# nets of up to 590 um on met1 and met2, against the clock slew limit of 150 ps at tt.
export FISHBONE_GROUP = 16
export FISHBONE_SPAN = 200
export FISHBONE_RIB_LOADS = 24
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_fishbone_balance.tcl
export SENLIS_SDC = $(PROJECT_DIR)/constraints/senlis_ifmux.sdc
# Hold margin, from the loss of hold slack between the tree and sign-off's extraction in run
# clean_588489a, leaving out the scan paths behind the late clock leaf of u_ul_filter history_now:
# 8 endpoints at ff and 6 at tt lost more than 0.1 ns (0.184 at most), and global routing repairs
# them again
export HOLD_SLACK_MARGIN = 0.1
# Slew and capacitance margins in percent. In that run half of sign-off's slew misses were within
# 1.20 times the tree's placement estimate and a quarter within 1.11, but the worst were 3 to 6 times
# it, where routing detours round the SRAMs or through congestion, so only global routing sees them.
export SLEW_MARGIN_CTS = 10
export CAP_MARGIN_CTS = 10

# Layout of the SRAMs for the GDS
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# Routing
# Skip the stock repair after global routing, whose incremental routing took about 3 minutes for
# every 1,000 of the 130,000 nets. The hook repairs slew, capacitance and hold there instead.
export SKIP_INCREMENTAL_REPAIR = 1
# Sixty rounds to clear overflow, twice the stock thirty. At commit 7e93265 the thirty left 42 gcell
# edges over after falling steadily (121, 40, 30, 24, 17 and 11 reported at rounds 5 to 30), at the
# edge of the ring units' cluster and the read buffers by u_ul_hist0's pins.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
# Margins of the hook's repair. From global routing to sign-off in clean_588489a the worst loss of
# hold slack was 0.090 ns (tt), and the extraction was within 1.115 times the estimate for 99% of the
# pins over the slew limit.
export HOLD_SLACK_MARGIN_GRT = 0.1
export SLEW_MARGIN_GRT = 10
export CAP_MARGIN_GRT = 10
# Repair antennas once, in the hook, with a ratio margin
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Three rounds of antenna repair after detailed routing: in the clean run of bf90b00 the checks before
# rounds one to five found 80, 2, 2, 1 and 1 violations, each round a full detailed route of 8 to 10 minutes
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
