BLOCK ?= mwt
include flow/$(BLOCK)/config.mk

NUM_CORES ?= 8
BUILD_DIR ?= build/$(BLOCK)
TECH_DIR ?= build/tech
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
STAMP_DIR = $(BUILD_DIR)/stamps

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
TIME = /usr/bin/time -f "%e s, %M kB"

TECH_TCL = $(TECH_DIR)/tech.tcl
# what the stages read of the technology set-up: a new RC fit or cell list reruns them
TECH_FILES = $(TECH_TCL) $(TECH_DIR)/rc.tcl $(TECH_DIR)/dont_use.txt
SYNTH_SCRIPT ?= flow/scripts/synth.tcl
SCAN_SCRIPT ?= flow/scripts/scan.tcl
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DELETE_ON_ERROR:
.PHONY: tech synth floorplan place clean-flow flow-force

# settings the stage scripts read
FLOW_ENV = BLOCK=$(BLOCK) TOP=$(TOP) WINDOWS=$(WINDOWS) NUM_CORES=$(NUM_CORES) \
	BUILD_DIR=$(BUILD_DIR) LOG_DIR=$(LOG_DIR) REPORT_DIR=$(REPORT_DIR) \
	TECH_TCL=$(TECH_TCL) FLOW_SDC=$(FLOW_SDC) FUNC_SDC=$(FUNC_SDC) SCAN_SCRIPT=$(SCAN_SCRIPT) \
	RTL_FILES="$(RTL_FILES)" SYNTH_NETLIST=$(BUILD_DIR)/1_synth.v \
	CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT_RATIO=$(CORE_ASPECT_RATIO) \
	CORE_MIN_WIDTH=$(CORE_MIN_WIDTH) CORE_MIN_HEIGHT=$(CORE_MIN_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) \
	PORT_BAND=$(PORT_BAND) CHANNEL_SHARES="$(CHANNEL_SHARES)" MACRO_HALO=$(MACRO_HALO) \
	MACRO_GAP_MIN=$(MACRO_GAP_MIN) PIN_LAYER_HORIZONTAL=$(PIN_LAYER_HORIZONTAL) \
	PIN_LAYER_VERTICAL=$(PIN_LAYER_VERTICAL) TAP_DISTANCE=$(TAP_DISTANCE) \
	PLACE_DENSITY=$(PLACE_DENSITY) PLACE_PAD=$(PLACE_PAD)

# content stamps: a stamp is rewritten only when the hash of its inputs changes, so a stage reruns
# on new content and never on a new date alone
define stamp
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(1) > $@.sums || { rm -f $@.sums; echo "stamp $@: an input is missing"; exit 1; }
	@{ cut -c1-64 $@.sums; echo '$(2)'; } > $@.new && rm $@.sums
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

define openroad_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): $(OPENROAD) $(2), log in $(LOG_DIR)/$(1).log"
	@$(FLOW_ENV) $(TIME) -o $(LOG_DIR)/$(1).time $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(2) \
		> $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; echo "$(1) failed"; exit 1; }
	@echo "$(1): $$(cat $(LOG_DIR)/$(1).time)"
endef

flow-force:

# technology view
TECH_INPUTS = flow/tech/make_tech.py $(wildcard flow/tech/rc_fit.tcl) $(wildcard flow/tech/rc_occupancy.txt)

$(STAMP_DIR)/0_tech.hash: flow-force
	$(call stamp,$(TECH_INPUTS),$(TECH_DIR))

$(TECH_TCL): $(STAMP_DIR)/0_tech.hash
	$(PYTHON) flow/tech/make_tech.py --out $(TECH_DIR)

tech: $(TECH_TCL)

# synthesis
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) $(TECH_FILES)
SYNTH_VARS = $(TOP) $(WINDOWS)

$(STAMP_DIR)/1_synth.hash: flow-force $(TECH_TCL)
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VARS))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.hash
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "synth: $(YOSYS) -c $(SYNTH_SCRIPT), log in $(LOG_DIR)/synth.log"
	@$(FLOW_ENV) $(TIME) -o $(LOG_DIR)/synth.time $(YOSYS) -c $(SYNTH_SCRIPT) > $(LOG_DIR)/synth.log 2>&1 \
		|| { tail -30 $(LOG_DIR)/synth.log; echo "synth failed"; exit 1; }
	@test -s $@ || { echo "synth wrote no $@"; exit 1; }
	@echo "synth: $$(cat $(LOG_DIR)/synth.time)"

synth: $(BUILD_DIR)/1_synth.v

# floorplan: outline, macros, pins, grid, taps, scan flops
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v flow/scripts/open.tcl flow/scripts/floorplan.tcl \
	flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pins.tcl flow/$(BLOCK)/pdn.tcl $(FLOW_SDC) $(FUNC_SDC) $(TECH_FILES) \
	$(wildcard $(SCAN_SCRIPT))
FLOORPLAN_VARS = $(TOP) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MIN_WIDTH) $(CORE_MIN_HEIGHT) \
	$(CORE_MARGIN) $(PORT_BAND) $(CHANNEL_SHARES) $(MACRO_HALO) $(MACRO_GAP_MIN) \
	$(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) $(TAP_DISTANCE)

$(STAMP_DIR)/2_floorplan.hash: flow-force $(BUILD_DIR)/1_synth.v
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.hash
	$(call openroad_stage,floorplan,flow/scripts/floorplan.tcl)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# placement: global, scan chains, repair, detailed
PLACE_INPUTS = $(BUILD_DIR)/2_floorplan.odb flow/scripts/open.tcl flow/scripts/place.tcl flow/scripts/spares.tcl \
	flow/$(BLOCK)/pins.tcl $(FLOW_SDC) $(FUNC_SDC) $(TECH_FILES) $(wildcard $(SCAN_SCRIPT))
PLACE_VARS = $(PLACE_DENSITY) $(PLACE_PAD) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL)

$(STAMP_DIR)/3_place.hash: flow-force $(BUILD_DIR)/2_floorplan.odb
	$(call stamp,$(PLACE_INPUTS),$(PLACE_VARS))

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/3_place.hash
	$(call openroad_stage,place,flow/scripts/place.tcl)

place: $(BUILD_DIR)/3_place.odb

clean-flow:
	rm -rf $(BUILD_DIR)

include flow/backend.mk
