# Srirangam-IBA build: bench, flow and sign-off
SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/iba.toml
JOBS ?= 8

.PHONY: all bench mutants coverage early ci help

all: place

include flow/flow.mk
include scripts/cells.mk
include model/model.mk
include scripts/own.mk
include flow/handoff.mk
include scripts/handoff/handoff_docs.mk
include scripts/power/power.mk
include scripts/clock/clock.mk

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# CONSTRAINTS ON THE PLACED DATABASE
early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

# CONTINUOUS INTEGRATION
# The function checks and the flow share no files, so they run side by side.
.PHONY: ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) --no-print-directory own-gate-assertions

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory flow-check early

help:
	@echo "bench mutants coverage synth floorplan place flow-check early model own-checks ci"
