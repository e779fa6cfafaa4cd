TILE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = bc7e_tile
export PLATFORM = asap7
export FLOW_LIB = $(PROJECT_ROOT)/flow/lib
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/setup.tcl

# corners
# The flow repairs both corners. Synthesis maps at the slow one.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/bc7e_tile.json))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(TILE_FLOW)/canonicalize.tcl
export SYNTH_SCRIPT = $(TILE_FLOW)/synth.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/bc7e_tile/func.sdc
# ABC maps for 800 ps and leaves the rest of the cycle to wires, scan setup and
# uncertainty. Given the whole cycle it rebuilds compare trees as ripple chains.
export ABC_CLOCK_PERIOD_IN_PS = 800
export ASAP7_USE_VT = LVT RVT SLVT
# The stock adder map (FAx1, HAxp5) and ABC's own pass give slow arithmetic at 1 GHz.
export ADDER_MAP_FILE =
# With -nordff no flip-flop moves into a table's read port, so registers stay where
# the RTL has them and keep their names (finish_partition before the anchor table).
export SYNTH_ARGS = -noabc -nordff
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan.tcl
export TILE_UTILIZATION = 58
export TILE_ASPECT = 1.15
export TILE_MARGIN = 1.08
export PIN_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/stitch.tcl

# clock tree
# Strong LVT buffers on M5 estimates keep insertion near 300 ps. The flow's repair
# after the tree is replaced by ours, which reads the constraints again.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export TILE_FLOW_SDC = $(PROJECT_ROOT)/constraints/bc7e_tile/func.sdc
# Every shift path between neighbours on one clock leaf has about 10 ps of hold
# slack, so a larger margin would put a buffer on each of them.
export HOLD_SLACK_MARGIN = 8
# Run T4 missed setup by 8.0 ps and slew by 41 ps (0.361 ns on a 72-load
# buffer) after detailed routing, against what the global route's parasitics
# showed, so repair after the global route keeps 15 ps and 20% of the slew
# limit in hand.
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 20

# reports
export SKIP_REPORT_METRICS = 1

# stage inputs that the stock rules don't list
ifneq ($(RESULTS_DIR),)
$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(TILE_FLOW)/canonicalize.tcl
$(RESULTS_DIR)/1_2_yosys.v: $(TILE_FLOW)/synth.tcl
$(RESULTS_DIR)/2_1_floorplan.odb: $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/scan.tcl $(FLOW_LIB)/scan.tcl $(TILE_FLOW)/setup.tcl
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(TILE_FLOW)/stitch.tcl $(FLOW_LIB)/scan.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(TILE_FLOW)/post_cts.tcl $(FLOW_LIB)/scan.tcl $(SDC_FILE)
endif
