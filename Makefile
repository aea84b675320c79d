# ----------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of the pssch block
# ----------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/pssch.toml
BUILD   := build
SIGNOFF := signoff run $(CONFIG)

export TMPDIR := /tmp

.PHONY: help test sim bench mutants coverage early ci signoff

help:
	@echo "make test       CI checks: lock, design, bench, mutants, placement, floorplan, early sign-off"
	@echo "make sim        local bench runs with Verilator"
	@echo "make model      Murphi models of slot ownership and the write pipeline"
	@echo "make synth | floorplan | place    flow stages"
	@echo "make signoff    every level from a clean checkout, then the whole sign-off run"

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

sim:
	tb/run_local.sh

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only mutants -j 8 --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out $(BUILD)/signoff/coverage

-include formal/model.mk

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

-include flow/flow.mk

# Constraints and taps on the globally placed design
early: $(BUILD)/flow/gplace.odb
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------

test: bench mutants ci-place check-floorplan-cases early

signoff:
	$(SIGNOFF) --out $(BUILD)/signoff/pssch
