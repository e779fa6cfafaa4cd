FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at a fixed thread count.
NUM_CORES := 8
BUILD := build

# Stage dates follow content. A new checkout takes back the dates that its
# unchanged files had when build/ was made, so that only stages whose inputs
# changed are redone.
$(shell python3 scripts/restamp.py $(BUILD)/.stamps 1>&2)

# tile
TILE_BUILD := $(CURDIR)/$(BUILD)/bc7e_tile
TILE_RESULTS := $(TILE_BUILD)/results
# The routed tile after its ECO: what sign-off, the views and the checks read
TILE_FINAL := $(TILE_BUILD)/eco/results

# The platform sets DONT_USE_CELLS itself, so ours goes on make's command line.
# DFFHQx4 has no scan twin, and the scan flops stay usable so that repair can size them.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The tile's sources go on the command line too, read once. Make expands an
# exported variable again for every shell that it starts, so config.mk's own
# list ran its Python 27 times each time the flow's makefile was read, about
# 17 s of every stage.
TILE_VERILOG := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/bc7e_tile.json))

TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/bc7e_tile/config.mk \
	WORK_HOME=$(TILE_BUILD) \
	RESULTS_DIR=$(TILE_RESULTS) \
	LOG_DIR=$(TILE_BUILD)/logs \
	REPORTS_DIR=$(TILE_BUILD)/reports \
	OBJECTS_DIR=$(TILE_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES='$(TILE_VERILOG)' \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-detail-place tile-cts tile-route tile-final tile-eco tile-report tile-picture tile-check tile-early tile-grid FORCE

tile-synth: | $(BUILD)
	$(TILE_FLOW) synth

tile-floorplan: | $(BUILD)
	$(TILE_FLOW) floorplan

tile-place: | $(BUILD)
	$(TILE_FLOW) 3_3_place_gp

tile-detail-place: | $(BUILD)
	$(TILE_FLOW) place

tile-cts: | $(BUILD)
	$(TILE_FLOW) cts

tile-route: | $(BUILD)
	$(TILE_FLOW) route

tile-final: $(TILE_RESULTS)/6_final.odb

# The flow decides from its own files' dates whether anything is left to do.
$(TILE_RESULTS)/6_final.odb: FORCE | $(BUILD)
	$(TILE_FLOW) finish

FORCE:

# ECO on the routed tile, in a folder of its own; its final files are the
# tile's sign-off files.
TILE_ECO := $(TILE_BUILD)/eco
TILE_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/bc7e_tile/config.mk \
	WORK_HOME=$(TILE_ECO) \
	RESULTS_DIR=$(TILE_ECO)/results \
	LOG_DIR=$(TILE_ECO)/logs \
	REPORTS_DIR=$(TILE_ECO)/reports \
	OBJECTS_DIR=$(TILE_ECO)/objects \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES='$(TILE_VERILOG)' \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

tile-eco: $(TILE_ECO)/results/6_final.odb

$(TILE_ECO)/results/6_final.odb: $(TILE_RESULTS)/6_final.odb flow/bc7e_tile/eco.tcl flow/lib/scan.tcl \
  constraints/bc7e_tile/func.sdc flow/bc7e_tile/config.mk
	mkdir -p $(TILE_ECO)/results $(TILE_ECO)/logs $(TILE_ECO)/reports
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/bc7e_tile/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_PLACED=$(TILE_RESULTS)/3_place.odb ECO_RESULTS=$(TILE_ECO)/results
	cp $(TILE_ECO)/results/6_1_fill.sdc $(TILE_ECO)/results/6_final.sdc
	$(TILE_ECO_FLOW) do-6_report do-gds

TILE_STAGE ?= 3_3_place_gp

tile-report: | $(BUILD)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_$(TILE_STAGE) \
		REPORT_STAGE=$(TILE_STAGE) REPORT_SDC=2_floorplan.sdc

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

tile-picture: | $(BUILD)
	python3 flow/lib/picture.py $(TILE_RESULTS)/$(TILE_STAGE).def $(TILE_BUILD)/reports/$(TILE_STAGE).png \
		--lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

tile-check: | $(BUILD)
	python3 scripts/check_floorplan.py --def $(TILE_RESULTS)/$(TILE_STAGE).def --config flow/bc7e_tile/config.mk \
		--limits signoff/bc7e_tile.limits.toml

tile-early: | $(BUILD)
	signoff run signoff/bc7e_tile.toml --early $(TILE_RESULTS)/$(TILE_STAGE).odb

# Supply pins, the grid's connectivity and macro placement. The tile holds no macro.
tile-grid: | $(BUILD)
	GRID_ODB=$(TILE_RESULTS)/$(TILE_STAGE).odb openroad -no_init -exit -threads 1 flow/lib/check_grid.tcl

$(BUILD):
	mkdir -p $@

# Release run: both levels from a clean checkout to GDS, sign-off at both
# levels and the own checks. Phony, since signoff/ is also a folder.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

-include flow/bc7e/bc7e.mk

-include scripts/checks.mk

-include scripts/bench.mk

-include scripts/handoff.mk
