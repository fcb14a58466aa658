# back end after placement: tree, global and detailed route, ECO, final layout and views
# (included after flow/flow.mk, whose stamps, directories and settings it uses)

KLAYOUT ?= klayout
SIGNOFF ?= signoff
CONFIG ?= signoff/mwt.toml
IVERILOG ?= iverilog
VVP ?= vvp
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# margins in ps, threads of the detailed router. Hold at FF lost 12 to 15 ps between global route and extraction
# after detailed routing (runs second-pass and third-pass), which the ECO stage mends. A global-route hold margin
# of 25 ps was tried (run fourth-pass): it flagged 13,766 endpoints, mostly scan-in pins, and had added 2,412
# buffers in 27 minutes with the worst at 16.2 ps when it was stopped, so the margin stays at 15 ps. Setup lost
# 39.3 ps from the global route to extraction in fifth-pass and 21 to 23 ps on re-estimates with the RC fit of the
# global route's lengths, so the global-route setup margin is 40 ps.
CTS_SETUP_MARGIN ?= 25
CTS_HOLD_MARGIN ?= 15
GRT_SETUP_MARGIN ?= 40
GRT_HOLD_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 2
ROUTE_THREADS ?= 8

CORNERS = ss tt ff
SPEFS = $(foreach corner,$(CORNERS),$(BUILD_DIR)/6_final_$(corner).spef)
VIEW_DIR = $(BUILD_DIR)/views

BACKEND_ENV = $(FLOW_ENV) CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
	GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ROUTE_THREADS=$(ROUTE_THREADS) FINISH_INPUT=$(BUILD_DIR)/5_2_eco.odb FLOW_HOME=$(FLOW_HOME)

BACKEND_SCRIPTS = flow/scripts/open.tcl flow/scripts/backend.tcl $(FLOW_SDC) $(FUNC_SDC) $(TECH_FILES)

.PHONY: cts grt route eco finish gds views

define backend_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): $(OPENROAD) $(2), log in $(LOG_DIR)/$(1).log"
	@$(BACKEND_ENV) $(TIME) -o $(LOG_DIR)/$(1).time $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(2) \
		> $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; echo "$(1) failed"; exit 1; }
	@echo "$(1): $$(cat $(LOG_DIR)/$(1).time)"
endef

# clock trees, post-tree repair, and every endpoint's slack at the slow corner for the stage-margin check
CTS_INPUTS = $(BUILD_DIR)/3_place.odb flow/scripts/cts.tcl flow/$(BLOCK)/clock.tcl $(BACKEND_SCRIPTS) \
	scripts/checks/common.tcl scripts/checks/endpoint_slacks.tcl
CTS_VARS = $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(PLACE_PAD)

$(STAMP_DIR)/4_cts.hash: flow-force $(BUILD_DIR)/3_place.odb
	$(call stamp,$(CTS_INPUTS),$(CTS_VARS))

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts.hash
	$(call backend_stage,cts,flow/scripts/cts.tcl)
	@$(BACKEND_ENV) CHECK_CORNER=ss CHECK_ODB=$@ CHECK_SDC=$(FLOW_SDC) CHECK_SPEF= \
		CHECK_OUT=$(REPORT_DIR)/cts_endpoint_slacks.txt CHECK_TARGET=$(CTS_SETUP_MARGIN) \
		$(OPENROAD) -exit -no_init scripts/checks/endpoint_slacks.tcl > $(LOG_DIR)/cts_endpoints.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/cts_endpoints.log; rm -f $@; exit 1; }

cts: $(BUILD_DIR)/4_cts.odb

# global route and repair against it
GRT_INPUTS = $(BUILD_DIR)/4_cts.odb flow/scripts/grt.tcl $(BACKEND_SCRIPTS)
GRT_VARS = $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN)

$(STAMP_DIR)/5_1_grt.hash: flow-force $(BUILD_DIR)/4_cts.odb
	$(call stamp,$(GRT_INPUTS),$(GRT_VARS))

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/5_1_grt.hash
	$(call backend_stage,grt,flow/scripts/grt.tcl)

grt: $(BUILD_DIR)/5_1_grt.odb

# detailed route and fill
ROUTE_INPUTS = $(BUILD_DIR)/5_1_grt.odb flow/scripts/route.tcl $(BACKEND_SCRIPTS)
ROUTE_VARS = $(ROUTE_THREADS)

$(STAMP_DIR)/5_route.hash: flow-force $(BUILD_DIR)/5_1_grt.odb
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_VARS))

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/5_route.hash
	$(call backend_stage,route,flow/scripts/route.tcl)

route: $(BUILD_DIR)/5_route.odb

# timing ECO on the routed block; it copies the database when nothing needs mending
ECO_INPUTS = $(BUILD_DIR)/5_route.odb flow/$(BLOCK)/eco.tcl $(BACKEND_SCRIPTS)
ECO_VARS = $(ECO_HOLD_MARGIN) $(ROUTE_THREADS)

$(STAMP_DIR)/5_2_eco.hash: flow-force $(BUILD_DIR)/5_route.odb
	$(call stamp,$(ECO_INPUTS),$(ECO_VARS))

$(BUILD_DIR)/5_2_eco.odb: $(STAMP_DIR)/5_2_eco.hash
	$(call backend_stage,eco,flow/$(BLOCK)/eco.tcl)

eco: $(BUILD_DIR)/5_2_eco.odb

# final database, DEF, netlist and extracted SPEF per corner
FINISH_INPUTS = $(BUILD_DIR)/5_2_eco.odb flow/scripts/finish.tcl $(BACKEND_SCRIPTS)

$(STAMP_DIR)/6_final.hash: flow-force $(BUILD_DIR)/5_2_eco.odb
	$(call stamp,$(FINISH_INPUTS),)

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/6_final.hash
	$(call backend_stage,finish,flow/scripts/finish.tcl)
	@for file in $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(SPEFS); do \
		test -s $$file || { echo "finish wrote no $$file"; rm -f $@; exit 1; }; done

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(SPEFS): $(BUILD_DIR)/6_final.odb
	@test -s $@

# GDS: the kit's cell layouts under the DEF, cells kept as instances; the fakeram and fakeregfile
# macros have no layout and stay empty cells
GDS_INPUTS = $(BUILD_DIR)/6_final.def flow/scripts/gds.py $(TECH_FILES)

$(STAMP_DIR)/6_final_gds.hash: flow-force $(BUILD_DIR)/6_final.def
	$(call stamp,$(GDS_INPUTS),)

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/6_final_gds.hash
	@echo "gds: $(KLAYOUT) flow/scripts/gds.py, log in $(LOG_DIR)/gds.log"
	@$(TIME) -o $(LOG_DIR)/gds.time $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/6_final.def \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd tech_tcl=$(TECH_TCL) \
		-rd allow_empty='fake(ram|regfile)_.*' -rd out_file=$@.tmp -r flow/scripts/gds.py \
		> $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; rm -f $@.tmp; echo "gds failed"; exit 1; }
	@mv $@.tmp $@
	@echo "gds: $$(cat $(LOG_DIR)/gds.time)"

finish: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds

# hand-off views: abstract, a timing model per corner from the functional SDC less its driving cells, netlist,
# SPEF and SDC
VIEW_INPUTS = $(BUILD_DIR)/6_final.odb $(SPEFS) flow/scripts/views.tcl $(FUNC_SDC) $(TECH_TCL)
VIEW_FILES = $(VIEW_DIR)/$(TOP).lef $(foreach corner,$(CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)

$(STAMP_DIR)/views.hash: flow-force $(BUILD_DIR)/6_final.odb
	$(call stamp,$(VIEW_INPUTS),)

$(VIEW_DIR)/$(TOP).lef: $(STAMP_DIR)/views.hash
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	@grep -v '^[[:space:]]*set_driving_cell' $(FUNC_SDC) > $(VIEW_DIR)/$(TOP).sdc
	@! grep -q set_driving_cell $(VIEW_DIR)/$(TOP).sdc || { echo "views: set_driving_cell left in the SDC"; exit 1; }
	@for corner in lef $(CORNERS); do \
		echo "views: $$corner"; \
		$(BACKEND_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) $(OPENROAD) -exit -no_init flow/scripts/views.tcl \
			> $(LOG_DIR)/views_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	done
	@cp $(BUILD_DIR)/6_final.v $(VIEW_DIR)/$(TOP).v
	@for corner in $(CORNERS); do cp $(BUILD_DIR)/6_final_$$corner.spef $(VIEW_DIR)/$(TOP)_$$corner.spef; done
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: no $$file"; exit 1; }; done

views: $(VIEW_DIR)/$(TOP).lef
