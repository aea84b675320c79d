# ----------------------------------------------------------------------
# report_stage.tcl    Timing and clock report at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_query.tcl]

set corner $::env(REPORT_CORNER)
switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement"
}

set report [open $::env(STAGE_REPORT) w]
puts $report "Corner $corner, $parasitics parasitics, [file tail $::env(CHECK_ODB)], [file tail $::env(CHECK_SDC)]"
puts $report ""

# ----------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------

puts $report [format "%-10s %-6s %10s %12s %8s" Clock Check "WNS (ps)" "TNS (ps)" Failing]
foreach clock {core_clk fe_clk} {
  foreach {check delay} {setup max hold min} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -path_group $clock \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    if {!$failing} {
      set path [lindex [find_timing_paths -path_delay $delay -path_group $clock] 0]
      if {$path ne ""} { set worst [get_property $path slack] }
    }
    puts $report [format "%-10s %-6s %10.1f %12.1f %8d" $clock $check $worst $total $failing]
  }
}
puts $report ""

# ----------------------------------------------------------------------
# Clock arrival at registers
# ----------------------------------------------------------------------

puts $report [format "%-10s %8s %10s %10s %10s %10s %12s" \
                Clock Sinks "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)" "Slew (ps)"]
foreach clock {core_clk fe_clk} {
  set registers [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [get_full_name $pin] $pin
  }
  lassign [clock_arrivals $registers arrival_max_rise] mean arrivals
  set values [dict values $arrivals]
  set slew 0.0
  dict for {name pin} $registers {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $report [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f %12.1f" $clock [llength $values] \
                  [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
                  [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $slew]
}
puts $report ""

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

puts $report [format "%-10s %8s %10s %14s %14s" Clock Registers "Mean (ps)" "Earliest (ps)" "Latest (ps)"]
foreach clock {core_clk fe_clk} {
  set registers [port_registers $clock]
  lassign [clock_arrivals $registers arrival_max_rise] mean arrivals
  set values [dict values $arrivals]
  puts $report [format "%-10s %8d %10.1f %14.1f %14.1f" $clock [llength $values] $mean \
                  [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
                  [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $::env(STAGE_REPORT)
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $::env(STAGE_REPORT)
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $::env(STAGE_REPORT)
puts "Stage report written to $::env(STAGE_REPORT)"
