# ----------------------------------------------------------------------
# views.mk    Hand-off views of each sign-off level
# ----------------------------------------------------------------------

# Included by the project Makefile, or run alone from the project root:
#   make -f flow/views.mk views-pssch VIEW_ODB=copy/of/final.odb
# Each level's database has its rule in flow.mk or eco.mk, so that
# views build from a clean checkout.

ifeq ($(firstword $(MAKEFILE_LIST)),flow/views.mk)
include flow/flow.mk
include eco/eco.mk
endif

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

VIEW_ODB_pssch           = $(FLOW_BUILD)/final.odb
VIEW_GDS_pssch           = $(FLOW_BUILD)/final.gds

VIEW_ODB_pssch_eco       = build/eco/eco.odb
VIEW_GDS_pssch_eco       = build/eco/eco.gds
VIEW_RCX_RULES_pssch_eco = build/kit/rcx_patterns.rules
VIEW_SET_RC_pssch_eco    = build/kit/setRC.tcl

.PHONY: views view-files

views: views-pssch views-pssch_eco

# Each level runs in a make of its own, where VIEW_ODB, VIEW_GDS,
# VIEW_OUT, VIEW_RCX_RULES and VIEW_SET_RC may be given on the command
# line in place of the level's settings above
views-%:
	$(MAKE) --no-print-directory -f flow/views.mk VIEW_NAME=$* view-files

ifdef VIEW_NAME

VIEW_ODB       ?= $(VIEW_ODB_$(VIEW_NAME))
VIEW_GDS       ?= $(VIEW_GDS_$(VIEW_NAME))
VIEW_OUT       ?= build/views/$(VIEW_NAME)
VIEW_WORK      ?= $(dir $(VIEW_OUT))work/$(VIEW_NAME)
VIEW_RCX_RULES ?= $(or $(VIEW_RCX_RULES_$(VIEW_NAME)),$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)
VIEW_SET_RC    ?= $(or $(VIEW_SET_RC_$(VIEW_NAME)),$(FLOW_HOME)/platforms/asap7/setRC.tcl)

# A database without routing, such as build/flow/cts.odb for an early
# start of the top, needs VIEW_PARASITICS=placement
VIEW_PARASITICS ?= extracted

ifeq ($(VIEW_ODB),)
$(error Level $(VIEW_NAME) has no database: set VIEW_ODB_$(VIEW_NAME) or VIEW_ODB)
endif

VIEW_CORNERS = slow typical fast
VIEW_MODES   = func shift

VIEW_LAYOUT  = $(addprefix $(VIEW_OUT)/pssch,.lef .v _pg.v _pins.txt)
VIEW_TIMING  = $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/pssch_$(corner).lib $(VIEW_OUT)/pssch_$(corner).spef)
VIEW_SDC     = $(VIEW_MODES:%=$(VIEW_OUT)/pssch_%.sdc)

view-files: $(VIEW_OUT)/pssch.gds $(VIEW_OUT)/pin_order.cfg $(VIEW_LAYOUT) $(VIEW_TIMING) $(VIEW_SDC)

VIEW_RUN = $(ORFS) run VIEW_ODB=$(abspath $(VIEW_ODB)) VIEW_OUT=$(abspath $(VIEW_OUT)) \
             VIEW_WORK=$(abspath $(VIEW_WORK))

# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

# The GDS is written together with the database, so its copy follows
# the database
$(VIEW_OUT)/pssch.gds: $(VIEW_ODB)
	@mkdir -p $(@D)
	cp $(VIEW_GDS) $@.new
	mv $@.new $@

$(VIEW_OUT)/pin_order.cfg: flow/pin_order.cfg
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Abstract, netlists and pin list
# ----------------------------------------------------------------------

$(VIEW_WORK)/layout.inputs: $(VIEW_ODB) flow-force
	$(call write_checksums,$(VIEW_ODB) $(FLOW_SCRIPTS)/views_layout.tcl)

$(VIEW_LAYOUT) &: $(VIEW_WORK)/layout.inputs
	@mkdir -p $(VIEW_OUT)
	$(VIEW_RUN) RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/views_layout.tcl) \
	  RUN_LOG_NAME_STEM=views_$(VIEW_NAME)_layout \
	  || { rm -f $(VIEW_LAYOUT); exit 1; }

# ----------------------------------------------------------------------
# Parasitics and timing models
# ----------------------------------------------------------------------

# write_timing_model counts the driving cell of a clock port into every
# arc. OpenSTA cannot remove a driving cell once it is set, so the
# models read a copy of the functional SDC whose set_driving_cell
# leaves the clock ports out. The copy fails if that line has changed.
VIEW_MODEL_SDC = $(VIEW_WORK)/pssch_func_model.sdc

$(VIEW_MODEL_SDC): flow/constraints/pssch_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $< > $@.new
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $@.new
	mv $@.new $@

VIEW_TIMING_INPUTS = $(VIEW_CORNERS:%=$(VIEW_WORK)/timing_%.inputs)

$(VIEW_TIMING_INPUTS): $(VIEW_WORK)/timing_%.inputs: $(VIEW_ODB) $(VIEW_MODEL_SDC) $(VIEW_RCX_RULES) \
                          $(VIEW_SET_RC) flow-force
	$(call write_checksums,$(VIEW_ODB) $(VIEW_MODEL_SDC) $(VIEW_RCX_RULES) $(VIEW_SET_RC) \
	  $(FLOW_SCRIPTS)/views_timing.tcl,VIEW_PARASITICS=$(VIEW_PARASITICS))

$(VIEW_OUT)/pssch_%.lib $(VIEW_OUT)/pssch_%.spef: $(VIEW_WORK)/timing_%.inputs
	@mkdir -p $(VIEW_OUT)
	$(VIEW_RUN) RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/views_timing.tcl) \
	  RUN_LOG_NAME_STEM=views_$(VIEW_NAME)_$* VIEW_CORNER=$* \
	  VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_SDC=$(abspath $(VIEW_MODEL_SDC)) \
	  VIEW_RCX_RULES=$(abspath $(VIEW_RCX_RULES)) VIEW_SET_RC=$(abspath $(VIEW_SET_RC)) \
	  || { rm -f $(VIEW_OUT)/pssch_$*.lib $(VIEW_OUT)/pssch_$*.spef; exit 1; }

# ----------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------

VIEW_SDC_INPUTS = $(VIEW_MODES:%=$(VIEW_WORK)/sdc_%.inputs)

$(VIEW_SDC_INPUTS): $(VIEW_WORK)/sdc_%.inputs: $(VIEW_ODB) $(VIEW_OUT)/pssch_slow.spef \
                      flow/constraints/pssch_%.sdc flow-force
	$(call write_checksums,$(VIEW_ODB) $(VIEW_OUT)/pssch_slow.spef flow/constraints/pssch_$*.sdc \
	  $(FLOW_SCRIPTS)/views_sdc.tcl)

$(VIEW_OUT)/pssch_%.sdc: $(VIEW_WORK)/sdc_%.inputs
	@mkdir -p $(VIEW_OUT)
	$(VIEW_RUN) RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/views_sdc.tcl) \
	  RUN_LOG_NAME_STEM=views_$(VIEW_NAME)_$* \
	  VIEW_SDC=$(abspath flow/constraints/pssch_$*.sdc) \
	  VIEW_SPEF=$(abspath $(VIEW_OUT)/pssch_slow.spef) VIEW_SDC_OUT=$(abspath $@) \
	  || { rm -f $@; exit 1; }

endif
