# ----------------------------------------------------------------------
# report_timing.tcl    Setup report at SS after placement
# ----------------------------------------------------------------------

# Slow libraries only, the committed functional SDC (derates and
# uncertainties included) and placement parasitics
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "Setup at SS (0.63 V, 100 C), placement parasitics, 5% OCV, 10% on SRAMs"
puts $report "Database: [file tail $::env(CHECK_ODB)]"
puts $report ""

# ----------------------------------------------------------------------
# Worst slack per clock
# ----------------------------------------------------------------------

puts $report [format "%-10s %12s %12s %10s" Clock "WNS (ps)" "TNS (ps)" Failing]
foreach clock {core_clk fe_clk} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $clock \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  if {!$failing} {
    set path [lindex [find_timing_paths -path_delay max -path_group $clock] 0]
    set worst [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
  }
  puts $report [format "%-10s %12.1f %12.1f %10d" $clock $worst $total $failing]
}
puts $report ""
close $report

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $::env(TIMING_REPORT)

puts "Timing report written to $::env(TIMING_REPORT)"
