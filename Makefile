# Jhansi-MWT: RTL, bench, models, flow and sign-off

SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

SIGNOFF := signoff
CONFIG := signoff/mwt.toml

.PHONY: all test bench mutants early model clean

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

clean:
	rm -rf build/mwt build/tech build/signoff
