# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by clock leaf and location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set ::scan_chain_count 8
set lockup_master   [$db findMaster DLLx1_ASAP7_75t_L]
set output_master   [$db findMaster BUFx4_ASAP7_75t_L]
set scan_out_master [$db findMaster AND2x4_ASAP7_75t_L]

# ----------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_query.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x\d_ASAP7_75t_} [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk fe_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  lappend flops [list $inst $clock \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------

# The chains are stitched once the tree is built, so that neighbours in
# a chain share a leaf net wherever they can. A shift path inside one
# leaf then has no uncommon clock path and almost no skew, and needs no
# hold buffer. The leaves of each domain are walked in horizontal bands
# by their centre, east and west in turn, fe_clk first, and the flops of
# a leaf from the one nearest the end of the walk so far. Cutting that
# walk into equal parts gives compact chains and a single change of
# clock domain.
set band_count 32
set band_height [expr {([$core yMax] - [$core yMin]) / double($band_count)}]

proc band_walk {entries core_ly band_height} {
  set bands [dict create]
  foreach entry $entries {
    set band [expr {int(([lindex $entry 3] - $core_ly) / $band_height)}]
    dict lappend bands $band $entry
  }
  set walk {}
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 2 [dict get $bands $band]]
    if {$band % 2} { set row [lreverse $row] }
    lappend walk {*}$row
  }
  return $walk
}

proc nearest_first {entries x y} {
  set walk {}
  while {[llength $entries]} {
    set best 0
    set best_distance 1e30
    for {set k 0} {$k < [llength $entries]} {incr k} {
      lassign [lrange [lindex $entries $k] 2 3] ex ey
      set distance [expr {abs($ex - $x) + abs($ey - $y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set entry [lindex $entries $best]
    lappend walk $entry
    lassign [lrange $entry 2 3] x y
    set entries [lreplace $entries $best $best]
  }
  return $walk
}

set walk {}
set leaf_count 0
foreach clock {fe_clk core_clk} {
  set leaves [dict create]
  foreach entry $flops {
    if {[lindex $entry 1] ne $clock} continue
    set leaf [[[lindex $entry 0] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $entry
  }
  set centres {}
  dict for {leaf members} $leaves {
    set xs [lmap entry $members { lindex $entry 2 }]
    set ys [lmap entry $members { lindex $entry 3 }]
    lappend centres [list $leaf $clock \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  incr leaf_count [llength $centres]
  lassign [list [$core xMin] [$core yMin]] x y
  foreach centre [band_walk $centres [$core yMin] $band_height] {
    set members [nearest_first [dict get $leaves [lindex $centre 0]] $x $y]
    lappend walk {*}$members
    lassign [lrange [lindex $members end] 2 3] x y
  }
}

# A synchronizer's second stage follows its first, so that the first
# stage never ends a chain and feeds no other scan input. The second
# stage is the flop whose D the first stage drives, directly or through
# one inverter.
set first_stage {(^|\.)stage1\$_DFF}

proc second_stage_of {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^SDF[HL]} $master] && [[$iterm getMTerm] getName] eq "D"} { return $load }
      if {[regexp {^(INV|BUF)} $master] && $index == 0} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  error "scan_stitch: no second stage for [$inst getName]"
}

set partners [dict create]
foreach entry $walk {
  set inst [lindex $entry 0]
  if {[regexp $first_stage [$inst getName]]} {
    dict set partners [$inst getName] [[second_stage_of $inst] getName]
  }
}
set held [dict create]
foreach entry $walk {
  set name [[lindex $entry 0] getName]
  if {$name in [dict values $partners]} { dict set held $name $entry }
}
set order {}
foreach entry $walk {
  set name [[lindex $entry 0] getName]
  if {[dict exists $held $name]} continue
  lappend order $entry
  if {[dict exists $partners $name]} {
    lappend order [dict get $held [dict get $partners $name]]
  }
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set total [llength $order]
set chains {}
set start 0
for {set k 0} {$k < $::scan_chain_count} {incr k} {
  set end [expr {($k + 1) * $total / $::scan_chain_count}]
  if {$k < $::scan_chain_count - 1} {
    if {[regexp $first_stage [[lindex $order [expr {$end - 1}] 0] getName]]} { incr end }
  }
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# Returns the net on an output pin, created when the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Places a port buffer at the core's edge beside the port's pin
proc place_beside_pin {buffer term} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$buffer getMaster]
  set pin_box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set bx [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set by [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
}

set lockups 0
for {set k 0} {$k < $::scan_chain_count} {incr k} {
  set chain [lindex $chains $k]

  set in_term [$block findBTerm "scan_in\[$k\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_term connect $net
  }

  # Every switching port has a buffer of its own beside its pin; the
  # chain starts behind it.
  set buffer [odb::dbInst_create $block $output_master "scan_in_buffer_$k"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$buffer findITerm Y] connect $net
  place_beside_pin $buffer $in_term

  set previous_clock ""
  set previous_inst ""
  foreach entry $chain {
    lassign $entry inst clock x y

    # A low-transparent latch on the launching clock holds the data for
    # half a cycle where the chain passes to the other clock tree. It
    # stands beside the launching flop, on whose clock leaf it hangs,
    # because the tree is already built: beside the next flop its clock
    # pin was a long wire from the leaf (483 ps of slew, run route-r7).
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${k}_q"]
      [$lockup findITerm Q] connect $net
      lassign [$previous_inst getLocation] previous_x previous_y
      $lockup setLocation [expr {$previous_x - [$lockup_master getWidth]}] $previous_y
      $lockup setPlacementStatus PLACED
      incr lockups
      puts "Scan chain $k: lockup latch between [$previous_inst getName] ($previous_clock) and [$inst getName] ($clock)"
    }

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst QN]
    set previous_clock $clock
    set previous_inst  $inst
  }

  # The RTL ties scan_out low. The tie cell goes, and an AND drives the
  # pin from the chain, with the scan enable of the chain's last flop,
  # through the pin's own buffer. Outside shift the pin then stays low,
  # as in the RTL, and does not show the last flop, which holds no reset
  # value.
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set out_net  [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set gate     [odb::dbInst_create $block $scan_out_master "scan_out_gate_$k"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$k"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$previous_inst findITerm SE] getNet]
  [$gate findITerm Y] connect $gate_net
  place_beside_pin $gate $out_term

  set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $out_net
  place_beside_pin $buffer $out_term
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set lengths {}
for {set k 0} {$k < $::scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set clocks [lsort -unique [lmap entry $chain { lindex $entry 1 }]]
  lappend lengths [llength $chain]
  puts [format "Scan chain %d: %5d flops (%s), %s to %s" $k [llength $chain] [join $clocks ", "] \
          [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts [format "Scan chains: %d flops, %d lockup latches, lengths %d to %d (%.2f%%)" \
        $total $lockups $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]

set crossings 0
foreach chain $chains {
  set previous ""
  foreach entry $chain {
    set leaf [[[[lindex $entry 0] findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} { incr crossings }
    set previous $leaf
  }
}
puts "Scan chains: $leaf_count clock leaves, $crossings links between two leaves"
