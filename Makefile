# Jhansi-MWT: RTL, bench, models, flow and sign-off

SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

SIGNOFF := signoff
CONFIG := signoff/mwt.toml

.PHONY: all test ci bench mutants early model signoff check-floorplan clean

all: place

include flow/flow.mk
include model/model.mk

# the test command of the README, run by .ci/run
test: ci

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants
	$(MAKE) place
	$(MAKE) flow-checks
	$(SIGNOFF) run $(CONFIG) --early build/mwt/3_place.odb
	$(MAKE) check-floorplan

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only design,bench,mutants

clean:
	rm -rf build/mwt build/tech build/signoff
