# ----------------------------------------------------------------------
# cell_census.tcl    Placed cells by class, hold buffers by endpoint
# ----------------------------------------------------------------------

# Run in the flow's environment (make cell-census). CHECK_ODB names the
# database. Instance names follow the tools that made them: the resizer
# names its hold buffers hold<N>, and the project's clock and port
# scripts name theirs after their purpose.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

set clock_names  {^(clkbuf|clkload|clock_balance|port_delay|delaybuf)}
set repair_names {^(rebuffer|split|wire|max_length|load_slew|input|output|fanout|gate_clone|place|rsz|scan_in_buffer|scan_out_buffer|reset_delay)}

proc cell_class {inst} {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
  if {[regexp {^(SDF|DFF|DLL|DHL|ASYNC)} $master]} { return register }
  if {[regexp {^ICG} $master] || [regexp $::clock_names $name]} { return clock_tree }
  if {[regexp {^hold[0-9]+$} $name]} { return hold_buffer }
  if {[regexp {^(BUF|INV|HB)} $master] && [regexp $::repair_names $name]} { return repair_buffer }
  if {[regexp {^TIE} $master]} { return tie }
  return logic
}

set counts [dict create]
set prefixes [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  dict incr counts $class
  if {$class in {logic repair_buffer} && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    regsub {[0-9_]+$} [$inst getName] {} prefix
    if {![regexp {[./]} $prefix]} { dict incr prefixes "$class $prefix" }
  }
}

set standard 0
foreach class {logic register clock_tree hold_buffer repair_buffer tie} {
  if {[dict exists $counts $class]} { incr standard [dict get $counts $class] }
}
puts "Cell census: $::env(CHECK_ODB)"
puts [format "%-16s %8s %7s" class cells share]
foreach class {logic register clock_tree hold_buffer repair_buffer tie} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  puts [format "%-16s %8d %6.1f%%" $class $count [expr {100.0 * $count / $standard}]]
}
puts [format "%-16s %8d" standard_cells $standard]
foreach class {macro physical} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  puts [format "%-16s %8d" $class $count]
}
puts "Buffers and inverters outside the named classes, by name prefix:"
dict for {key count} $prefixes {
  if {$count >= 20} { puts [format "  %-30s %6d" $key $count] }
}

# ----------------------------------------------------------------------
# Hold buffers by endpoint
# ----------------------------------------------------------------------

# Each chain of hold buffers is followed downstream to the pins that it
# feeds, and each buffer counts once, for the first class in the order
# below among the loads that it reaches.
set ::load_order {output_port sram_input scan_input scan_enable register_data latch_data
                  clock_gate_enable logic_input unresolved}
proc load_class {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return sram_input }
  if {[regexp {^SDF} [$master getName]]} {
    if {$pin eq "SI"} { return scan_input }
    if {$pin eq "SE"} { return scan_enable }
    return register_data
  }
  if {[regexp {^(DLL|DHL)} [$master getName]]} { return latch_data }
  if {[regexp {^ICG} [$master getName]]} { return clock_gate_enable }
  return logic_input
}

proc downstream_class {inst depth} {
  if {$depth > 64} { return unresolved }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return unresolved }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return output_port }
  }
  set classes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^hold[0-9]+$} [$load getName]]} {
      lappend classes [downstream_class $load [expr {$depth + 1}]]
    } else {
      lappend classes [load_class $iterm]
    }
  }
  foreach class $::load_order {
    if {$class in $classes} { return $class }
  }
  return unresolved
}

proc upstream_is_port {inst depth} {
  if {$depth > 64} { return 0 }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^hold[0-9]+$} [$driver getName]]} {
      return [upstream_is_port $driver [expr {$depth + 1}]]
    }
    if {[regexp {^input[0-9]+$} [$driver getName]]} {
      return [upstream_is_port $driver [expr {$depth + 1}]]
    }
  }
  return 0
}

set by_class [dict create]
set by_master [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set class [downstream_class $inst 0]
  if {[upstream_is_port $inst 0]} { set class "input_port to $class" }
  dict incr by_class $class
  dict incr by_master [[$inst getMaster] getName]
}
puts "Hold buffers by the load they feed:"
dict for {class count} $by_class {
  puts [format "  %-36s %6d" $class $count]
}
puts "Hold buffers by cell:"
dict for {master count} $by_master {
  puts [format "  %-36s %6d" $master $count]
}
