# ----------------------------------------------------------------------
# timing_eco.tcl    Setup repair on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_INPUT_ODB)] 5_route.sdc

set ::clock_tree_built 1
source $::env(FUNC_SDC)

set block [ord::get_db_block]

proc report_slack {label} {
  puts "Timing ECO $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

# The platform has one set of extraction rules, so both corners read the
# same file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_eco_start.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack "start, extracted"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Only Vt swaps and larger sizes. Buffering fails here: the resizer
# cannot rebuild a net's tree from the incremental global route
# (RSZ-0074), and with extracted parasitics alone it crashes.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup" -verbose
report_slack "after repair, changed nets estimated"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "Timing ECO: [llength $changed] cells changed"

# ----------------------------------------------------------------------
# Legalization and routing of the changed cells
# ----------------------------------------------------------------------

# Every other cell is locked, so only the cells with a new footprint
# move.
set resized {}
foreach inst $changed {
  lassign [dict get $masters [$inst getName]] old
  set old_master [[ord::get_db] findMaster $old]
  if {[$old_master getWidth] != [[$inst getMaster] getWidth]} { lappend resized $inst }
}
puts "Timing ECO: [llength $resized] cells with a new footprint"

set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked { $inst setPlacementStatus PLACED }

# A new master, even of the same footprint, takes the wires off the
# cell's nets, so those nets are routed again
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
puts "Timing ECO: $unrouted nets to route again"
global_route -end_incremental

if {[info exists ::env(ECO_SKIP_DETAILED_ROUTE)]} {
  report_slack "before detailed route"
  exit
}

# The router's settings as the flow's own detailed route passes them
set route_args "-verbose 1"
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set_propagated_clock [all_clocks]
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_eco_end.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack "end, extracted"

write_db $::env(ECO_OUTPUT_ODB)
