# Top level (bc7e): flow through OpenROAD-flow-scripts in place, tile views

TOP_BUILD ?= $(CURDIR)/build/bc7e
TILE_VIEW_DIR ?= $(CURDIR)/build/bc7e_tile/views
TILE_VIEWS := $(TILE_VIEW_DIR)/bc7e_tile.gds
# Runs repeat exactly only at a fixed thread count.
TOP_CORES ?= 8
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/bc7e/base

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
# RESULTS_DIR is given here, since the design's configuration adds stage
# inputs to the flow's rules only when it knows that folder.
TOP_FLOW := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/bc7e/config.mk \
  WORK_HOME=$(TOP_BUILD)/orfs RESULTS_DIR=$(TOP_RESULTS) NUM_CORES=$(TOP_CORES) TILE_VIEW_DIR=$(TILE_VIEW_DIR) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*"

.PHONY: top-synth top-floorplan top-place top-cts top-final top-early top-grid top-ir top-report top-picture \
  tile-views tile-floorplan-views

top-synth:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

top-floorplan: top-synth
	$(TOP_FLOW) floorplan
	cp -p $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

top-place: top-floorplan
	$(TOP_FLOW) place
	cp -p $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	cp -p $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc

top-cts: top-place
	$(TOP_FLOW) cts
	cp -p $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb

# Routed top, before its ECO. The copies keep the flow's dates, so that the
# ECO is redone only when the routed top changed.
top-route: top-cts $(TOP_BUILD)/routed.odb

$(TOP_BUILD)/routed.odb: FORCE
	$(TOP_FLOW) finish
	for ext in odb gds v spef sdc; do cp -p $(TOP_RESULTS)/6_final.$$ext $(TOP_BUILD)/routed.$$ext || exit 1; done

# ECO on the routed top (flow/bc7e/eco_repair.tcl, eco_route.tcl), in
# passes of repair sessions, one mode a session, each followed by the route
# step, the flow's final report and GDS. The last pass's files are what
# sign-off and the hand-off read.
TOP_ECO := $(TOP_BUILD)/eco
TOP_ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The port step delays the test-mode edge at shift_ph0_out by four buffers:
# 46.9 ps at FF and 89.9 ps at SS on routed P8, against output hold of
# 38.6 ps at FF on m_axis_tdata and input hold of -26.7 ps at FF on
# s_axis_tdata in capture before (flow/bc7e/eco_ports.tcl).
TOP_ECO_EDGE_BUFFERS := 4
TOP_ECO_EDGE_CELL := BUFx4_ASAP7_75t_L

# Slew repair in func shortens scan hops that the test modes then miss hold
# on, so the test modes' sessions run after each functional one.
TOP_ECO_TEST_STEPS := shift:slow shift:typical shift:fast capture:slow capture:typical capture:fast
TOP_ECO_STEPS := ports:fast clock:typical func:slow+fast $(TOP_ECO_TEST_STEPS) func:typical func:slow+fast $(TOP_ECO_TEST_STEPS)

# $(call top_eco_flow,folder): the flow in an ECO pass's own folder
top_eco_flow = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/bc7e/config.mk \
  WORK_HOME=$(1)/orfs RESULTS_DIR=$(1)/orfs/results/asap7/bc7e/base NUM_CORES=$(TOP_CORES) \
  TILE_VIEW_DIR=$(TILE_VIEW_DIR) DONT_USE_CELLS="$(TOP_ECO_DONT_USE)"

# $(call top_eco_pass,folder,input stem,steps,output stem,mend,upper,test hold margin,
#   functional hold margin,tile hold margin[,channel threshold])
# upper 1: the nets across a row of tiles are estimated as wires on
# ECO_UPPER_RC_LAYER in the repair sessions, their weak drivers upsized, and
# they are routed on ECO_UPPER_LAYERS in a session of their own
# (flow/bc7e/eco_upper.tcl) before the route step. The tile hold margin is
# hold uncertainty added at the tiles' clock pins in the repair sessions.
# The tenth argument, if given, is the channel step's slew threshold (ps).
# The eleventh, if given, is the test sessions' margin (ps) for the hold
# misses mended by hand, and with it the guard step also lists the pins on
# the guarded paths, so that a guarded net's other loads may be mended.
# The twelfth, if 1, clears the guard's dont_touch marks that earlier
# sessions stored with their databases (flow/bc7e/eco_repair.tcl).
# Taking 70% of M5's capacity for that route put half of the nets on M7 and
# sent the others along M4 in the south edge channel (490 um for a 150 um
# span, slew up to 1.39 ns in P9's third pass), so no capacity is taken now.
ECO_UPPER_LAYERS := M4-M7
ECO_UPPER_RC_LAYER := M5
ECO_UPPER_ADJUSTMENT :=
# Input ports whose chain of buffers counts with the nets across a row of
# tiles (flow/bc7e/eco_nets.tcl); none unless a pass names them
ECO_UPPER_PORTS :=
define top_eco_pass
	mkdir -p $(1)/orfs/results/asap7/bc7e/base
	previous=$(2).odb; index=0; \
	for step in $(3); do \
	  mode=$${step%%:*}; corners=$$(echo $${step#*:} | tr + ' '); index=$$((index + 1)); \
	  out=$(1)/$${index}_$${mode}_$$(echo $${step#*:} | tr + _).odb; \
	  $(call top_eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/bc7e/eco_repair.tcl RUN_LOG_NAME_STEM=eco_$$index \
	    ECO_MODE=$$mode ECO_CORNERS="$$corners" ECO_IN=$$previous ECO_OUT=$$out \
	    ECO_ROUTED=$(2).odb ECO_SPEF=$(2).spef ECO_REPORT=$(1)/$${index}_$$mode.rpt ECO_MEND=$(5) \
	    ECO_UPPER=$(6) ECO_TEST_HOLD_MARGIN=$(7) ECO_FUNC_HOLD_MARGIN=$(8) ECO_TILE_HOLD_MARGIN=$(9) \
	    ECO_UPPER_RC_LAYER=$(ECO_UPPER_RC_LAYER) \
	    ECO_EDGE_BUFFERS=$(TOP_ECO_EDGE_BUFFERS) ECO_EDGE_CELL=$(TOP_ECO_EDGE_CELL) \
	    ECO_CHANNEL_SLEW=$(or $(10),$(ECO_CHANNEL_SLEW)) ECO_CHANNEL_CELL=$(ECO_CHANNEL_CELL) CHANNEL_ROWS=$(CHANNEL_ROWS) \
	    ECO_GUARD=$(1)/guard_nets.txt ECO_GUARD_SLACK=$(ECO_GUARD_SLACK) \
	    $(if $(11),ECO_GUARD_PINS=$(1)/guard_pins.txt ECO_MEND_HOLD_MARGIN=$(11)) \
	    $(if $(12),ECO_GUARD_CLEAR=$(12)) \
	    ECO_ROOM=$(1)/port_room.txt ECO_UNHOLD_SETUP=$(ECO_UNHOLD_SETUP) ECO_UNHOLD_FLOOR=$(ECO_UNHOLD_FLOOR) \
	    ECO_SKEW_REGISTERS="$(ECO_SKEW_REGISTERS)" ECO_SKEW_CELL=$(ECO_SKEW_CELL) ECO_SKEW_SETUP=$(ECO_SKEW_SETUP) \
	    ECO_SKEW_MAX=$(ECO_SKEW_MAX) ECO_UPPER_PORTS="$(ECO_UPPER_PORTS)" \
	    > /dev/null || exit 1; \
	  previous=$$out; \
	done; \
	cp $$previous $(1)/repaired.odb
	if [ $(6) = 1 ]; then \
	  $(call top_eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/bc7e/eco_upper.tcl RUN_LOG_NAME_STEM=eco_upper \
	    ECO_IN=$(1)/repaired.odb ECO_OUT=$(1)/upper.odb ECO_ROUTED=$(2).odb ECO_UPPER_LAYERS=$(ECO_UPPER_LAYERS) \
	    ECO_UPPER_RC_LAYER=$(ECO_UPPER_RC_LAYER) ECO_UPPER_ADJUSTMENT="$(ECO_UPPER_ADJUSTMENT)" \
	    ECO_UPPER_PORTS="$(ECO_UPPER_PORTS)" > /dev/null || exit 1; \
	else cp $(1)/repaired.odb $(1)/upper.odb; fi
	rm -f $(1)/retry_*.odb; input=$(1)/upper.odb; \
	for attempt in 1 2 3; do \
	  $(call top_eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/bc7e/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$$attempt \
	    ECO_IN=$$input ECO_ROUTED=$(2).odb ECO_UPPER=$(6) ECO_RETRY=$(1)/retry_$$attempt.odb \
	    ECO_OUT=$(1)/orfs/results/asap7/bc7e/base/6_1_fill.odb ECO_DRC=$(1)/eco_drc.rpt \
	    ECO_UPPER_PORTS="$(ECO_UPPER_PORTS)" > /dev/null && break; \
	  if [ $$attempt = 3 ] || [ ! -f $(1)/retry_$$attempt.odb ]; then exit 1; fi; \
	  input=$(1)/retry_$$attempt.odb; \
	done
	cp $(2).sdc $(1)/orfs/results/asap7/bc7e/base/6_1_fill.sdc
	cp $(2).sdc $(1)/orfs/results/asap7/bc7e/base/6_final.sdc
	$(call top_eco_flow,$(1)) do-6_report do-gds
	for ext in odb gds v spef sdc; do cp $(1)/orfs/results/asap7/bc7e/base/6_final.$$ext $(4).$$ext || exit 1; done
endef

TOP_ECO_INPUTS := $(TILE_VIEWS) flow/bc7e/eco_repair.tcl flow/bc7e/eco_route.tcl flow/bc7e/eco_ports.tcl flow/bc7e/eco_upper.tcl \
  flow/bc7e/eco_nets.tcl $(wildcard constraints/bc7e/*.sdc) flow/bc7e/config.mk

.PHONY: top-route top-eco
top-eco: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/eco1.odb: $(TOP_BUILD)/routed.odb $(TOP_ECO_INPUTS)
	$(call top_eco_pass,$(TOP_ECO),$(TOP_BUILD)/routed,$(TOP_ECO_STEPS),$(TOP_BUILD)/eco1,0,0,5,5,0)

# Settings of the later passes
# The channel step's bands: 64 rows from y = 67.5 um in each channel beside
# the south tiles, and a BUFx12f repeater on each net across them whose far
# pin sees more than 256 ps (80% of the slew limit) at SS on the routed
# parasitics (flow/bc7e/eco_channels.tcl).
ECO_CHANNEL_SLEW := 256
ECO_CHANNEL_CELL := BUFx12f_ASAP7_75t_R
CHANNEL_ROWS := 64
# The guard step lists the nets of every functional path within this many ps
# of setup at SS, which the test modes' sessions then leave untouched.
ECO_GUARD_SLACK := 50
# The unhold step (flow/bc7e/eco_unhold.tcl): hold buffers off the
# functional input ports under ECO_UNHOLD_SETUP ps of setup at SS, while
# their hold in func and capture stays at ECO_UNHOLD_FLOOR ps or more.
ECO_UNHOLD_SETUP := 20
ECO_UNHOLD_FLOOR := 15
# The skew step (flow/bc7e/eco_repair.tcl): buffers ahead of the clock pin of
# each register named here, one at a time until setup at its data input
# reaches ECO_SKEW_SETUP ps at SS, within the hold and launch room. The
# names are patterns, with ? for the dollar sign.
ECO_SKEW_REGISTERS := u_distributor.s_axis_tready?_DFF_PN0_
ECO_SKEW_CELL := BUFx2_ASAP7_75t_R
ECO_SKEW_SETUP := 10
# at most this many buffers a register; four where empty
ECO_SKEW_MAX :=

# Second pass, on the first pass's routed result
# Run P9 took ten more passes to close (flow/bc7e/eco_p9.mk), each the answer
# to what sign-off found after the one before (runs/top_route.rst). This pass
# takes up at once what those passes settled:
# - the channel step first, on the routed parasitics alone (P9's fourth pass
#   took the slew misses on the nets across the south tiles from 92 to one);
# - the nets across a row of tiles routed on M4 to M7 in a session of their
#   own and estimated as M5 wires, their weak drivers upsized (P9's second
#   and third passes);
# - the functional session, then the guard and the test modes' sessions,
#   which leave every net of a functional path within ECO_GUARD_SLACK of
#   setup at SS untouched: so no later session takes back a test mode's hold
#   buffer (P9's fifth pass) and no test mode's buffer costs functional setup
#   (P9's second pass);
# - 15 ps of hold margin in the test modes and 10 ps in func, 10 ps more hold
#   uncertainty at the tiles' clock pins and at the registers behind the
#   tiles' outputs, the hold misses within 10 ps mended by hand, and the
#   guard's marks cleared in each session (P9's third, fourth, ninth and
#   tenth passes);
# - and, new with P10, the skew step ahead of the functional session: after
#   the first pass s_axis_tvalid missed setup by 15.0 ps at SS into
#   s_axis_tready's register, which no sizing mended, while the paths from
#   that register had 113 ps and its input hold 44.6 ps at FF.
TOP_ECO2 := $(TOP_BUILD)/eco2
TOP_ECO2_STEPS := channels:slow skew:slow+fast func:slow+fast guard:slow shift:fast capture:fast

$(TOP_BUILD)/eco2.odb: $(TOP_BUILD)/eco1.odb $(TOP_ECO_INPUTS) flow/bc7e/eco_channels.tcl
	$(call top_eco_pass,$(TOP_ECO2),$(TOP_BUILD)/eco1,$(TOP_ECO2_STEPS),$(TOP_BUILD)/eco2,1,1,15,10,10,,10,1)

# Third pass, on the second pass's routed result
# Sign-off's timing groups on P10 ECO2 found every hold met (+4.0 ps), one
# pin over the slew limit at SS (0.326 ns), setup -34.9 ps at SS on
# s_axis_tuser into port_open_q and -17.8 ps into s_axis_tready, and
# s_axis_tready's register 54.5 ps after the port registers' mean clock
# arrival at SS, over the 50 ps bar. The capture session had put two hold
# buffers on s_axis_tuser's net ahead of its fork (94 ps at SS), whose
# routed hold in capture then had 57.6 ps at FF, and the guard (paths within
# 50 ps) had not covered those paths. This pass runs P9's eleventh pass's
# room and unhold steps (hold buffers off the input ports under 20 ps of
# setup while 15 ps of hold stays in both modes), then the skew step, which
# now takes out the two buffers of the second pass and puts back at most
# one, then the functional session for the slew pin, the guard at 100 ps, so
# that no test-mode buffer goes on a path within two such buffers of setup,
# and the guarded test-mode sessions.
# Without the second pass's skew buffers s_axis_tvalid misses setup into
# s_axis_tready's register by about 50 ps at SS, since its path runs 250 um
# along the spine from the west edge on the lower layers (two runs of 110
# and 140 um, 86 and 114 ps), and one buffer is all that the port skew bar
# leaves. So the chains of buffers after s_axis_tvalid and s_axis_tuser are
# routed on the upper layers with the nets across a row of tiles.
TOP_ECO3 := $(TOP_BUILD)/eco3
TOP_ECO3_STEPS := room:fast unhold:slow+fast skew:slow+fast func:slow+fast guard:slow shift:fast capture:fast
# private: a prerequisite built in the same run keeps its own settings
$(TOP_BUILD)/eco3.odb: private ECO_GUARD_SLACK := 100
$(TOP_BUILD)/eco3.odb: private ECO_SKEW_MAX := 1
$(TOP_BUILD)/eco3.odb: private ECO_UPPER_PORTS := s_axis_tvalid s_axis_tuser

$(TOP_BUILD)/eco3.odb: $(TOP_BUILD)/eco2.odb $(TOP_ECO_INPUTS) flow/bc7e/eco_channels.tcl flow/bc7e/eco_unhold.tcl
	$(call top_eco_pass,$(TOP_ECO3),$(TOP_BUILD)/eco2,$(TOP_ECO3_STEPS),$(TOP_BUILD)/eco3,1,1,15,10,10,,10,1)

# What sign-off and the hand-off read: the last pass's result
TOP_LAST_ECO := eco3
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(TOP_LAST_ECO).odb
	for ext in odb gds v spef sdc; do cp -p $(TOP_BUILD)/$(TOP_LAST_ECO).$$ext $(TOP_BUILD)/final.$$ext || exit 1; done

# Routed top and the files that sign-off and the hand-off read
top-final: top-route
	$(MAKE) --no-print-directory top-eco

top-early: top-place
	signoff run signoff/bc7e.toml --early $(TOP_BUILD)/placed.odb

# Supply pins, the grid's connectivity and the placement of the tiles and the SRAM
top-grid: top-floorplan
	GRID_ODB=$(TOP_BUILD)/floorplan.odb GRID_MACROS="bc7e_tile 8 fakeram7_128x64 1" \
	  openroad -no_init -exit -threads 1 $(CURDIR)/flow/lib/check_grid.tcl

top-ir: top-place
	cd $(TOP_BUILD) && TOP_ODB=placed.odb BC7E_CONSTRAINTS=$(CURDIR)/constraints/bc7e TILE_VIEW_DIR=$(TILE_VIEW_DIR) \
	  PEAK_W_PER_MM2=1.7 openroad -no_init -exit $(CURDIR)/flow/bc7e/ir.tcl | tee ir.log

top-report: top-place
	for mode in func shift capture; do \
	  REPORT_MODE=$$mode TOP_ODB=$(TOP_BUILD)/placed.odb TILE_VIEW_DIR=$(TILE_VIEW_DIR) \
	  BC7E_CONSTRAINTS=$(CURDIR)/constraints/bc7e openroad -no_init -exit flow/bc7e/report.tcl \
	  > $(TOP_BUILD)/report_$$mode.log || exit 1; \
	done

top-picture: top-place
	ODB_FILE=$(TOP_BUILD)/placed.odb DEF_FILE=$(TOP_BUILD)/placed.def \
	  openroad -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
	python3 flow/lib/picture.py $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png --width 1600 \
	  --lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(TILE_VIEW_DIR)/bc7e_tile.lef

# Tile views for the top, one session for each corner, from the tile's final
# layout (TILE_FINAL)
TILE_BUILD := $(CURDIR)/build/bc7e_tile

tile-views: $(TILE_VIEWS)

$(TILE_VIEWS): $(TILE_FINAL)/6_final.odb flow/bc7e/tile_views.tcl \
  constraints/bc7e_tile/func.sdc
	mkdir -p $(TILE_VIEW_DIR)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner TILE_BUILD=$(TILE_BUILD) TILE_VIEW_DIR=$(TILE_VIEW_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  TILE_ODB=$(TILE_FINAL)/6_final.odb TILE_SDC=$(CURDIR)/constraints/bc7e_tile/func.sdc \
	  openroad -no_init -exit $(CURDIR)/flow/bc7e/tile_views.tcl || exit 1; \
	done
	cp $(TILE_FINAL)/6_final.gds $@

# Views of the floorplanned tile, with ideal clocks. Its outline, pins and
# grid are the routed tile's already, so the top's floorplan can be built on
# them (TILE_VIEW_DIR=$(TILE_FLOORPLAN_VIEWS)) while the tile is placed.
TILE_FLOORPLAN_VIEWS := $(TILE_BUILD)/floorplan_views

tile-floorplan-views:
	mkdir -p $(TILE_FLOORPLAN_VIEWS)
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner TILE_BUILD=$(TILE_BUILD) TILE_VIEW_DIR=$(TILE_FLOORPLAN_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  TILE_ODB=$(TILE_RESULTS)/2_floorplan.odb TILE_SDC=$(CURDIR)/constraints/bc7e_tile/func.sdc \
	  openroad -no_init -exit $(CURDIR)/flow/bc7e/tile_views.tcl || exit 1; \
	done
