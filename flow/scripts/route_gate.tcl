# ----------------------------------------------------------------------
# route_gate.tcl    Congestion and timing gate after global routing
# ----------------------------------------------------------------------

# global_route stops on overflow by itself. Detailed routing takes most
# of the run, so it starts only from a global route near timing.
set setup_floor -45.0
set hold_floor  -10.0

set report [open $::env(REPORTS_DIR)/route_gate.rpt w]
puts $report [format "%-10s %-6s %12s %12s %12s" Clock Corner "Setup WNS" "Setup TNS" "Hold WNS"]

set failures {}
foreach corner {slow fast} {
  foreach clock {core_clk fe_clk} {
    set paths [find_timing_paths -path_delay max -path_group $clock -scenes $corner \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set setup_wns 0.0
    set setup_tns 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set setup_wns [expr {min($setup_wns, $slack)}]
      set setup_tns [expr {$setup_tns + $slack}]
    }
    set hold_path [lindex [find_timing_paths -path_delay min -path_group $clock -scenes $corner] 0]
    set hold_wns [expr {$hold_path eq "" ? 0.0 : [get_property $hold_path slack]}]
    puts $report [format "%-10s %-6s %12.1f %12.1f %12.1f" $clock $corner $setup_wns $setup_tns $hold_wns]
    if {$setup_wns < $setup_floor} {
      lappend failures [format "%s %s setup WNS %.1f ps, floor %.1f" $clock $corner $setup_wns $setup_floor]
    }
    if {$hold_wns < $hold_floor} {
      lappend failures [format "%s %s hold WNS %.1f ps, floor %.1f" $clock $corner $hold_wns $hold_floor]
    }
  }
}

puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
close $report

if {[llength $failures]} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-gate.odb
  error "route_gate: [join $failures {; }]"
}
