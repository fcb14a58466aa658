# metal-only ECO on the base's final database: the patched RTL synthesized with the base's settings, the plan of
# spare cells, the reroute of the changed nets, and the ECO's own final files
# (included after flow/eco/eco.mk, which makes the patched copy)

BASE_DIR ?= build/$(BLOCK)
ECO_TOP_LAYER ?= M5
ECO_RTL = $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))
ECO_LIBS = $(wildcard $(TECH_DIR)/lib/ss/*.lib)

.PHONY: eco-synth eco-plan eco-apply eco-finish eco-flow eco-records

# patched RTL with the base's synthesis script, settings and technology view
$(ECO_DIR)/stamps/1_synth.hash: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/stamps/1_synth.hash: flow-force $(TECH_TCL) | eco-src
	$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) $(TECH_FILES),$(SYNTH_VARS))

$(ECO_DIR)/1_synth.v: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/1_synth.hash
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "eco synth: $(YOSYS) -c $(SYNTH_SCRIPT), log in $(LOG_DIR)/synth.log"
	@$(FLOW_ENV) SYNTH_RTL="$(ECO_RTL)" $(TIME) -o $(LOG_DIR)/synth.time $(YOSYS) -c $(SYNTH_SCRIPT) \
		> $(LOG_DIR)/synth.log 2>&1 || { tail -30 $(LOG_DIR)/synth.log; echo "eco synth failed"; exit 1; }
	@test -s $@ || { echo "eco synth wrote no $@"; exit 1; }
	@echo "eco synth: $$(cat $(LOG_DIR)/synth.time)"

eco-synth: eco-settings $(ECO_DIR)/1_synth.v

# the cells and connections that turn the base's final netlist into the patched design
$(ECO_DIR)/stamps/plan.hash: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/stamps/plan.hash: flow-force $(ECO_DIR)/1_synth.v
	$(call stamp,$(BASE_DIR)/6_final.v $(ECO_DIR)/1_synth.v flow/eco/plan.py $(TECH_FILES),$(ECO_EXPECT))

$(ECO_DIR)/plan.json: $(ECO_DIR)/stamps/plan.hash
	@echo "eco plan: flow/eco/plan.py, log in $(ECO_DIR)/logs/plan.log"
	@mkdir -p $(ECO_DIR)/logs
	@$(TIME) -o $(ECO_DIR)/logs/plan.time $(PYTHON) flow/eco/plan.py --base $(BASE_DIR)/6_final.v \
		--patched $(ECO_DIR)/1_synth.v --liberty $(ECO_LIBS) --expect $(foreach name,$(ECO_EXPECT),'$(name)') \
		--out $@.tmp --report $(ECO_DIR)/plan.txt \
		> $(ECO_DIR)/logs/plan.log 2>&1 || { tail -20 $(ECO_DIR)/logs/plan.log; rm -f $@.tmp; echo "eco plan failed"; exit 1; }
	@mv $@.tmp $@
	@echo "eco plan: $$(cat $(ECO_DIR)/logs/plan.time)"

eco-plan: eco-settings $(ECO_DIR)/plan.json

# spare cells wired on the base's final database, and the touched nets routed again
ECO_APPLY_INPUTS = $(BASE_DIR)/6_final.odb $(ECO_DIR)/plan.json flow/eco/apply.tcl flow/scripts/reroute.tcl \
	$(BACKEND_SCRIPTS)

$(ECO_DIR)/stamps/5_2_eco.hash: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/stamps/5_2_eco.hash: flow-force $(ECO_DIR)/plan.json
	$(call stamp,$(ECO_APPLY_INPUTS),$(ECO_TOP_LAYER) $(ROUTE_THREADS))

$(ECO_DIR)/5_2_eco.odb: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/5_2_eco.odb: export ECO_BASE_ODB = $(BASE_DIR)/6_final.odb
$(ECO_DIR)/5_2_eco.odb: export ECO_PLAN = $(ECO_DIR)/plan.json
$(ECO_DIR)/5_2_eco.odb: export ECO_DIR := $(ECO_DIR)
$(ECO_DIR)/5_2_eco.odb: export ECO_TOP_LAYER := $(ECO_TOP_LAYER)
$(ECO_DIR)/5_2_eco.odb: $(ECO_DIR)/stamps/5_2_eco.hash
	$(call backend_stage,metal_eco,flow/eco/apply.tcl)

eco-apply: eco-settings $(ECO_DIR)/5_2_eco.odb

# final database, DEF, netlist, extraction and GDS of the ECO, by the base's own finish and GDS steps
$(ECO_DIR)/stamps/6_final.hash: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/stamps/6_final.hash: flow-force $(ECO_DIR)/5_2_eco.odb
	$(call stamp,$(ECO_DIR)/5_2_eco.odb flow/scripts/finish.tcl $(BACKEND_SCRIPTS),)

$(ECO_DIR)/6_final.odb: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/6_final.hash
	$(call backend_stage,finish,flow/scripts/finish.tcl)
	@for file in $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(foreach corner,$(CORNERS),$(ECO_DIR)/6_final_$(corner).spef); do \
		test -s $$file || { echo "eco finish wrote no $$file"; rm -f $@; exit 1; }; done

$(ECO_DIR)/stamps/6_final_gds.hash: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/stamps/6_final_gds.hash: flow-force $(ECO_DIR)/6_final.odb
	$(call stamp,$(ECO_DIR)/6_final.def flow/scripts/gds.py $(TECH_FILES),)

$(ECO_DIR)/6_final.gds: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/stamps/6_final_gds.hash
	$(call gds_stage,eco gds)

eco-finish: eco-settings $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds

# the base to GDS first, then the ECO
eco-flow: eco-settings
	@$(MAKE) --no-print-directory finish
	@$(MAKE) --no-print-directory eco-finish

# records of the ECO against the base: routing and cells from the two DEFs, and the timing of the change's paths at
# ss and ff in both modes on each layout
ECO_TIMING = $(foreach layout,base eco,$(foreach corner,ss ff,$(foreach mode,func shift,$(ECO_DIR)/reports/timing_$(layout)_$(corner)_$(mode).txt)))

eco-records: eco-settings $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/reports
	$(PYTHON) flow/eco/compare.py $(BASE_DIR)/6_final.def $(ECO_DIR)/6_final.def --out $(ECO_DIR)/reports/compare.txt
	@for layout in base eco; do dir=$$([ $$layout = base ] && echo $(BASE_DIR) || echo $(ECO_DIR)); \
		for corner in ss ff; do for mode in func shift; do \
			sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
			out=$(ECO_DIR)/reports/timing_$${layout}_$${corner}_$$mode.txt; \
			$(CHECK_ENV) CHECK_CORNER=$$corner CHECK_ODB=$$dir/6_final.odb CHECK_SDC=$$sdc \
				CHECK_SPEF=$$dir/6_final_$$corner.spef CHECK_PINS="$$(cat $(ECO_DIR)/change_pins.txt)" CHECK_OUT=$$out \
				$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/eco/timing.tcl > $$out.log 2>&1 \
				|| { tail -5 $$out.log; echo "FAIL: eco timing $$layout $$corner $$mode"; exit 1; }; \
			echo "== $$layout $$corner $$mode"; cat $$out; \
		done; done; done

# hand-off views, tables and layout picture from the ECO's final files
.PHONY: eco-views eco-handoff
eco-views: eco-settings
	@$(MAKE) --no-print-directory views BUILD_DIR=$(ECO_DIR)

ECO_SIGNOFF_OUT ?= build/signoff_eco

eco-handoff: eco-settings
	@$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(ECO_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# the ECO scripts on the small cases of tests/cases/eco, good and bad, in a build folder of their own
ECO_SELFTEST_DIR ?= build/eco_selftest

.PHONY: eco-selftest
eco-selftest:
	@ECO_SELFTEST_DIR=$(ECO_SELFTEST_DIR) PYTHON=$(PYTHON) OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) \
		sh flow/eco/selftest.sh
