# ----------------------------------------------------------------------
# clock_query.tcl    Clock sources and port registers by query
# ----------------------------------------------------------------------

# Follows a net back through clock gates and buffers to its clock port.
# With gated set to 0, a path through a clock gate gives no source.
proc clock_source {net {gated 1}} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {!$gated && [string match ICG* [[$driver getMaster] getName]]} { return "" }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    set net $next
  }
  return ""
}

# Registers on paths to and from the data ports, as a dict from
# instance name to clock pin. The netlist is walked through
# combinational cells from the ports in both directions.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

proc port_registers {clock} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getSigType] ne "SIGNAL"} continue
      if {[regexp {^(scan_|core_clk|fe_clk|core_rst_n|fe_rst_n)} [$bterm getName]]} continue
      if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$iterm isOutputSignal]
        if {($direction eq "INPUT") == $output} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
          if {[$other isOutputSignal] == ($direction eq "INPUT")} { lappend nets [$other getNet] }
        }
      }
    }
  }
  set registers [dict create]
  dict for {name inst} $found {
    set clock_net [[$inst findITerm CLK] getNet]
    if {[clock_source $clock_net] ne $clock} continue
    dict set registers $name [get_pins -of_objects [sta::find_instance $name] -filter "name == CLK"]
  }
  return $registers
}

# Mean and per-register clock arrival, from a pin property
proc clock_arrivals {registers property} {
  set arrivals [dict create]
  dict for {name pin} $registers {
    dict set arrivals $name [get_property $pin $property]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $mean $arrivals]
}
