# ----------------------------------------------------------------------
# clock_balance.tcl    Delay cells that level the clock branches
# ----------------------------------------------------------------------

# The tree builder sizes each clock gate's branch from an estimate, and
# here it left the registers of core_clk spread over 130 ps at SS, gated
# branches late and free ones early. Every node of the tree gets a chain
# of delay cells at its input, as long as the earliest register below
# it allows, so that registers move towards a common target and none
# moves past it. Registers later than the target keep their arrival.

set ::balance_cell      BUFx4_ASAP7_75t_L
set ::balance_leaf_cell BUFx12_ASAP7_75t_L
set ::balance_quantile 0.97

# No branch needs more than 200 ps, so a longer chain means a fault
set ::balance_chain_limit 8

# Loads of a tree node's output: registers and further tree nodes
proc tree_loads {inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
  }
  if {$output eq ""} { return {} }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
    lappend loads $iterm
  }
  return $loads
}

proc clock_input {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]}
}

# A chain of delay cells ahead of one input pin, placed on the pin. The
# netlist is edited in the database, which is far faster here than
# insert_buffer, and the cells are legalized with the rest later.
set ::balance_index 0

proc insert_delay {iterms count {last_cell ""}} {
  set block  [ord::get_db_block]
  set iterm  [lindex $iterms 0]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set cell $::balance_cell
    if {$index == $count - 1 && $last_cell ne ""} { set cell $last_cell }
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master "clock_balance_$::balance_index"]
    set output [odb::dbNet_create $block "clock_balance_net_$::balance_index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr ::balance_index
  }
}

proc is_tree_node {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[regexp {^(BUF|INV|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}}
}

# Smallest margin to the target among the registers below a tree node,
# in ps. A register's own margin is the target less its arrival.
proc node_margin {iterm target} {
  set inst [$iterm getInst]
  if {[is_clock_sink $iterm]} {
    set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == CLK"]
    set margin [expr {$target - [get_property $pin arrival_max_rise]}]
    dict set ::balance_margins [$inst getName] $margin
    return $margin
  }
  set margin 1e9
  if {![is_tree_node $iterm]} { return $margin }
  foreach load [tree_loads $inst] {
    set margin [expr {min($margin, [node_margin $load $target])}]
  }
  dict set ::balance_margins [$inst getName] $margin
  return $margin
}

# Walks the tree from the top and inserts at each node the part of its
# margin that the nodes above have not given it yet. Registers on the
# node's own net share one more chain, for what their own margin allows
# beyond the node's.
proc place_delays {iterm applied unit} {
  set inst [$iterm getInst]
  if {[is_clock_sink $iterm] || ![is_tree_node $iterm]} { return 0 }
  set margin [dict get $::balance_margins [$inst getName]]
  if {$margin > 1e8} { return 0 }
  set count [expr {max(0, min(int(floor(($margin - $applied) / $unit)), $::balance_chain_limit))}]
  set loads [tree_loads $inst]
  if {$count > 0} { insert_delay [list [clock_input $inst]] $count }
  set applied [expr {$applied + $count * $unit}]
  set inserted $count

  set sinks {}
  set sink_margin 1e9
  foreach load $loads {
    if {[is_clock_sink $load]} {
      lappend sinks $load
      set sink_margin [expr {min($sink_margin, [dict get $::balance_margins [[$load getInst] getName]])}]
    } else {
      incr inserted [place_delays $load $applied $unit]
    }
  }
  if {[llength $sinks] && $sink_margin < 1e8} {
    set extra [expr {max(0, min(int(floor(($sink_margin - $applied) / $unit)), $::balance_chain_limit))}]
    if {$extra > 0} {
      insert_delay $sinks $extra $::balance_leaf_cell
      incr inserted $extra
    }
  }
  return $inserted
}

proc register_arrivals {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend values [expr {[get_property $pin arrival_max_rise]}]
  }
  return [lsort -real $values]
}

proc balance_clock {clock unit} {
  set arrivals [register_arrivals $clock]
  set target [lindex $arrivals [expr {int($::balance_quantile * ([llength $arrivals] - 1))}]]
  set ::balance_target $target
  set ::balance_margins [dict create]
  set inserted 0
  set port [[ord::get_db_block] findBTerm $clock]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    node_margin $iterm $target
    incr inserted [place_delays $iterm 0.0 $unit]
  }
  return [list $target $inserted]
}

proc report_spread {clock label} {
  set arrivals [register_arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "Clock balance %s %s: %d registers, %.1f to %.1f ps, mean %.1f ps" \
          $clock $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
}

# Two passes: the first with a delay per cell taken long, so that no
# branch overshoots, and the second for what the first left
foreach clock {core_clk fe_clk} {
  report_spread $clock "before"
  foreach unit {28.0 22.0} {
    lassign [balance_clock $clock $unit] target inserted
    estimate_parasitics -placement
    report_spread $clock [format "target %.1f ps, %d cells of %.0f ps" $target $inserted $unit]
  }
}
