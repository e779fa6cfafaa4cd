# Own checks on the final layouts: what signoff does not measure

CHECK_BUILD := $(CURDIR)/$(BUILD)/checks
TOP_FINAL := $(CURDIR)/$(BUILD)/bc7e
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

# static IR
# Shift activity comes from the scan shift simulation of the final netlists
# (scan-shift), which dumps ten shift periods with random data in every
# chain. The eight tiles hold the same bits, so one tile's nets give the
# tile's activity. SHIFT_ACTIVITY=shift assumes 0.5 a shift on every net.
SHIFT_VCD := $(CHECK_BUILD)/shift/shift.vcd
SHIFT_ACTIVITY ?= $(SHIFT_VCD)
SHIFT_TILE_SCOPE ?= shift_tb/dut/u_tile_n0
SHIFT_TOP_SCOPE ?= shift_tb/dut
INSTANCE_POWER := openroad -no_init -exit -threads 1 scripts/power/instance_power.tcl
GRID_DROP := IR_LAYERS=$(CHECK_BUILD)/layers.tsv IR_LOAD=1.25 IR_SRAM_MW=2.0 IR_SOURCES=signoff/bc7e.toml \
  openroad -no_init -exit -threads 1 scripts/power/grid_drop.tcl

.PHONY: ir-power ir-shift ir-func vt-share floorplan-targets

ir-power:
	mkdir -p $(CHECK_BUILD)
	POWER_ODB=$(TILE_FINAL)/6_final.odb POWER_SPEF=$(TILE_FINAL)/6_final.spef POWER_CLOCK=clk \
	  POWER_SDC=constraints/bc7e_tile/shift.sdc POWER_ACTIVITY=$(SHIFT_ACTIVITY) POWER_SCOPE=$(SHIFT_TILE_SCOPE) \
	  POWER_TABLE=$(CHECK_BUILD)/tile_shift.tsv POWER_LAYERS=$(CHECK_BUILD)/layers.tsv $(INSTANCE_POWER) \
	  > $(CHECK_BUILD)/tile_shift_power.log
	POWER_ODB=$(TOP_FINAL)/final.odb POWER_SPEF=$(TOP_FINAL)/final.spef POWER_CLOCK=shift_ph0 \
	  POWER_LIBS="$(TILE_BUILD)/views/bc7e_tile_typical.lib $(SRAM_LIB)" \
	  POWER_SDC="constraints/bc7e/bc7e.sdc constraints/bc7e/shift.sdc" POWER_ACTIVITY=$(SHIFT_ACTIVITY) \
	  POWER_SCOPE=$(SHIFT_TOP_SCOPE) POWER_TABLE=$(CHECK_BUILD)/top_shift.tsv POWER_LAYERS=$(CHECK_BUILD)/top_layers.tsv \
	  $(INSTANCE_POWER) > $(CHECK_BUILD)/top_shift_power.log

ir-shift: ir-power
	for net in VDD VSS; do \
	  IR_ODB=$(TILE_FINAL)/6_final.odb IR_POWER=$(CHECK_BUILD)/tile_shift.tsv IR_MODE=shift IR_NET=$$net \
	    IR_OUT=$(CHECK_BUILD)/tile $(GRID_DROP) > $(CHECK_BUILD)/tile_shift_$$net.log || exit 1; \
	  IR_ODB=$(TOP_FINAL)/final.odb IR_POWER=$(CHECK_BUILD)/top_shift.tsv IR_TILE_POWER=$(CHECK_BUILD)/tile_shift.tsv \
	    IR_MODE=shift IR_NET=$$net IR_OUT=$(CHECK_BUILD)/top $(GRID_DROP) > $(CHECK_BUILD)/top_shift_$$net.log || exit 1; \
	done
	python3 scripts/power/total_drop.py --mode shift --tile $(CHECK_BUILD)/tile --top $(CHECK_BUILD)/top \
	  --views $(CHECK_BUILD)/views

# Functional power comes from each level's sign-off run, which a later run of
# the same level empties. A run given its own --out is named with
# TILE_SIGNOFF_OUT or TOP_SIGNOFF_OUT.
TILE_SIGNOFF_OUT ?= $(BUILD)/signoff/bc7e_tile
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/bc7e
ir-func: ir-power
	for net in VDD VSS; do \
	  IR_ODB=$(TILE_FINAL)/6_final.odb IR_POWER=$(TILE_SIGNOFF_OUT)/power/instances.tsv IR_MODE=func \
	    IR_NET=$$net IR_OUT=$(CHECK_BUILD)/tile $(GRID_DROP) > $(CHECK_BUILD)/tile_func_$$net.log || exit 1; \
	  IR_ODB=$(TOP_FINAL)/final.odb IR_POWER=$(TOP_SIGNOFF_OUT)/power/instances.tsv \
	    IR_TILE_POWER=$(TILE_SIGNOFF_OUT)/power/instances.tsv IR_MODE=func IR_NET=$$net \
	    IR_OUT=$(CHECK_BUILD)/top $(GRID_DROP) > $(CHECK_BUILD)/top_func_$$net.log || exit 1; \
	done
	python3 scripts/power/total_drop.py --mode func --tile $(CHECK_BUILD)/tile --top $(CHECK_BUILD)/top \
	  --views $(CHECK_BUILD)/views

# Vt mix and floorplan
vt-share:
	VT_TILE_ODB=$(TILE_FINAL)/6_final.odb VT_TOP_ODB=$(TOP_FINAL)/final.odb \
	  openroad -no_init -exit scripts/layout/vt_share.tcl

floorplan-targets:
	FLOORPLAN_TILE_START=$(TILE_RESULTS)/2_floorplan.odb FLOORPLAN_TILE=$(TILE_FINAL)/6_final.odb \
	  FLOORPLAN_TOP=$(TOP_FINAL)/final.odb openroad -no_init -exit scripts/layout/floorplan_targets.tcl

# Flat timing and clock latency
# A flat session peaks at about 11 GB, so the sessions run one at a time.
TIMING_OUT := $(CHECK_BUILD)/timing
TIMING_INPUTS := FLOW_HOME=$(FLOW_HOME) \
  TOP_NETLIST=$(TOP_FINAL)/final.v TOP_SPEF=$(TOP_FINAL)/final.spef \
  TILE_NETLIST=$(TILE_FINAL)/6_final.v TILE_SPEF=$(TILE_FINAL)/6_final.spef \
  TILE_VIEWS=$(TILE_BUILD)/views

.PHONY: timing-sessions flat-timing clock-latency timing-checks

timing-sessions:
	mkdir -p $(TIMING_OUT)
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    $(TIMING_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(TIMING_OUT) \
	      sta -no_init -exit scripts/timing/flat.tcl > $(TIMING_OUT)/flat_$${mode}_$$corner.log 2>&1; \
	  done; \
	done
	for level in tile top; do for mode in func shift capture; do for corner in slow fast; do \
	  $(TIMING_INPUTS) CLOCKS_LEVEL=$$level CLOCKS_MODE=$$mode CLOCKS_CORNER=$$corner CLOCKS_OUT=$(TIMING_OUT) \
	    sta -no_init -exit scripts/timing/clocks.tcl > $(TIMING_OUT)/clocks_$${level}_$${mode}_$$corner.log 2>&1; \
	done; done; done

flat-timing: timing-sessions
	python3 scripts/timing/summary.py flat $(TIMING_OUT)

clock-latency: timing-sessions
	python3 scripts/timing/summary.py clocks $(TIMING_OUT)

# Both summaries from one set of sessions
timing-checks:
	$(MAKE) --no-print-directory -k flat-timing clock-latency

# Netlist simulations and the scan-chain description
TOP_NETLIST ?= $(TOP_FINAL)/final.v
TILE_NETLIST ?= $(TILE_FINAL)/6_final.v
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)

.PHONY: scan-chains scan-shift reset-sim

scan-chains:
	mkdir -p $(CHECK_BUILD)
	python3 scripts/scan/chains.py $(TILE_NETLIST) --top bc7e_tile --cells $(KIT_MODELS) \
	  --out $(CHECK_BUILD)/bc7e_tile_scan_chains.json
	python3 scripts/scan/chains.py $(TOP_NETLIST) $(TILE_NETLIST) --top bc7e --cells $(KIT_MODELS) \
	  models/fakeram7_128x64.sv --out $(CHECK_BUILD)/bc7e_scan_chains.json

# The dump ends at the dumpoff command, which sets every signal to x, so the VCD is cut
# there and keeps the window's last time, and is written only after a pass.
scan-shift:
	rm -f $(SHIFT_VCD) $(SHIFT_VCD).part
	scripts/scan/run_shift.sh $(TOP_NETLIST) $(TILE_NETLIST) $(CHECK_BUILD)/shift +vcd=$(SHIFT_VCD).part
	grep -q '^\$$dumpoff' $(SHIFT_VCD).part
	sed '/^\$$dumpoff/,$$d' $(SHIFT_VCD).part > $(SHIFT_VCD)
	rm $(SHIFT_VCD).part

reset-sim:
	scripts/reset_sim/run.sh $(TOP_NETLIST) $(TILE_NETLIST) $(CHECK_BUILD)/reset

# Every own check, one after the other so that no two large sessions meet.
# Each runs even when an earlier one fails, and the target fails at the end.
.PHONY: checks
# Functional IR reads the power of the top's sign-off run, and the netlist
# simulations' compiler takes up to 12 GB, which the kernel stopped once beside
# the top's sign-off; the others can run beside it.
# The top's sign-off peaked past 35 GB on P9 (its own process 12 GB and a
# layout session 21 GB), and the kernel stopped it when a flat timing session
# ran beside it, so only the light checks run beside it.
# Shift IR reads the scan shift simulation's VCD.
OWN_CHECKS_BESIDE := scan-chains vt-share floorplan-targets
OWN_CHECKS_AFTER := timing-checks reset-sim scan-shift ir-shift ir-func
OWN_CHECKS := $(OWN_CHECKS_BESIDE) $(OWN_CHECKS_AFTER)

checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"
