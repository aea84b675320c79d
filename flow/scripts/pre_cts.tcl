# ----------------------------------------------------------------------
# pre_cts.tcl    Scan enable tree and SRAM clock gates
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# This hook runs before the stage sets its don't-use list, and the
# list does not persist in the database
set_dont_use $::env(DONT_USE_CELLS)

# The constraints hold scan_en by case analysis, under which the port
# buffer and repair_design both pass it over. With the case lifted,
# repair_design builds a tree for its 12,000 loads.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------

# Each SRAM is clocked by a clock gate of its own in its wrapper. Left on
# the net, the gates get a tree of their own that runs ahead of the
# registers. Their clock pins are taken off here and hung on the
# register tree beside their SRAM once it is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "pre_cts: [$inst getName] is not clocked by a clock gate"
  }
  set pin [$gate findITerm CLK]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# ----------------------------------------------------------------------
# Clock wire
# ----------------------------------------------------------------------

# The platform estimates clock wire at 51 ohm/um. The tree is routed
# mostly on M5, which has 19.
set_wire_rc -clock -layer M5
