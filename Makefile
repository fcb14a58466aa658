# Jhansi-MWT: RTL, bench, models, flow and sign-off

SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

SIGNOFF := signoff
CONFIG := signoff/mwt.toml

.PHONY: all test bench mutants unit early model clean

all: place

include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include scripts/checks/checks.mk
include flow/eco/eco.mk
include flow/eco/metal.mk

# the test command of the README, run by .ci/run
test: ci

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only design,bench,mutants

# unit benches, each folder's run.sh; every folder runs and any failure fails the target
UNIT_DIR = build/unit

unit:
	@failed=""; \
	for unit in front overlap resync return; do \
		echo "== unit $$unit"; \
		OUT=$(UNIT_DIR)/$$unit RESYNC_BUILD=$(UNIT_DIR)/$$unit RETURN_BUILD=$(UNIT_DIR)/$$unit \
			sh tests/unit/$$unit/run.sh || failed="$$failed $$unit"; \
	done; \
	[ -z "$$failed" ] || { echo "unit benches failed:$$failed"; exit 1; }

clean:
	rm -rf build/mwt build/tech build/signoff
