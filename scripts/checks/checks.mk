# own checks beside the sign-off command, the CI sequence and the whole sign-off run
# (included after flow/flow.mk, whose directories, tools and settings they use)

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
CONFIG ?= signoff/mwt.toml
CHECK_DIR = build/checks
CHECK_THREADS ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: ci flow-checks floorplan-checks own-checks checks-selftest signoff signoff-base signoff-eco rc-fit macro-duty \
	check-scan-chains check-netlist-reset check-slvt-share check-outline check-clock-slew \
	check-rc-correlation check-stage-margins check-shift-hold

# CI: bench, mutants and coverage, the unit benches, the flow to placement, the flow's constraints and supplies on the
# placed design, sign-off's early checks, and the floorplan targets; every step runs, and any failure fails CI
CI_DIR = $(CHECK_DIR)/ci

ci:
	@passed=0; failed=""; \
	step() { name=$$1; shift; echo "== ci step $$name"; \
		if "$$@"; then passed=$$((passed + 1)); else failed="$$failed $$name"; fi; }; \
	step signoff $(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff; \
	step unit $(MAKE) --no-print-directory unit; \
	step place $(MAKE) --no-print-directory place; \
	step flow-checks $(MAKE) --no-print-directory flow-checks; \
	step early $(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/3_place.odb --out $(CI_DIR)/early; \
	step floorplan-checks $(MAKE) --no-print-directory floorplan-checks; \
	count=$$(echo $$failed | wc -w); \
	[ -z "$$failed" ] || echo "ci steps failed:$$failed"; \
	echo "$$passed passed, $$count failed"; \
	[ -z "$$failed" ]

flow-checks:
	@mkdir -p $(CI_DIR)
	@$(FLOW_ENV) PLACED_ODB=$(BUILD_DIR)/3_place.odb CHECK_DIR=$(CI_DIR)/flow OPENROAD=$(OPENROAD) \
		sh tests/flow/ci_checks.sh

floorplan-checks:
	@mkdir -p $(CI_DIR)
	@$(FLOW_ENV) PLACED_ODB=$(BUILD_DIR)/3_place.odb $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) \
		tests/floorplan/check_floorplan.tcl > $(CI_DIR)/floorplan.log 2>&1; status=$$?; \
		grep -v '^\[INFO' $(CI_DIR)/floorplan.log; \
		$(FLOW_ENV) PLACED_ODB=$(BUILD_DIR)/3_place.odb SELFTEST_DIR=$(CI_DIR)/floorplan_selftest \
			OPENROAD=$(OPENROAD) sh tests/floorplan/selftest.sh || status=1; \
		exit $$status

# own checks on the final layout; each prints its figures and a last PASS or FAIL line, and its log is
# $(CHECK_DIR)/NAME.log. A miss that is known stands in signoff/pending under NAME alone, and still fails.
FINAL = $(BUILD_DIR)/6_final
CHECK_CORNERS = ss tt ff
CHECK_ENV = $(FLOW_ENV) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(CHECK_DIR) \
	FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON)

define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "check $(1)"
	@$(CHECK_ENV) $(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|  |[a-z][a-z0-9_ ]*:)' $(CHECK_DIR)/$(1).log; \
		last=$$(grep -E '^(PASS|FAIL)' $(CHECK_DIR)/$(1).log | tail -1); \
		if [ $$status -ne 0 ] || [ "$${last#PASS}" = "$$last" ]; then \
			[ "$${last#FAIL}" != "$$last" ] || echo "FAIL: $(1) ended without a verdict (exit $$status)"; \
			echo "check $(1) failed, log $(CHECK_DIR)/$(1).log"; exit 1; fi
endef

check-scan-chains:
	$(call run_check,scan_chains,$(PYTHON) tests/scan/run_scan.py --netlist $(FINAL).v --top $(TOP) \
		--kit $(PLATFORM_DIR)/verilog/stdcell --work $(CHECK_DIR)/scan_chains)

check-netlist-reset:
	$(call run_check,netlist_reset,$(PYTHON) scripts/checks/netlist_sim.py --netlist $(FINAL).v \
		--bench tests/cases/netlist_reset_tb.v --kit $(PLATFORM_DIR)/verilog/stdcell --work $(CHECK_DIR)/netlist_reset)

check-slvt-share:
	$(call run_check,slvt_share,$(PYTHON) scripts/checks/slvt_share.py --limit 28 $(FINAL).v)

check-outline:
	$(call run_check,outline,CHECK_ODB=$(FINAL).odb $(OPENROAD) -exit -no_init scripts/checks/outline.tcl)

check-clock-slew:
	$(call run_check,clock_slew,$(PYTHON) scripts/checks/clock_slew.py --odb $(FINAL).odb \
		--spef-prefix $(FINAL)_ --sdc func=$(FUNC_SDC) --sdc shift=$(SHIFT_SDC) --corners $(CHECK_CORNERS) \
		--work $(CHECK_DIR)/clock_slew)

check-rc-correlation:
	$(call run_check,rc_correlation,GRT_CAPS=$(REPORT_DIR)/grt_net_caps.txt GRT_WNS=$(REPORT_DIR)/grt_wns.txt \
		CHECK_ODB=$(FINAL).odb CHECK_SPEF=$(FINAL)_ss.spef CHECK_SDC=$(FLOW_SDC) \
		$(OPENROAD) -exit -no_init scripts/checks/rc_correlation.tcl)

check-stage-margins:
	$(call run_check,stage_margins,$(PYTHON) scripts/checks/stage_margins.py --limit 23.5 \
		--cts $(REPORT_DIR)/cts_endpoint_slacks.txt --odb $(FINAL).odb --spef $(FINAL)_ss.spef --sdc $(FLOW_SDC) \
		--work $(CHECK_DIR)/stage_margins)

check-shift-hold:
	$(call run_check,shift_hold,$(PYTHON) scripts/checks/shift_hold.py --odb $(FINAL).odb \
		--spef-prefix $(FINAL)_ --sdc $(SHIFT_SDC) --corners ss ff --work $(CHECK_DIR)/shift_hold)

# each macro's clock-enable duty on sign-off's workload, beside its Liberty power
macro-duty:
	$(call run_check,macro_duty,$(PYTHON) scripts/checks/macro_duty.py --activity $(SIGNOFF_OUT)/activity/activity.tcl \
		--instances $(SIGNOFF_OUT)/power/instances.tsv --out $(CHECK_DIR)/macro_duty.txt)

OWN_CHECKS = check-scan-chains check-netlist-reset check-slvt-share check-outline check-clock-slew \
	check-rc-correlation check-stage-margins check-shift-hold

own-checks:
	@mkdir -p $(CHECK_DIR)
	@failed=""; rm -f $(CHECK_DIR)/own_checks.txt; \
	for check in $(OWN_CHECKS); do \
		key=$${check#check-}; key=$${key//-/_}; \
		if $(MAKE) --no-print-directory $$check; then verdict=PASS; else verdict=FAIL; failed="$$failed $$check"; fi; \
		if [ $$verdict = FAIL ] && grep -qs "^$$key[[:space:]]" signoff/pending; then verdict="FAIL (listed in signoff/pending)"; fi; \
		echo "$$verdict $$check" >> $(CHECK_DIR)/own_checks.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# per-layer R and C of M1 to M7, C fitted against the global route as the estimate reads it, recorded in
# $(CHECK_DIR)/rc_fit.tcl, and the base and neighbour C of the global-route estimate in $(CHECK_DIR)/rc_occupancy.txt
RC_FIT_OUT ?= $(CHECK_DIR)/rc_fit.tcl
RC_OCCUPANCY_OUT ?= $(CHECK_DIR)/rc_occupancy.txt
RC_FIT_RUN ?= $(BUILD_DIR)

rc-fit:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) GEOMETRY=routed CHECK_ODB=$(FINAL).odb CHECK_SPEF=$(FINAL)_tt.spef \
		CHECK_OUT=$(CHECK_DIR)/net_geometry.csv \
		$(OPENROAD) -exit -no_init scripts/checks/net_geometry.tcl > $(CHECK_DIR)/net_geometry.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/net_geometry.log; echo "FAIL: rc_fit has no routed net geometry"; exit 1; }
	@$(CHECK_ENV) GEOMETRY=global CHECK_ODB=$(BUILD_DIR)/5_1_grt.odb CHECK_OUT=$(CHECK_DIR)/global_geometry.csv \
		CHECK_ROUTES=$(CHECK_DIR)/global_routes.txt \
		$(OPENROAD) -exit -no_init scripts/checks/net_geometry.tcl > $(CHECK_DIR)/global_geometry.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/global_geometry.log; echo "FAIL: rc_fit has no global-route net geometry"; exit 1; }
	@$(PYTHON) flow/tech/rc_fit.py --platform-rc $(PLATFORM_DIR)/setRC.tcl --out $(RC_FIT_OUT) --run $(RC_FIT_RUN) \
		--global-route $(CHECK_DIR)/global_geometry.csv --routes $(CHECK_DIR)/global_routes.txt \
		--occupancy-out $(RC_OCCUPANCY_OUT) $(CHECK_DIR)/net_geometry.csv 2>&1 | tee $(CHECK_DIR)/rc_fit.log; \
		[ $${PIPESTATUS[0]} -eq 0 ] || { echo "FAIL: rc_fit"; exit 1; }

# placed cells by kind on the tree-stage and final databases, against the floorplan's netlist
.PHONY: cell-kinds
cell-kinds:
	@mkdir -p $(CHECK_DIR)
	@for stage in 4_cts 6_final; do \
		log=$(CHECK_DIR)/cell_kinds_$$stage.log; \
		$(CHECK_ENV) CHECK_ODB=$(BUILD_DIR)/$$stage.odb CHECK_BASE=$(BUILD_DIR)/2_floorplan.odb \
			$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/checks/cell_kinds.tcl > $$log 2>&1; \
		status=$$?; grep -E '^(RESULT|FAIL|left out|[a-z_]+: )' $$log; \
		if [ $$status -ne 0 ] || ! grep -q '^RESULT' $$log; then \
			echo "FAIL: cell_kinds on $$stage.odb (exit $$status), log $$log"; exit 1; fi; \
	done

# hold buffers by class of launch and capture branch at SS and FF, and repair buffers by the repair that placed them,
# on the final layout, against the flow's constraints (scan_en free), which the repairs worked to
.PHONY: buffer-classes
buffer-classes:
	@mkdir -p $(CHECK_DIR)
	@for corner in ss ff; do \
		log=$(CHECK_DIR)/hold_classes_$$corner.log; \
		$(CHECK_ENV) CHECK_ODB=$(FINAL).odb CHECK_CORNER=$$corner CHECK_SDC=$(FLOW_SDC) CHECK_SPEF=$(FINAL)_$$corner.spef \
			CHECK_OUT=$(CHECK_DIR)/hold_chains_$$corner.txt \
			$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/checks/hold_classes.tcl > $$log 2>&1; \
		status=$$?; grep -E '^(RESULT|PASS|FAIL|  )' $$log; \
		if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then echo "FAIL: hold_classes at $$corner, log $$log"; exit 1; fi; \
	done
	@log=$(CHECK_DIR)/repair_classes.log; \
	$(CHECK_ENV) CHECK_ODB=$(FINAL).odb CHECK_BASE=$(BUILD_DIR)/2_floorplan.odb CHECK_LOGS=$(LOG_DIR) \
		CHECK_STAGES="$(BUILD_DIR)/3_place.odb $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/5_2_eco.odb" \
		$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/checks/repair_classes.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(repair|  |log |signal|PASS|FAIL)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then echo "FAIL: repair_classes, log $$log"; exit 1; fi

# worst setup and hold slack at the macro clock gates' enables, at SS and FF on the final layout in functional mode,
# sign-off's mode for both checks
.PHONY: gate-enables
gate-enables:
	@mkdir -p $(CHECK_DIR)
	@for corner in ss ff; do \
		log=$(CHECK_DIR)/gate_enables_$$corner.log; \
		$(CHECK_ENV) CHECK_ODB=$(FINAL).odb CHECK_CORNER=$$corner CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(FINAL)_$$corner.spef \
			CHECK_OUT=$(CHECK_DIR)/gate_enables_$$corner.txt \
			$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/checks/gate_enables.tcl > $$log 2>&1; \
		status=$$?; grep -E '^(RESULT|PASS|FAIL)' $$log; \
		if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then echo "FAIL: gate_enables at $$corner, log $$log"; exit 1; fi; \
	done

# tree table, insertion, clock slew and port register offsets on the tree-stage database, one session a corner, and
# the clock power at tt with the workload activity of the build's sign-off run
CLOCK_ACTIVITY ?= build/signoff/activity/activity.tcl

.PHONY: clock-tree-figures
clock-tree-figures:
	@mkdir -p $(CHECK_DIR)
	@for corner in $(CHECK_CORNERS); do \
		log=$(CHECK_DIR)/clock_tree_$$corner.log; \
		( $(CHECK_ENV) CHECK_ODB=$(BUILD_DIR)/4_cts.odb CHECK_CORNER=$$corner CHECK_ACTIVITY=$(CLOCK_ACTIVITY) \
			CHECK_OUT=$(CHECK_DIR)/clock_tree_$$corner.txt \
			$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/checks/clock_tree_figures.tcl > $$log 2>&1 \
			|| echo "FAIL: clock_tree_figures at $$corner ended with exit $$?" >> $$log ) & \
	done; wait; \
	failed=""; \
	for corner in $(CHECK_CORNERS); do \
		log=$(CHECK_DIR)/clock_tree_$$corner.log; \
		grep -E '^(clock tree|latency|clock (slew|power) at [a-z]+|port registers|FAIL):' $$log; \
		last=$$(grep -E '^(PASS|FAIL)' $$log | tail -1); \
		if [ "$${last#PASS}" != "$$last" ]; then echo "$$last"; else failed="$$failed $$corner"; \
			[ -n "$$last" ] || echo "FAIL: clock_tree_figures at $$corner ended without a verdict"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clock tree figures failed at:$$failed, logs $(CHECK_DIR)/clock_tree_*.log"; exit 1; fi

# each own check on a bad input made from the final layout, which it must fail
checks-selftest:
	@$(CHECK_ENV) SELFTEST_DIR=$(CHECK_DIR)/selftest REPORT_DIR=$(REPORT_DIR) FINAL=$(FINAL) SIGNOFF_OUT=$(SIGNOFF_OUT) \
		sh scripts/checks/selftest.sh

# everything from a clean checkout to GDS and views, then the base branch: sign-off in every mode and group with the
# own checks, the RC fit and the selftests. No failure stops the rest, the branch logs to
# $(CHECK_DIR)/signoff_base.out, and $(CHECK_DIR)/signoff_summary.txt lists each verdict.
SIGNOFF_SUMMARY = $(CHECK_DIR)/signoff_summary.txt
ECO_CHECK_DIR = build/checks_eco

# a step: its name, then the command; a failure is written to the branch's list
define signoff_step_shell
step() { name=$$1; shift; if "$$@"; then echo "PASS $$name" >> $$summary; \
	else echo "FAIL $$name" >> $$summary; echo $$name >> $$summary.failed; fi; }; \
verdict() { log=$$1; out=$$2; key=$$3; line=$$(grep -E '^SIGNOFF ' $$log | tail -1); \
	echo "$${line:-SIGNOFF ERROR: no verdict} ($$out)" >> $$summary; \
	case "$$line" in "SIGNOFF PASS "*) ;; *) echo $$key >> $$summary.failed;; esac; }
endef

signoff-base:
	@mkdir -p $(CHECK_DIR)
	@summary=$(CHECK_DIR)/summary_base.txt; rm -f $$summary $$summary.failed; $(signoff_step_shell); \
	$(SIGNOFF) run $(CONFIG) --out build/signoff > $(CHECK_DIR)/signoff.log 2>&1; \
	verdict $(CHECK_DIR)/signoff.log build/signoff signoff; \
	step "macro-duty, in $(CHECK_DIR)/macro_duty.txt" $(MAKE) --no-print-directory macro-duty SIGNOFF_OUT=build/signoff; \
	$(MAKE) --no-print-directory own-checks || echo own-checks >> $$summary.failed; \
	cat $(CHECK_DIR)/own_checks.txt >> $$summary; \
	step "rc-fit, recorded in $(RC_FIT_OUT)" $(MAKE) --no-print-directory rc-fit; \
	step "unit benches, in build/unit" $(MAKE) --no-print-directory unit; \
	step checks-selftest $(MAKE) --no-print-directory checks-selftest; \
	step views-selftest $(MAKE) --no-print-directory views-selftest; \
	step eco-selftest $(MAKE) --no-print-directory eco-selftest

# sign-off of a metal-only ECO with its own settings, run by hand: the ECO to GDS, the signoff command on its
# configuration, the own checks on its layout and its records
signoff-eco: eco-settings
	@mkdir -p $(CHECK_DIR)
	@summary=$(CHECK_DIR)/summary_eco.txt; rm -f $$summary $$summary.failed; $(signoff_step_shell); \
	step "ECO to GDS" $(MAKE) --no-print-directory eco-finish; \
	$(SIGNOFF) run $(ECO_CONFIG) --out build/signoff_eco > $(CHECK_DIR)/signoff_eco.log 2>&1; \
	verdict $(CHECK_DIR)/signoff_eco.log build/signoff_eco signoff-eco; \
	$(MAKE) --no-print-directory own-checks BUILD_DIR=$(ECO_DIR) CHECK_DIR=$(ECO_CHECK_DIR) REPORT_DIR=$(BASE_DIR)/reports \
		|| echo own-checks-eco >> $$summary.failed; \
	sed 's/$$/ (ECO layout)/' $(ECO_CHECK_DIR)/own_checks.txt >> $$summary; \
	step "eco-records in $(ECO_DIR)/reports" $(MAKE) --no-print-directory eco-records; \
	cat $$summary; [ ! -s $$summary.failed ]

signoff:
	@mkdir -p $(CHECK_DIR)
	@summary=$(SIGNOFF_SUMMARY); rm -f $$summary $(CHECK_DIR)/summary_*.txt*; failed=""; \
	if $(MAKE) --no-print-directory finish views; then echo "PASS flow to GDS and views" >> $$summary; \
		else failed="$$failed flow"; echo "FAIL flow to GDS and views" >> $$summary; fi; \
	echo "signoff: branch base, log in $(CHECK_DIR)/signoff_base.out"; \
	$(MAKE) --no-print-directory signoff-base > $(CHECK_DIR)/signoff_base.out 2>&1; \
	if [ -s $(CHECK_DIR)/summary_base.txt ]; then cat $(CHECK_DIR)/summary_base.txt >> $$summary; \
	else echo "FAIL branch base wrote no summary" >> $$summary; failed="$$failed base"; fi; \
	[ ! -s $(CHECK_DIR)/summary_base.txt.failed ] || failed="$$failed $$(tr '\n' ' ' < $(CHECK_DIR)/summary_base.txt.failed)"; \
	echo; cat $$summary; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"
