# ----------------------------------------------------------------------
# post_route.tcl    Timing and slew ECO after detailed routing
# ----------------------------------------------------------------------

# Sourced by the flow's detailed-route step after its last pass, so the
# router's second pass below routes only the nets that the ECO touched.
# In a session of its own the router routes every net again, and on
# this block it stopped on a scan-enable pin whose access point had
# moved (DRT-1231).

set block [ord::get_db_block]
set ::extract_script [file join [file dirname [file normalize [info script]]] extract_spef.tcl]
source [file join [file dirname [file normalize [info script]]] route_changed.tcl]
source [file join [file dirname [file normalize [info script]]] eco_repair.tcl]
write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

set ::clock_tree_built 1
source $::env(FUNC_SDC)

proc eco_report {label} {
  puts "Route ECO, $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -violators
}

# Extraction in this session would drop the router's patches from the
# database that the flow writes next, so a saved copy is extracted in a
# session of its own.
proc eco_extract {odb name} {
  set spef [file join $::env(RESULTS_DIR) $name]
  set log [file join $::env(LOG_DIR) [file rootname $name].log]
  exec env EXTRACT_ODB=$odb EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::extract_script >& $log
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

# The platform has one set of extraction rules for both corners
eco_extract $::env(RESULTS_DIR)/5_2_route_pre_eco.odb 5_2_route_eco_start.spef
eco_report "start, extracted"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ----------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------

# Repair at global route leaves some long nets over the Liberty limit
# once routed. Their drivers get the next drive strength of the same Vt,
# and a net whose driver is already the largest is split: its farther
# loads move to a copy of the driver at their centre. The limit is
# tightened by 20 ps here to leave room for the new routes.
set_max_transition [expr {$::env(ECO_SLEW_LIMIT)}] [current_design]

proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    # The database escapes the brackets of these names, so the pin is
    # found through the timer
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      error "Route ECO: slew pin $pin not found"
    }
    set net [sta::sta_to_db_net [$sta_pin net]]
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
  return $nets
}

proc drive_strength {name} {
  regexp {x(\d+)(p(\d+))?f?_ASAP7} $name -> whole - fraction
  if {$fraction eq ""} { set fraction 0 }
  return [expr {$whole + $fraction / 10.0}]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc larger_master {name} {
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(\w+)$} $name -> family vt]} { return "" }
  set drive [drive_strength $name]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $other]} continue
      if {[dont_use $other]} continue
      set other_drive [drive_strength $other]
      if {$other_drive > $drive && $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

proc split_net {net index} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend loads [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $loads] < 4 || [llength [$net getBTerms]] > 0} { return 0 }

  # Split along the longer side of the loads' box at the median
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  lassign [$driver getLocation] driver_x driver_y
  set driver_pos [expr {$axis == 1 ? $driver_x : $driver_y}]
  set median [lindex $sorted $half $axis]
  set far [expr {$driver_pos < $median ? [lrange $sorted $half end] : [lrange $sorted 0 [expr {$half - 1}]]}]

  set copy [odb::dbInst_create $block [$driver getMaster] "slew_split_$index"]
  set copy_net [odb::dbNet_create $block "slew_split_net_$index"]
  foreach iterm [$driver getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isOutputSignal]} {
      [$copy findITerm [$mterm getName]] connect $copy_net
    } elseif {[$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [$mterm getName]] connect [$iterm getNet]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts "Route ECO: [$net getName] split, [llength $far] of [llength $loads] loads to [$copy getName]"
  return 1
}

set split_count 0
for {set round 1} {$round <= 4} {incr round} {
  set nets [slew_nets]
  puts "Route ECO: slew round $round, [llength $nets] nets"
  if {[llength $nets] == 0} break
  foreach net $nets {
    # A clock net's slew is the tree's to mend: a larger or a split
    # driver moves the latency of its registers against their
    # neighbours' after hold was repaired (run route-r7 split a leaf of
    # u_meas.stage1_clk here and lost 16 ps of hold). It is reported
    # and left for sign-off's clock checks.
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
      puts "Route ECO: [$net getName] is a clock net, left"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "Route ECO: [$net getName] has no cell driver, left"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger [larger_master $master]
    if {$larger ne ""} {
      puts "Route ECO: [$inst getName] $master to $larger"
      replace_cell [$inst getName] $larger
    } elseif {[split_net $net $split_count]} {
      incr split_count
    }
  }
}

# Clock sinks far from their leaf get a buffer of their own
eco_clock_sink_slew $::env(ECO_CLOCK_SLEW_LIMIT) BUFx4_ASAP7_75t_L
global_connect
eco_report "after slew repair, changed nets estimated"

# ----------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------

# The detailed-route step sets no don't-use list, so without this line
# the setup repair below can size a NAND2x1 or NOR2x1 up to x1p5
set_dont_use $::env(DONT_USE_CELLS)

# Only Vt swaps and larger sizes for setup: rebuffering a routed net
# needs a topology that the incremental global route cannot give
# (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
eco_speed_costly_hold_buffers $masters $::env(ECO_SETUP_MARGIN)
eco_endpoint_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) route
eco_report "after repair, changed nets estimated"

# ----------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------

# Only new cells and cells of a new width since the snapshot may move.
# The changed nets are routed in this session, and the result is
# extracted in a session of its own.
proc eco_place_and_route {masters label spef} {
  set block [ord::get_db_block]
  set movable 0
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr movable
      continue
    }
    set old_master [[ord::get_db] findMaster [dict get $masters $name]]
    if {[$old_master getWidth] != [[$inst getMaster] getWidth]} {
      incr movable
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "Route ECO, $label: $movable cells to legalize"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  puts "Route ECO, $label: $changed cells new or changed of [llength [$block getInsts]]"

  global_route -end_incremental
  route_changed_nets $::all_args "Route ECO"

  set eco_odb $::env(RESULTS_DIR)/5_2_route_eco.odb
  write_db $eco_odb
  eco_extract $eco_odb $spef
  file delete $eco_odb
}

proc eco_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

eco_place_and_route $masters "round 1" 5_2_route_eco_end.spef
eco_report "end, extracted"

# ----------------------------------------------------------------------
# Second round
# ----------------------------------------------------------------------

# The estimate of the nets that the repair changed is not the routed
# result (run release-r2: +10.2 ps estimated, -28.5 ps extracted), so
# a block that still misses setup or hold on the extracted parasitics
# gets one more repair on them, and its changed nets are routed again.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  set masters [eco_snapshot]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_speed_costly_hold_buffers $masters $::env(ECO_SETUP_MARGIN)
  eco_endpoint_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) route2
  eco_report "round 2 after repair, changed nets estimated"
  eco_place_and_route $masters "round 2" 5_2_route_eco_end2.spef
  eco_report "round 2 end, extracted"
} else {
  puts "Route ECO: setup and hold met after round 1, no second round"
}
