# ----------------------------------------------------------------------
# eco.mk    Kit-update ECO targets of the pssch block
# ----------------------------------------------------------------------

# Included by the project Makefile after flow/flow.mk, or run alone from
# the project root: make -f eco/eco.mk eco
ifeq ($(origin ORFS_CALL),undefined)
include flow/flow.mk
endif

KIT_BUILD    ?= build/kit
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
ECO_BUILD    ?= build/eco
ECO_CPUS     ?= $(FLOW_CPUS)
ECO_THREADS  ?= $(NUM_CORES)
KIT_CPUS     ?= $(ECO_CPUS)
OPENROAD     ?= openroad

ECO_RESULTS   = $(ECO_BUILD)/results/asap7/pssch/base
ECO_SIGNOFF   = build/signoff/pssch_eco

# ----------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------

# Build copies of the kit files with the update applied
$(KIT_BUILD)/manifest.txt: eco/kit_update.py $(KIT_PLATFORM)/setRC.tcl \
                           $(KIT_PLATFORM)/rcx_patterns.rules \
                           $(wildcard $(KIT_PLATFORM)/lib/NLDM/*.lib*)
	taskset -c $(KIT_CPUS) python3 eco/kit_update.py $(KIT_BUILD) --platform $(KIT_PLATFORM)

# The banned cells are read from the kit update's list when a recipe
# runs, which is after the list has been written. An include would be
# read before it.
KIT_DONT_USE_CELLS = $(strip $(foreach word,$(file < $(KIT_BUILD)/dont_use.mk),\
                       $(if $(findstring _ASAP7_75t_,$(word)),$(word))))

# ----------------------------------------------------------------------
# ORFS with the kit update
# ----------------------------------------------------------------------

# The flow of the frozen design, with the kit's layer RC, extraction
# rules and Liberty replaced by the update's copies, in a work folder of
# its own
ECO_CALL = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(abspath flow/config.mk) \
         WORK_HOME=$(abspath $(ECO_BUILD)) \
         NUM_CORES=$(ECO_THREADS) \
         VERILOG_FILES="$(abspath $(FLOW_RTL))" \
         DONT_USE_CELLS="$(REPAIR_DONT_USE) $(KIT_DONT_USE_CELLS)" \
         MAKE_TRACKS=$(abspath $(FLOW_SCRIPTS)/tracks.tcl) \
         LAYER_PARASITICS_FILE=$(abspath $(KIT_BUILD)/setRC.tcl) \
         RCX_RULES=$(abspath $(KIT_BUILD)/rcx_patterns.rules) \
         LIB_DIR=$(abspath $(KIT_BUILD)/lib/NLDM)

ECO_ORFS = taskset -c $(ECO_CPUS) $(ECO_CALL)

# Slew limit (ps) and margins as in the frozen route ECO
ECO_FLAGS = KIT_DONT_USE_CELLS="$(KIT_DONT_USE_CELLS)" \
            ECO_SLEW_LIMIT=300 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_CLOCK_SLEW_LIMIT=55

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

# As in flow/flow.mk, the ECO reruns only when the content of its
# inputs or its command line changes. The list is expanded when the
# recipe runs, so that it holds the kit update's Liberty copies.
ECO_INPUTS = $(FLOW_BUILD)/route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_SETTINGS) \
             flow/constraints/pssch_func.sdc $(FLOW_SCRIPTS)/final_rc.tcl eco/eco.tcl \
             $(FLOW_SCRIPTS)/extract_spef.tcl $(FLOW_SCRIPTS)/route_changed.tcl $(FLOW_SCRIPTS)/eco_repair.tcl \
             $(addprefix $(KIT_BUILD)/,manifest.txt dont_use.mk setRC.tcl rcx_patterns.rules) \
             $(sort $(wildcard $(KIT_BUILD)/lib/NLDM/*.lib*))

define eco_checksums
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(ECO_CALL) $(ECO_FLAGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_BUILD)/eco.inputs: $(FLOW_BUILD)/route.odb $(KIT_BUILD)/manifest.txt flow-force
	$(call eco_checksums,$(ECO_INPUTS))

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

.PHONY: eco eco-repair

eco: $(ECO_BUILD)/eco.odb

define eco_start
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(FLOW_BUILD)/route.odb $(ECO_RESULTS)/5_0_frozen.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_0_frozen.sdc
endef

# eco.tcl repairs the frozen routed database under the new RC and
# routes the changed nets. The final stage then runs as for the frozen
# design. Its hook, final_rc.tcl, sets only M8 and M9, so the layer RC
# of the update (LAYER_PARASITICS_FILE) stays in force there.
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.inputs
	$(eco_start)
	flock $(DROUTE_LOCK) $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco.tcl) \
	  RUN_LOG_NAME_STEM=5_eco $(ECO_FLAGS)
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/eco.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/eco.gds
	cp $(ECO_RESULTS)/6_final.odb $@

# The ECO up to its repair, without legalization or the router, to read
# the figures before and after repair. It writes no database.
eco-repair: $(ECO_BUILD)/eco.inputs
	$(eco_start)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco.tcl) \
	  RUN_LOG_NAME_STEM=5_eco_repair $(ECO_FLAGS) ECO_STOP_AFTER_REPAIR=1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

.PHONY: eco-checks eco-check-cases

# Both netlists are held to the don't-use list of the clock tree on,
# which the ECO uses as well. It differs from the list of synthesis and
# placement only by the hold buffers HB1xp67 to HB4xp67, which hold
# repair may add from the tree on.
AUDIT = python3 eco/audit_banned.py --flow-dont-use '$(HOLD_DONT_USE)' \
          --kit-list $(KIT_BUILD)/dont_use.mk

LAYOUT_CHECK = taskset -c $(ECO_CPUS) $(OPENROAD) -no_init -no_splash -exit \
                 -threads $(ECO_THREADS) $(abspath eco/check_frozen_layout.tcl)

# The don't-use audit of both netlists, macros and grid against the
# frozen database, and the share of changed cells from the ECO's
# sign-off report. All of them run, and any failure fails the target.
eco-checks: $(ECO_BUILD)/eco.odb $(FLOW_BUILD)/final.odb $(KIT_BUILD)/manifest.txt
	status=0; \
	$(AUDIT) $(FLOW_BUILD)/final.v || status=1; \
	$(AUDIT) $(ECO_BUILD)/eco.v || status=1; \
	FROZEN_ODB=$(abspath $(FLOW_BUILD)/final.odb) CHECK_ODB=$(abspath $(ECO_BUILD)/eco.odb) \
	  $(LAYOUT_CHECK) || status=1; \
	python3 eco/eco_share.py $(ECO_SIGNOFF)/report.json $(FLOW_BUILD)/final.v || status=1; \
	exit $$status

# Each case must fail its check with the line in its expected.txt. A
# case with edit.tcl edits a copy of the frozen database for the layout
# check, one with edit.sh a copy of the frozen netlist for the audit,
# and one with report.json gives the share check a sign-off report.
# kit_update_cases.sh then runs the kit update on bad kits and the audit
# on small netlists of its own.
ECO_CASE_ODB     ?= $(FLOW_BUILD)/final.odb
ECO_CASE_NETLIST ?= $(FLOW_BUILD)/final.v

eco-check-cases: $(ECO_CASE_ODB) $(KIT_BUILD)/manifest.txt
	@for case in tests/cases/eco_*; do \
	  name=$$(basename $$case); \
	  out=$(abspath $(ECO_BUILD))/cases/$$name; \
	  mkdir -p $$out; \
	  if [ -f $$case/edit.tcl ]; then \
	    CHECK_ODB=$(abspath $(ECO_CASE_ODB)) EDITED_ODB=$$out/edited.odb \
	      taskset -c $(ECO_CPUS) $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) \
	      $$case/edit.tcl > $$out/edit.log 2>&1 || { echo "FAIL $$name: edit did not run"; exit 1; }; \
	    check="FROZEN_ODB=$(abspath $(ECO_CASE_ODB)) CHECK_ODB=$$out/edited.odb $(LAYOUT_CHECK)"; \
	  elif [ -f $$case/edit.sh ]; then \
	    $$case/edit.sh $(ECO_CASE_NETLIST) $$out/edited.v > $$out/edit.log 2>&1 \
	      || { echo "FAIL $$name: edit did not run"; exit 1; }; \
	    check="$(AUDIT) $$out/edited.v"; \
	  elif [ -f $$case/report.json ]; then \
	    check="python3 eco/eco_share.py $$case/report.json $(ECO_CASE_NETLIST)"; \
	  else \
	    echo "FAIL $$name: no edit.tcl, edit.sh or report.json"; exit 1; \
	  fi; \
	  if eval "$$check" > $$out/check.log 2>&1; then \
	    echo "FAIL $$name: the check passed"; exit 1; \
	  fi; \
	  if ! grep -qF -f $$case/expected.txt $$out/check.log; then \
	    echo "FAIL $$name: expected failure not reported"; exit 1; \
	  fi; \
	  echo "PASS $$name"; \
	done
	@AUDIT_DONT_USE='$(HOLD_DONT_USE)' taskset -c $(KIT_CPUS) eco/kit_update_cases.sh
