# ----------------------------------------------------------------------
# config.mk    ORFS design settings of the pssch block
# ----------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
KIT_DIR      = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = pssch
export DESIGN_NICKNAME = pssch

export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(FLOW_DIR)/constraints/pssch_func.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_256x256.lef \
                         $(KIT_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Synthesis maps at the slow corner. Placement repairs at slow and fast,
# with the macros' single typical view in both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# LVT first gives the flops and clock buffers. This order leaves 11% of
# the synthesized cells in SLVT, under the 32% limit.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at this clock, and ABC's
# area script pushes the SLVT share past the limit.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Register arrays are mapped word by word right after reading, so that
# the netlist keeps the RTL's register names (see the script)
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_memories.tcl

# The SDC sets its periods through variables, which ORFS can't parse
export ABC_CLOCK_PERIOD_IN_PS = 909

# DONT_USE_CELLS and MAKE_TRACKS are set on make's command line
# (flow.mk), because the platform assigns them after this file.

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The stage's setup repair sets no don't-use list of its own, so the
# hook sets it first
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/dont_use.tcl

# Outline fixed at RTL freeze: the core was sized from the synthesized
# area (standard cells and macros) at 52%, width to height 1.6:1, with a
# margin of eight rows (8 x 0.27 um) for the pin escapes. Later RTL
# changes keep it, so the pins, the grid and the IR feed points stay.
export DIE_AREA            = 0 0 290.230 183.014
export CORE_AREA           = 2.16 2.16 288.070 180.854

export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/pins.tcl
export PIN_ORDER_FILE      = $(FLOW_DIR)/pin_order.cfg

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# The stock macro placer still runs and finds every macro fixed. It is
# given the same halo as the rows.
export MACRO_PLACE_HALO    = 2 2

export POST_TAPCELL_TCL    = $(FLOW_DIR)/scripts/scan_swap.tcl

# Global placement can leave a register over a macro of the row, up to
# 60 um below its top edge, and the legalizer's default reach of 500
# sites and 100 rows (27 um) then fails (DPL-0036 on
# u_comb.u_window.fill_data[191], 10 um inside a soft-buffer macro).
# The reach is given in um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/connect_supplies.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/scripts/place_repair.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# Repair of slew at placement and global route aims 20% under the
# Liberty limit: after detailed routing, five pins of run route-r2 were
# up to 12% over it at SS (357 ps against 320, long single-fanout nets
# whose routes came out longer than their global-route estimate).
export SLEW_MARGIN            = 20

# Hold repair margin (ps), used from clock tree synthesis on. The
# constraints already carry the specification's 8 ps of hold
# uncertainty, and the route stage repairs hold again on extracted
# parasitics with 5 ps. A shift path inside one clock leaf holds by about
# 17 ps at FF, so a margin of 20 ps gave 7,569 scan inputs a buffer each
# that sign-off does not need (run cts-r2).
export HOLD_SLACK_MARGIN      = 5

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Scan stitching and the macro clock pins come before the tree. The
# stock repair after the tree is skipped, because the SDC must be read
# again with propagated clocks first (post_cts.tcl).
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC               = $(FLOW_DIR)/constraints/pssch_func.sdc

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_gate.tcl

# ----------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/final_rc.tcl
