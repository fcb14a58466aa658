# integration tables and layout picture from a finished run, written into the repository
# (included after flow/flow.mk and flow/backend.mk, whose settings it uses)

# The targets read a finished build and never start a flow stage, so that a run kept elsewhere can be used as it is
# (HANDOFF_BUILD=/path/build/mwt SIGNOFF_OUT=/path/build/signoff HANDOFF_TECH=/path/build/tech/tech.tcl).
HANDOFF_RUN ?=
HANDOFF_BUILD ?= $(BUILD_DIR)
HANDOFF_TECH ?= $(TECH_TCL)
HANDOFF_WORK ?= $(HANDOFF_BUILD)/handoff
HANDOFF_DOC ?= doc/handoff
SIGNOFF_OUT ?= build/signoff
LAYOUT_PICTURE ?= runs/layout.png
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
STDCELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

.PHONY: handoff handoff-pins handoff-clocks handoff-power handoff-scan handoff-picture handoff-run

# every file names the run that it comes from
handoff-run:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, for example make handoff HANDOFF_RUN=fifth-pass"; exit 1; }
	@mkdir -p $(HANDOFF_DOC) $(HANDOFF_WORK)

handoff-pins: handoff-run
	HANDOFF_ODB=$(HANDOFF_BUILD)/6_final.odb HANDOFF_DIR=$(HANDOFF_DOC) HANDOFF_RUN=$(HANDOFF_RUN) \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/pin_table.tcl > $(HANDOFF_WORK)/pins.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/pins.log; exit 1; }
	@grep '^pin_table:' $(HANDOFF_WORK)/pins.log

# one corner a session, each with its own SPEF
handoff-clocks: handoff-run
	@for corner in ss ff; do \
		echo "handoff-clocks: $$corner, log in $(HANDOFF_WORK)/clocks_$$corner.log"; \
		TECH_TCL=$(HANDOFF_TECH) HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_BUILD)/6_final.odb \
			HANDOFF_SPEF=$(HANDOFF_BUILD)/6_final_$$corner.spef HANDOFF_SDC=$(FUNC_SDC) \
			HANDOFF_OUT=$(HANDOFF_WORK)/clocks_$$corner.txt \
			$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/clock_table.tcl \
			> $(HANDOFF_WORK)/clocks_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/clocks_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/scripts/handoff_tables.py clocks $(HANDOFF_WORK)/clocks_ss.txt $(HANDOFF_WORK)/clocks_ff.txt \
		--run $(HANDOFF_RUN) --out $(HANDOFF_DOC)

handoff-power: handoff-run
	$(PYTHON) flow/scripts/handoff_tables.py power --signoff $(SIGNOFF_OUT) --run $(HANDOFF_RUN) --out $(HANDOFF_DOC)

handoff-scan: handoff-run
	$(PYTHON) flow/scripts/handoff_tables.py scan $(HANDOFF_BUILD)/6_final.v --kit $(STDCELL_MODELS) \
		--work $(HANDOFF_WORK)/scan --run $(HANDOFF_RUN) --out $(HANDOFF_DOC)

handoff-picture: handoff-run
	$(KLAYOUT_PYTHON) flow/scripts/layout_picture.py --def $(HANDOFF_BUILD)/6_final.def --tech $(HANDOFF_TECH) \
		--out $(LAYOUT_PICTURE)

handoff: handoff-pins handoff-clocks handoff-power handoff-scan handoff-picture
