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
# buffers in 27 minutes with the worst at 16.2 ps when it was stopped. At 15 ps in both stages, a third of release
# 1.2's 2,969 hold buffers on data pins served the margin alone (their paths had a positive slack without them),
# and at 5 ps the tree stage of trial-1.3c placed 1,183 hold buffers where trial-1.3b had placed 2,996, so the tree
# stage repairs to 5 ps and the global route, nearer the routed wires, to 10 ps. Setup lost
# 39.3 ps from the global route to extraction in fifth-pass and 21 to 23 ps on re-estimates with the RC fit of the
# global route's lengths, so the global-route setup margin is 40 ps.
# The ECO mends hold up to 12 ps at both corners. At 2 ps (release 1.0 and the trial runs) the crossings of the
# 50 ps clk/axi_clk window ended at +2.7 ps at FF in trial-1.1b, below release 1.0's +6.4 ps. On trial-1.1b's routed
# database a margin of 8 ps found 34 endpoints, added 6 hold buffers and left hold at +15.1 ps (SS) and +7.4 ps (FF)
# with setup unchanged at +61.0 ps (run release-1.1, section ECO margin); 10 ps was to keep room for the
# differences between the stage's extraction and sign-off's. In trial-1.3d 10 ps at the stage left +9.4 ps at FF on its
# extraction and +7.4 ps at sign-off, under release 1.2's +8.4 ps, so the stage mends to 12 ps.
CTS_SETUP_MARGIN ?= 25
CTS_HOLD_MARGIN ?= 5
GRT_SETUP_MARGIN ?= 40
GRT_HOLD_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 12
ROUTE_THREADS ?= 8

CORNERS = ss tt ff
SPEFS = $(foreach corner,$(CORNERS),$(BUILD_DIR)/6_final_$(corner).spef)
VIEW_DIR = $(BUILD_DIR)/views

BACKEND_ENV = $(FLOW_ENV) CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
	GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ROUTE_THREADS=$(ROUTE_THREADS) FINISH_INPUT=$(BUILD_DIR)/5_2_eco.odb FLOW_HOME=$(FLOW_HOME)

BACKEND_SCRIPTS = flow/scripts/open.tcl flow/scripts/backend.tcl $(FLOW_SDC) $(FUNC_SDC) $(TECH_FILES)

.PHONY: cts grt route eco finish gds views views-selftest

define backend_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): $(OPENROAD) $(2), log in $(LOG_DIR)/$(1).log"
	@$(BACKEND_ENV) $(TIME) -o $(LOG_DIR)/$(1).time $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(2) \
		> $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; echo "$(1) failed"; exit 1; }
	@echo "$(1): $$(cat $(LOG_DIR)/$(1).time)"
endef

# clock trees, post-tree repair, and every endpoint's slack at the slow corner for the stage-margin check
CTS_INPUTS = $(BUILD_DIR)/3_place.odb flow/scripts/cts.tcl flow/$(BLOCK)/clock.tcl $(wildcard flow/$(BLOCK)/clock_report.tcl) \
	$(wildcard $(SCAN_SCRIPT)) $(BACKEND_SCRIPTS) scripts/checks/common.tcl scripts/checks/endpoint_slacks.tcl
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
GRT_INPUTS = $(BUILD_DIR)/4_cts.odb flow/scripts/grt.tcl flow/scripts/global_estimate.tcl flow/scripts/route_occupancy.py $(TECH_DIR)/rc_occupancy.txt \
	$(BACKEND_SCRIPTS)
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

# timing, slew, capacitance and fanout ECO on the routed block, rerouting only the nets it changed. It copies the
# database when nothing needs mending.
ECO_INPUTS = $(BUILD_DIR)/5_route.odb flow/$(BLOCK)/eco.tcl flow/scripts/reroute.tcl $(BACKEND_SCRIPTS)
ECO_VARS = $(ECO_HOLD_MARGIN) $(ROUTE_THREADS)

# openroad for the stage's child session, which extracts the routed database
$(BUILD_DIR)/5_2_eco.odb: export ECO_OPENROAD = $(OPENROAD)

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

define gds_stage
	@echo "$(1): $(KLAYOUT) flow/scripts/gds.py, log in $(LOG_DIR)/gds.log"
	@$(TIME) -o $(LOG_DIR)/gds.time $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/6_final.def \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd tech_tcl=$(TECH_TCL) \
		-rd allow_empty='fake(ram|regfile)_.*' -rd out_file=$@.tmp -r flow/scripts/gds.py \
		> $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; rm -f $@.tmp; echo "$(1) failed"; exit 1; }
	@mv $@.tmp $@
	@echo "$(1): $$(cat $(LOG_DIR)/gds.time)"
endef

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/6_final_gds.hash
	$(call gds_stage,gds)

finish: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds

# hand-off views, written from the final files as they stand, so views never rebuilds the layout. It waits for
# finish only when both are goals of one make.
VIEW_DIR = $(BUILD_DIR)/views
VIEW_WORK = $(BUILD_DIR)/views_work
VIEW_CORNERS = ss ff
VIEW_SCRIPTS = flow/scripts/views.tcl flow/scripts/views_check.tcl flow/scripts/views_ports.tcl flow/scripts/views_gds.py \
	flow/scripts/views_derate.py
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/6_final_$(corner).spef)
VIEW_INPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.gds $(VIEW_SPEFS) $(VIEW_SCRIPTS) \
	$(FUNC_SDC) $(SHIFT_SDC) $(TECH_TCL)
VIEW_FILES = $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef)) $(VIEW_DIR)/port_timing.txt

STA ?= sta
PYTHON_EXE ?= python3
VIEW_ENV = $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR)
VIEW_OPENROAD = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)
VIEW_STA = $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit

# the port timing sessions: the flat netlist with a corner's SPEF under the SDC view and under its source, then that
# corner's model under a one-instance top
ports_env = PORTS_CORNER=$(1) PORTS_SDC=$(VIEW_DIR)/$(TOP)_func.sdc PORTS_SOURCE_SDC=$(FUNC_SDC) PORTS_WORK=$(VIEW_WORK) \
	PORTS_NETLIST=$(VIEW_DIR)/$(TOP).v PORTS_SPEF=$(VIEW_DIR)/$(TOP)_$(1).spef PORTS_LIB=$(VIEW_DIR)/$(TOP)_$(1).lib \
	PORTS_WRAPPER=$(VIEW_WORK)/$(TOP)_wrapper.v

# per corner: flat timing, each port's derate offsets, the model as written read back and timed, the corrected model
# and its read-back, then the corrected model against the flat block
define view_corner
	$(call view_step,ports_flat_$(1),PORTS_STEP=flat $(call ports_env,$(1)) $(VIEW_STA) flow/scripts/views_ports.tcl)
	$(call view_step,ports_source_$(1),PORTS_STEP=source $(call ports_env,$(1)) $(VIEW_STA) flow/scripts/views_ports.tcl)
	$(call view_step,ports_derate_$(1),PORTS_STEP=derate $(call ports_env,$(1)) $(VIEW_STA) flow/scripts/views_ports.tcl)
	$(call view_step,check_lib_raw_$(1),CHECK_STEP=lib CHECK_LEF=$(VIEW_DIR)/$(TOP).lef CHECK_LIB=$(VIEW_WORK)/$(TOP)_$(1)_raw.lib \
		CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v CHECK_WRAPPER=$(VIEW_WORK)/$(TOP)_wrapper.v $(VIEW_OPENROAD) flow/scripts/views_check.tcl)
	$(call view_step,ports_model_raw_$(1),PORTS_STEP=model PORTS_TAG=raw $(call ports_env,$(1)) \
		PORTS_LIB=$(VIEW_WORK)/$(TOP)_$(1)_raw.lib $(VIEW_STA) flow/scripts/views_ports.tcl)
	$(call view_step,derate_$(1),$(PYTHON_EXE) flow/scripts/views_derate.py --lib $(VIEW_WORK)/$(TOP)_$(1)_raw.lib \
		--offsets $(VIEW_WORK)/ports_derate_$(1).tsv --flat-slacks $(VIEW_WORK)/ports_flat_$(1).tsv \
		--model-slacks $(VIEW_WORK)/ports_model_raw_$(1).tsv --corner $(1) --out $(VIEW_DIR)/$(TOP)_$(1).lib)
	$(call view_step,check_lib_$(1),CHECK_STEP=lib CHECK_LEF=$(VIEW_DIR)/$(TOP).lef CHECK_LIB=$(VIEW_DIR)/$(TOP)_$(1).lib \
		CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v CHECK_WRAPPER=$(VIEW_WORK)/$(TOP)_wrapper.v $(VIEW_OPENROAD) flow/scripts/views_check.tcl)
	$(call view_step,ports_model_$(1),PORTS_STEP=model PORTS_BEFORE=$(VIEW_WORK)/ports_model_raw_$(1).tsv \
		$(call ports_env,$(1)) $(VIEW_STA) flow/scripts/views_ports.tcl)

endef

define view_step
	@echo "views: $(1), log in $(LOG_DIR)/views_$(1).log"
	@$(VIEW_ENV) $(2) > $(LOG_DIR)/views_$(1).log 2>&1 \
		|| { grep -v STA-1212 $(LOG_DIR)/views_$(1).log | tail -20; echo "views: $(1) failed"; exit 1; }
endef

$(STAMP_DIR)/views.hash: flow-force | $(filter finish,$(MAKECMDGOALS))
	$(call stamp,$(VIEW_INPUTS),$(VIEW_CORNERS))

$(VIEW_DIR)/port_timing.txt: $(STAMP_DIR)/views.hash
	@rm -rf $(VIEW_DIR) $(VIEW_WORK)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(LOG_DIR)

	$(call view_step,lef,VIEW_STEP=lef $(VIEW_OPENROAD) flow/scripts/views.tcl)
	$(call view_step,sdc_func,VIEW_STEP=sdc VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) $(VIEW_OPENROAD) flow/scripts/views.tcl)
	$(call view_step,sdc_shift,VIEW_STEP=sdc VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC) $(VIEW_OPENROAD) flow/scripts/views.tcl)

	@grep -v '^set_driving_cell' $(VIEW_DIR)/$(TOP)_func.sdc > $(VIEW_WORK)/$(TOP)_func_model.sdc
	@! grep -q set_driving_cell $(VIEW_WORK)/$(TOP)_func_model.sdc || { echo "views: set_driving_cell left in the SDC"; exit 1; }
	$(call view_step,lib_ss,VIEW_STEP=lib VIEW_CORNER=ss VIEW_SDC=$(VIEW_WORK)/$(TOP)_func_model.sdc \
		VIEW_LIB=$(VIEW_WORK)/$(TOP)_ss_raw.lib $(VIEW_OPENROAD) flow/scripts/views.tcl)
	$(call view_step,lib_ff,VIEW_STEP=lib VIEW_CORNER=ff VIEW_SDC=$(VIEW_WORK)/$(TOP)_func_model.sdc \
		VIEW_LIB=$(VIEW_WORK)/$(TOP)_ff_raw.lib $(VIEW_OPENROAD) flow/scripts/views.tcl)

	@cp $(BUILD_DIR)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	@cp $(BUILD_DIR)/6_final.v $(VIEW_DIR)/$(TOP).v
	@for corner in $(VIEW_CORNERS); do cp $(BUILD_DIR)/6_final_$$corner.spef $(VIEW_DIR)/$(TOP)_$$corner.spef; done

	$(call view_step,check_gds,$(PYTHON_EXE) flow/scripts/views_gds.py --gds $(VIEW_DIR)/$(TOP).gds \
		--lef $(VIEW_DIR)/$(TOP).lef --top $(TOP))
	$(call view_step,check_sdc_func,CHECK_STEP=sdc CHECK_SDC=$(VIEW_DIR)/$(TOP)_func.sdc CHECK_CORNER=ss \
		CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v $(VIEW_STA) flow/scripts/views_check.tcl)
	$(call view_step,check_sdc_shift,CHECK_STEP=sdc CHECK_SDC=$(VIEW_DIR)/$(TOP)_shift.sdc CHECK_CORNER=ss \
		CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v $(VIEW_STA) flow/scripts/views_check.tcl)
	$(call view_step,check_spef_ss,CHECK_STEP=spef CHECK_SPEF=$(VIEW_DIR)/$(TOP)_ss.spef CHECK_CORNER=ss \
		CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v $(VIEW_STA) flow/scripts/views_check.tcl)
	$(call view_step,check_spef_ff,CHECK_STEP=spef CHECK_SPEF=$(VIEW_DIR)/$(TOP)_ff.spef CHECK_CORNER=ff \
		CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v $(VIEW_STA) flow/scripts/views_check.tcl)

	$(foreach corner,$(VIEW_CORNERS),$(call view_corner,$(corner)))
	@cat $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/port_timing_$(corner).txt) > $@.tmp
	@for file in $(filter-out $@,$(VIEW_FILES)) $@.tmp; do test -s $$file || { echo "views: no $$file"; exit 1; }; done
	@mv $@.tmp $@
	@echo "views: every view read back, port timing in $@"

views: $(VIEW_DIR)/port_timing.txt

# every read-back check on bad inputs, each of which it must reject
views-selftest: views
	@$(VIEW_ENV) VIEW_WORK=$(VIEW_WORK) STA="$(VIEW_STA)" OPENROAD="$(VIEW_OPENROAD)" PYTHON_EXE=$(PYTHON_EXE) \
		sh flow/scripts/views_selftest.sh
