# ----------------------------------------------------------------------
# flow.mk    Flow stages from synthesis to GDS
# ----------------------------------------------------------------------

# Included by the project Makefile, or run alone from the project root:
#   make -f flow/flow.mk ci-place

FLOW_BUILD   ?= build/flow
FLOW_CPUS    ?= 0-7
NUM_CORES    ?= 8
FLOW_RTL     ?= $(sort $(wildcard rtl/*.sv))

FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/pssch/base
FLOW_REPORTS  = $(FLOW_BUILD)/reports
FLOW_SCRIPTS  = flow/scripts

# The platform assigns DONT_USE_CELLS and MAKE_TRACKS after the design
# settings, so only the command line can set them. DFFHQx4 has no scan
# twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From the clock tree on, hold repair may also use the kit's delay cells
# HB1xp67 to HB4xp67, whose pins are M1 bars of the same shape as
# BUFx2's. Every other fractional-drive cell stays barred, the cells of
# the kit update among them. Synthesis and placement keep the first list,
# so that their netlists do not change.
FLOW_XP_CELLS = A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 \
                AOI221xp5 AOI222xp33 AOI22xp33 AOI22xp5 AOI311xp33 \
                AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 \
                AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 \
                INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 \
                NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 \
                NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 \
                OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 \
                OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 \
                OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 \
                OAI33xp33 XNOR2xp5 XOR2xp5

HOLD_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(FLOW_XP_CELLS)) SDF* ICG* DFFHQx4*

# Repair from the tree on may also size the scan flops, which scan_swap.tcl
# has put in the place of every flop by then. With them barred, the
# input queue's launch flop stayed SDFHx1 (57 ps to its output, into a
# five-buffer fanout tree), and the repair after the tree ended at
# -34.4 ps at SS. With them allowed, one repair pass on the same
# database reached -19.3 ps (run cts-r5).
REPAIR_DONT_USE = $(filter-out SDF*,$(HOLD_DONT_USE))

ORFS_CALL = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(abspath flow/config.mk) \
         WORK_HOME=$(abspath $(FLOW_BUILD)) \
         NUM_CORES=$(NUM_CORES) \
         VERILOG_FILES="$(abspath $(FLOW_RTL))" \
         DONT_USE_CELLS="$(FLOW_DONT_USE)" \
         MAKE_TRACKS=$(abspath $(FLOW_SCRIPTS)/tracks.tcl)

# The thread count changes results and the cores they run on do not, so
# only the first is a stage input
ORFS = taskset -c $(FLOW_CPUS) $(ORFS_CALL)

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes. Each
# stage's .inputs file holds their checksums and the ORFS command line,
# and is rewritten only when they differ.
FLOW_SETTINGS = flow/config.mk

SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_SETTINGS) \
               flow/constraints/pssch_func.sdc $(FLOW_SCRIPTS)/synth_memories.tcl

FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc \
                   $(FLOW_SETTINGS) flow/pin_order.cfg \
                   $(addprefix $(FLOW_SCRIPTS)/,dont_use.tcl tracks.tcl pins.tcl macro_row.tcl \
                     macros.tcl scan_swap.tcl pdn.tcl)

GPLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
                $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/connect_supplies.tcl

PLACE_INPUTS = $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_SETTINGS) \
               $(FLOW_SCRIPTS)/place_repair.tcl

CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SETTINGS) \
             flow/constraints/pssch_func.sdc \
             $(addprefix $(FLOW_SCRIPTS)/,clock_query.tcl scan_stitch.tcl pre_cts.tcl \
               clock_balance.tcl post_cts.tcl)

GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_SETTINGS) \
             $(FLOW_SCRIPTS)/route_gate.tcl

ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_SETTINGS) \
               flow/constraints/pssch_func.sdc $(FLOW_SCRIPTS)/post_route.tcl \
               $(FLOW_SCRIPTS)/extract_spef.tcl $(FLOW_SCRIPTS)/route_changed.tcl \
               $(FLOW_SCRIPTS)/eco_repair.tcl

FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_SETTINGS) \
               $(FLOW_SCRIPTS)/final_rc.tcl

define write_checksums
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(ORFS_CALL)$(if $(2), $(2))' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-force
flow-force:

$(FLOW_BUILD)/synth.inputs: flow-force
	$(call write_checksums,$(SYNTH_INPUTS))

$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.odb flow-force
	$(call write_checksums,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/gplace.inputs: $(FLOW_BUILD)/floorplan.odb flow-force
	$(call write_checksums,$(GPLACE_INPUTS))

$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/gplace.odb flow-force
	$(call write_checksums,$(PLACE_INPUTS))

$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/place.odb flow-force
	$(call write_checksums,$(CTS_INPUTS),$(CTS_FLAGS))

$(FLOW_BUILD)/grt.inputs: $(FLOW_BUILD)/cts.odb flow-force
	$(call write_checksums,$(GRT_INPUTS),$(GRT_FLAGS))

$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/grt.odb flow-force
	$(call write_checksums,$(ROUTE_INPUTS),$(ROUTE_FLAGS))

$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/route.odb flow-force
	$(call write_checksums,$(FINAL_INPUTS))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: synth floorplan gplace place cts grt route final

synth:     $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
gplace:    $(FLOW_BUILD)/gplace.odb
place:     $(FLOW_BUILD)/place.odb $(FLOW_REPORTS)/place_timing.rpt
cts:       $(FLOW_BUILD)/cts.odb $(FLOW_REPORTS)/cts_slow.rpt $(FLOW_REPORTS)/cts_fast.rpt \
           $(FLOW_REPORTS)/cts_typical.rpt
grt:       $(FLOW_BUILD)/grt.odb
route:     $(FLOW_BUILD)/route.odb $(FLOW_REPORTS)/route_slow.rpt $(FLOW_REPORTS)/route_fast.rpt
final:     $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $@

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(FLOW_BUILD)/gplace.odb: $(FLOW_BUILD)/gplace.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

# The tree builder's own insertion-delay balancing puts its delay below
# the clock gates, which makes their enables earlier still. It is
# switched off, and clock_balance.tcl levels the branches after the
# tree, above the gates where it can. Only this stage reads the flags,
# so they stand here and not in config.mk.
CTS_FLAGS = CTS_ARGS="-sink_clustering_enable -repair_clock_nets -no_insertion_delay \
              -buf_list BUFx12_ASAP7_75t_L" DONT_USE_CELLS="$(REPAIR_DONT_USE)"

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(ORFS) $(CTS_FLAGS) do-4_1_cts do-4_cts
	cp $(FLOW_RESULTS)/4_cts.odb $@

# Global route stops on overflow, and route_gate.tcl on a global route
# far from timing, before the detailed router starts.
#
# Setup is repaired here with 20 ps of margin. The window's long select
# nets lost 21 ps on average from the global-route estimate to
# extraction (run route-r6), so with no margin the window paths that
# passed here failed after routing. With the margin the 64 window
# endpoints came out at +19.8 ps or better in the estimate, against 57
# of them under 20 ps without it (run cts-r3).
GRT_FLAGS = DONT_USE_CELLS="$(REPAIR_DONT_USE)" SETUP_SLACK_MARGIN=20

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.inputs
	$(ORFS) $(GRT_FLAGS) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# After its passes, the detailed router's session runs the ECO of
# post_route.tcl: slew, clock-sink slew, setup and hold repair on
# extracted parasitics, then a route of the touched nets, and a second
# round when the extracted result still misses setup or hold. The slew
# limit (ps) is the Liberty limit less 20, and the clock-sink limit is
# taken at SS under sign-off's 60 ps at TT. The detailed router peaks at about 38 GB on
# this block, so two builds on one machine take turns at it (a lock
# file in TMPDIR).
ROUTE_FLAGS = POST_DETAIL_ROUTE_TCL=$(abspath $(FLOW_SCRIPTS)/post_route.tcl) \
              ECO_SLEW_LIMIT=300 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_CLOCK_SLEW_LIMIT=55 \
              DONT_USE_CELLS="$(REPAIR_DONT_USE)"

DROUTE_LOCK ?= $(or $(TMPDIR),/tmp)/pssch-droute.lock

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	flock $(DROUTE_LOCK) $(ORFS) $(ROUTE_FLAGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.inputs
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds
	cp $(FLOW_RESULTS)/6_final.odb $@

# Slack, clock arrival and port-register spread, one corner a session
$(FLOW_REPORTS)/cts_%.rpt: $(FLOW_BUILD)/cts.odb $(FLOW_SCRIPTS)/report_stage.tcl
	@mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/report_stage.tcl) \
	  RUN_LOG_NAME_STEM=report_cts_$* REPORT_CORNER=$* \
	  CHECK_ODB=$(abspath $<) CHECK_SDC=$(abspath flow/constraints/pssch_func.sdc) \
	  STAGE_REPORT=$(abspath $@)

$(FLOW_REPORTS)/route_%.rpt: $(FLOW_BUILD)/route.odb $(FLOW_SCRIPTS)/report_stage.tcl
	@mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/report_stage.tcl) \
	  RUN_LOG_NAME_STEM=report_route_$* REPORT_CORNER=$* \
	  CHECK_ODB=$(abspath $<) CHECK_SDC=$(abspath flow/constraints/pssch_func.sdc) \
	  STAGE_REPORT=$(abspath $@)

# Setup at SS with the committed constraints, derates and uncertainties
$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_BUILD)/place.odb $(FLOW_SCRIPTS)/report_timing.tcl
	@mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/report_timing.tcl) \
	  RUN_LOG_NAME_STEM=report_timing \
	  CHECK_ODB=$(abspath $<) CHECK_SDC=$(abspath flow/constraints/pssch_func.sdc) \
	  TIMING_REPORT=$(abspath $@)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

.PHONY: ci-place check-floorplan check-floorplan-cases scan-sim scan-sim-cases cell-census flow-times \
        xcheck-netlist xcheck-netlist-cases

# CI: synthesis, floorplan and global placement, then the constraint,
# macro and supply checks and the floorplan check
ci-place: $(FLOW_BUILD)/gplace.odb
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/ci_checks.tcl) \
	  RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_ODB=$(abspath $<) CHECK_SDC=$(abspath flow/constraints/pssch_func.sdc)
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/ci_checks.tcl) \
	  RUN_LOG_NAME_STEM=ci_checks_shift CHECK_NAMES_ONLY=1 \
	  CHECK_ODB=$(abspath $<) CHECK_SDC=$(abspath flow/constraints/pssch_shift.sdc)
	$(MAKE) -f flow/flow.mk check-floorplan CHECK_ODB=$<

CHECK_ODB ?= $(FLOW_BUILD)/place.odb

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) PROJECT_DIR=$(abspath .)

# Each case edits a copy of the placed design and must fail the check
# with the line in its expected.txt
check-floorplan-cases: $(FLOW_BUILD)/gplace.odb
	@for case in tests/cases/floorplan_*; do \
	  name=$$(basename $$case); \
	  out=$(FLOW_BUILD)/cases/$$name; \
	  mkdir -p $$out; \
	  $(ORFS) run RUN_SCRIPT=$(abspath $$case/edit.tcl) RUN_LOG_NAME_STEM=case_edit \
	    CHECK_ODB=$(abspath $<) EDITED_ODB=$(abspath $$out)/edited.odb > $$out/edit.log 2>&1 \
	    || { echo "FAIL $$name: edit did not run"; exit 1; }; \
	  if $(MAKE) -f flow/flow.mk check-floorplan CHECK_ODB=$$out/edited.odb > $$out/check.log 2>&1; then \
	    echo "FAIL $$name: the check passed"; exit 1; \
	  fi; \
	  if ! grep -qF -f $$case/expected.txt $$out/check.log; then \
	    echo "FAIL $$name: expected failure not reported"; exit 1; \
	  fi; \
	  echo "PASS $$name"; \
	done

# Shift through every chain of the final netlist. The ECO level's
# netlist is simulated with SCAN_NETLIST=build/eco/eco.v and
# SCAN_WORK=build/eco.
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_WORK    ?= $(FLOW_BUILD)

scan-sim: $(FLOW_BUILD)/final.odb
	scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(SCAN_WORK)/scan_sim

# Each case edits a copy of the final netlist and must fail the
# simulation with the line in its expected.txt
scan-sim-cases: $(FLOW_BUILD)/final.odb
	@for case in tests/cases/scan_*; do \
	  name=$$(basename $$case); \
	  out=$(SCAN_WORK)/cases/$$name; \
	  mkdir -p $$out; \
	  $$case/edit.sh $(SCAN_NETLIST) $$out/edited.v || { echo "FAIL $$name: edit did not run"; exit 1; }; \
	  if scripts/scan_shift_sim.sh $$out/edited.v $$out/sim > $$out/sim.log 2>&1; then \
	    echo "FAIL $$name: the simulation passed"; exit 1; \
	  fi; \
	  if ! grep -qF -f $$case/expected.txt $$out/sim.log; then \
	    echo "FAIL $$name: expected failure not reported"; exit 1; \
	  fi; \
	  echo "PASS $$name"; \
	done

# Four-state run on the final netlist, and its failing case. The ECO
# level's netlist is run with SCAN_NETLIST and SCAN_WORK as above.
xcheck-netlist: $(FLOW_BUILD)/final.odb
	scripts/xcheck.sh --netlist $(SCAN_NETLIST) $(SCAN_WORK)/xcheck

xcheck-netlist-cases: $(FLOW_BUILD)/final.odb
	scripts/xcheck_cases.sh --netlist $(SCAN_NETLIST) $(SCAN_WORK)/xcheck-cases

# Placed cells by class, and hold buffers by the pins they feed
cell-census:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/cell_census.tcl) \
	  RUN_LOG_NAME_STEM=cell_census CHECK_ODB=$(abspath $(CHECK_ODB))

flow-times:
	@$(ORFS) elapsed
