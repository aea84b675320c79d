# ----------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of the pssch block
# ----------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/pssch.toml
BUILD   := build
SIGNOFF := signoff run $(CONFIG)

export TMPDIR := /tmp

.PHONY: help test sim bench mutants coverage xcheck early ci signoff

help:
	@echo "make test       CI checks: lock, design, bench, mutants, placement, floorplan, early sign-off"
	@echo "make sim        local bench runs with Verilator"
	@echo "make model      Murphi models of slot ownership and the write pipeline"
	@echo "make prove      SymbiYosys proofs of the row crossing handshake"
	@echo "make synth | floorplan | gplace | place | cts | grt | route | final    flow stages"
	@echo "make eco        kit-update ECO on the frozen routed database, to GDS"
	@echo "make views      hand-off views of both levels"
	@echo "make unit-cells cells of each unit, from a synthesis that keeps the hierarchy"
	@echo "make gate-activity  enable duty of every clock gate in the workload run"
	@echo "make signoff    both levels to GDS, both sign-off runs and the project's own checks"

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

# Four-state run: no control output unknown after reset, and its
# failing case
xcheck:
	scripts/xcheck.sh
	scripts/xcheck_cases.sh

-include formal/model.mk

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

-include flow/flow.mk
-include eco/eco.mk
-include flow/views.mk

# Enable duty of every clock gate in the bench's workload run
.PHONY: gate-activity
gate-activity:
	scripts/gate_activity.sh workload 1 $(BUILD)/gate_activity

# Cells and flops of each unit, from a synthesis that keeps the hierarchy
.PHONY: unit-cells
unit-cells:
	FLOW_CPUS=$(FLOW_CPUS) NUM_CORES=$(NUM_CORES) scripts/unit_cells.sh $(BUILD)/unit_cells

# IR-drop feed points of both sign-off levels (a committed file)
.PHONY: ir-sources
ir-sources:
	python3 scripts/ir_sources.py signoff/pssch_sources.toml

# Constraints and taps on the globally placed design
early: $(BUILD)/flow/gplace.odb
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------

test: bench mutants coverage xcheck ci-place check-floorplan-cases early

# Every stage to GDS, then the sign-off command and the project's own
# checks on the result. All of them run, and any failure fails the target.
#
# The kit-update ECO starts from the frozen routed database, so it runs
# in the background beside the frozen level's checks. The frozen
# sign-off holds the router lock, which the ECO's OpenROAD session (its
# repair and its 35 GB router) also takes, so the ECO starts once that
# sign-off has ended and the two never share the machine's memory. The
# project's own checks of the frozen level then run beside the ECO. The
# ECO's log is build/eco/make.log.
SIGNOFF_CORES ?= 8

# The scan shift simulation and four-state run of the ECO level's netlist
ECO_NETLIST_ARGS = SCAN_NETLIST=$(BUILD)/eco/eco.v SCAN_WORK=$(BUILD)/eco

signoff: final
	status=0; \
	mkdir -p $(BUILD)/eco; \
	( $(MAKE) --no-print-directory eco > $(BUILD)/eco/make.log 2>&1 ) & eco_pid=$$!; \
	flock $(DROUTE_LOCK) $(SIGNOFF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/pssch || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) prove || status=1; \
	$(MAKE) -f flow/flow.mk scan-sim || status=1; \
	$(MAKE) -f flow/flow.mk scan-sim-cases || status=1; \
	$(MAKE) -f flow/flow.mk xcheck-netlist || status=1; \
	$(MAKE) -f flow/flow.mk xcheck-netlist-cases || status=1; \
	$(MAKE) -f flow/flow.mk check-floorplan CHECK_ODB=$(BUILD)/flow/final.odb || status=1; \
	$(MAKE) -f flow/flow.mk cell-census CHECK_ODB=$(BUILD)/flow/final.odb || status=1; \
	if wait $$eco_pid; then echo "ECO stage: done (log $(BUILD)/eco/make.log)"; \
	else status=1; echo "ECO stage: FAILED (log $(BUILD)/eco/make.log)"; tail -n 40 $(BUILD)/eco/make.log; fi; \
	signoff run signoff/pssch_eco.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/pssch_eco || status=1; \
	$(MAKE) -f eco/eco.mk eco-checks || status=1; \
	$(MAKE) -f eco/eco.mk eco-check-cases || status=1; \
	$(MAKE) -f flow/flow.mk scan-sim $(ECO_NETLIST_ARGS) || status=1; \
	$(MAKE) -f flow/flow.mk scan-sim-cases $(ECO_NETLIST_ARGS) || status=1; \
	$(MAKE) -f flow/flow.mk xcheck-netlist $(ECO_NETLIST_ARGS) || status=1; \
	$(MAKE) -f flow/flow.mk xcheck-netlist-cases $(ECO_NETLIST_ARGS) || status=1; \
	exit $$status
