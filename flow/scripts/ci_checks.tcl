# ----------------------------------------------------------------------
# ci_checks.tcl    Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every name in the committed SDC must match an object
set sdc $::env(CHECK_SDC)
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|is empty} $line]} {
    lappend failures "sdc: [file tail $sdc]: $line"
  }
}

# The shift SDC holds scan_en high, and OpenSTA passes no clock through
# an ICG whose SE is high, so only its names are checked
if {[info exists ::env(CHECK_NAMES_ONLY)]} {
  foreach failure $failures { puts "FAIL $failure" }
  if {[llength $failures]} { exit 1 }
  puts "CI constraint names: pass"
  exit 0
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [string trim [sta::redirect_string_end]]
puts $messages
if {$messages ne ""} {
  lappend failures "constraints: check_setup reports [lindex [split $messages "\n"] 0]"
}

sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end -group_path_count 1000
set unconstrained [sta::redirect_string_end]
set count [regexp -all -line {\(unconstrained\)|unconstrained$} $unconstrained]
if {$count} {
  puts $unconstrained
  lappend failures "constraints: $count unconstrained paths"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      lappend failures "macro: row [$row getName] runs under $name"
      break
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set box_a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set box_b [[lindex $macros $j] getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_a xMax] > [$box_b xMin] &&
        [$box_a yMin] < [$box_b yMax] && [$box_a yMax] > [$box_b yMin]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Every supply pin of every instance, taps and macros included, is on a
# net of its own kind
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 10} {
  lappend failures "supply: [expr {$open_pins - 10}] more supply pins unconnected"
}

foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    lappend failures "supply: no net $net_name"
    continue
  }
  # Cells are not on rows before legalization, so only the grid, the
  # macros and the taps are traced here
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "supply: check_power_grid $net_name: $message"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts ""
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  puts "CI placement checks: [llength $failures] failures"
  exit 1
}
puts "CI placement checks: pass ([llength $macros] macros)"
