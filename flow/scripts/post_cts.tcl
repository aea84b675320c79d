# ----------------------------------------------------------------------
# post_cts.tcl    Clock edits, scan chains and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_query.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------

# The placement constraints serve until the chains are stitched. The
# functional constraints are read after that, because each scan port
# takes the clock of its chain, and a port delay set against a
# reference pin cannot be set again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------

# The clock gate of each SRAM is fed from the net that feeds the leaf
# buffer of the nearest ungated register, and drives the SRAM clock pin
# (25 fF) on a net of its own. The SRAM is then clocked at leaf level
# with the registers around it, one gate delay later than they are,
# and no leaf carries a macro pin. The gate is placed 1 um beyond the
# 2 um macro halo, on the pin side.
#
# The wrapper's ICGx2 gave 149 ps of slew at the SRAM pin and 118 ps of
# delay at SS. An ICGx5 of the same function gives 54 ps and 60 ps, with
# the same 2 fF clock input.
set ::sram_gate_cell ICGx5_ASAP7_75t_L
proc leaf_for {x y clock} {
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance && [clock_source $net 0] eq $clock} {
      set best $driver
      set best_distance $distance
    }
  }
  return $best
}

proc sram_gate {inst} {
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "post_cts: no clock gate drives [$inst getName]"
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set leaf [leaf_for [$box xMin] [$box yMin] [dict get $::sram_clock_nets [$inst getName]]]
  if {$leaf eq ""} { error "post_cts: no leaf buffer near [$inst getName]" }

  set gate [sram_gate $inst]
  replace_cell [get_cells [$gate getName]] $::sram_gate_cell
  [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
  [$pin getNet] setSigType CLOCK
  set macro_box [$inst getBBox]
  set clearance [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - $clearance - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  $gate setLocation $x [$box yMin]
  $gate setPlacementStatus PLACED
  puts "SRAM clock: [$inst getName] gated by [$gate getName], beside [$leaf getName]"
}
detailed_placement

estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------

# An SRAM needs 50 ps of hold on its inputs, and beside a balanced leaf
# its clock came 40 to 75 ps after the registers that drive them (run
# cts-r2), so every input needed a chain of hold buffers. The clock
# gate of each SRAM moves up the tree, one net at a time, until it
# starts early enough for the worst input to hold with 10 ps to spare at
# FF. The advance is capped so that the setup slack into the SRAM and
# into its gate's enable keeps 40 ps at SS. The read data then gain
# what the inputs give up. An advance at SS gave 0.6 of it at FF on this
# tree (run cts-r2).
proc tree_net_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} { return "NULL" }
    return [[$driver findITerm A] getNet]
  }
  return "NULL"
}

proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc sram_slack {inst type corner} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && lib_pin_name != clk"]
  lappend inputs [get_pins "[[sram_gate $inst] getName]/ENA"]
  set worst 1e9
  foreach path [find_timing_paths -path_delay $type -corner $corner -to $inputs -group_path_count 1] {
    set worst [get_property $path slack]
  }
  return $worst
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [sram_gate $inst]
  report_wns > /dev/null
  set hold  [sram_slack $inst min fast]
  set setup [sram_slack $inst max slow]
  set wanted [expr {(10.0 - $hold) / 0.6}]
  set allowed [expr {$setup - 40.0}]
  if {$wanted <= 0 || $allowed <= 0} {
    puts [format "SRAM clock: %s kept (hold %.1f ps at FF, setup %.1f ps at SS)" [$inst getName] $hold $setup]
    continue
  }

  set input [$gate findITerm CLK]
  set start [pin_arrival $input]
  set chosen [$input getNet]
  set candidate [tree_net_above $chosen]
  while {$candidate ne "NULL"} {
    set tap ""
    foreach iterm [$candidate getITerms] {
      if {![$iterm isOutputSignal]} { set tap $iterm; break }
    }
    if {$tap eq ""} break
    set reached [expr {$start - [pin_arrival $tap]}]
    if {$reached > $allowed} break
    set chosen $candidate
    if {$reached >= $wanted} break
    set candidate [tree_net_above $chosen]
  }
  $input disconnect
  $input connect $chosen
  estimate_parasitics -placement
  report_wns > /dev/null
  puts [format "SRAM clock: %s on %s, %.1f ps earlier at SS (hold %.1f to %.1f ps at FF, setup %.1f to %.1f ps at SS)" \
          [$inst getName] [$chosen getName] [expr {$start - [pin_arrival $input]}] \
          $hold [sram_slack $inst min fast] $setup [sram_slack $inst max slow]]
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Registers on port paths must lie within 45 ps of their clock's mean
# arrival. The clock gates' registers come late, so the early ungated
# ones get a buffer on their leaf net, one more each round, until all
# lie within 30 ps at SS.
set ::port_register_window 30.0
set delay_cell BUFx2_ASAP7_75t_L

foreach clock {core_clk fe_clk} {
  set registers [port_registers $clock]
  for {set round 1} {$round <= 6} {incr round} {
    report_wns > /dev/null
    lassign [clock_arrivals $registers arrival_max_rise] mean arrivals
    set early [dict create]
    dict for {name arrival} $arrivals {
      if {$arrival < $mean - $::port_register_window} {
        set pin [dict get $registers $name]
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts [format "Port registers %s round %d: %d registers, mean %.1f ps, %d early" \
            $clock $round [dict size $registers] $mean \
            [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] {llength $pins}]]]
    if {![dict size $early]} break
    dict for {net pins} $early {
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -buffer_name port_delay -net_name port_delay_net
    }
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------

# The specification allows 60 ps of slew at a register's clock pin at
# TT. The slow corner read 7% more on the worst pin of run route-r2
# (84.6 ps at SS for 78.9 ps at TT), so a clock net whose slew reaches
# 50 ps at a register pin here, at the worse of the two corners loaded,
# is mended: first its BUFx12 driver becomes a BUFx16f; the driver of a
# net still over the limit then moves to the centre of its loads. On the
# placed database of run route-r2 the three nets over the limit came
# down from 75 to 71 ps by size alone: their drivers stood up to 60 um
# from their registers, and the wire dominates. Slews read in the
# libraries' unit, ps.
set ::clock_slew_limit 50.0

proc over_limit_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew < $::clock_slew_limit} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew} {
      dict set nets [$net getName] $slew
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

for {set round 1} {$round <= 3} {incr round} {
  report_wns > /dev/null
  set nets [over_limit_nets $block]
  puts [format "Clock slew round %d: %d clock nets reach %.0f ps at a register pin" \
          $round [dict size $nets] $::clock_slew_limit]
  if {![dict size $nets]} break
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} { error "post_cts: clock net $name has no driver" }
    set master [[$driver getMaster] getName]
    if {$round == 1 && $master eq "BUFx12_ASAP7_75t_L"} {
      replace_cell [get_cells [$driver getName]] BUFx16f_ASAP7_75t_L
      puts [format "Clock slew: %s %s to BUFx16f (%.1f ps)" [$driver getName] $master $slew]
      continue
    }
    # The driver moves to the centre of its loads
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$driver getLocation] ox oy
    $driver setLocation [expr {$cx - [[$driver getMaster] getWidth] / 2}] $cy
    puts [format "Clock slew: %s moved %.1f um to the centre of its %d loads (%.1f ps)" \
            [$driver getName] [expr {(abs($cx - $ox) + abs($cy - $oy)) / double([$block getDbUnitsPerMicron])}] \
            [llength $xs] $slew]
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Reset pins of the core reset synchronizer
# ----------------------------------------------------------------------

# In shift the tester drives core_rst_n at the mean clock arrival with no
# hold margin, and the synchronizer's flops are clocked after the mean:
# removal missed by 32 ps at SS and 28 ps at FF in run route-r2. The
# functional constraints bound this pin without a hold relation, so the
# repair below does not see it. Six BUFx2 ahead of the two reset pins
# add about 60 ps at SS; the functional assertion path had 488 ps of
# slack.
set reset_pins [get_pins -quiet {u_core_reset.stage*/RESETN}]
if {[llength $reset_pins] != 2} {
  error "post_cts: [llength $reset_pins] core reset synchronizer pins, expected 2"
}
lassign [[$block findInst [get_full_name [get_cells -of_objects [lindex $reset_pins 0]]]] getLocation] rx ry
set micron [$block getDbUnitsPerMicron]
for {set k 0} {$k < 6} {incr k} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [lindex $reset_pins 0]] \
    -load_pins $reset_pins -location [list [expr {$rx / double($micron)}] [expr {$ry / double($micron)}]] \
    -buffer_name reset_delay -net_name reset_delay_net
}
puts "Core reset synchronizer: six delay buffers ahead of [llength $reset_pins] reset pins"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Stitched on the finished tree, leaf by leaf (see the script). The
# chain's port buffers and lockup latches are then legalized, and
# repair_design buffers the longer links between leaves.
source [file join [file dirname [info script]] scan_stitch.tcl]

set ::clock_tree_built 1
source $::env(FUNC_SDC)
detailed_placement
estimate_parasitics -placement
repair_design -verbose
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
