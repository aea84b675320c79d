# ----------------------------------------------------------------------
# eco.tcl    Kit-update ECO on the frozen routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_frozen.odb 5_0_frozen.sdc
set ::extract_script [file normalize [file join [file dirname [info script]] .. flow scripts extract_spef.tcl]]
source [file normalize [file join [file dirname [info script]] .. flow scripts route_changed.tcl]]
source [file normalize [file join [file dirname [info script]] .. flow scripts eco_repair.tcl]]

# A run on the installed kit would pass for an ECO under the old RC and
# Liberty, so it stops here.
foreach name {LAYER_PARASITICS_FILE RCX_RULES LIB_DIR KIT_DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set, so the kit update is not in use"
  }
}
foreach name {LAYER_PARASITICS_FILE RCX_RULES LIB_DIR} {
  if {[string first [file normalize $::env(PLATFORM_DIR)] [file normalize $::env($name)]] == 0} {
    error "ECO: $name names the installed kit ($::env($name)), not the kit update"
  }
}

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(FUNC_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Standard cells by instance name, fill, decap and taps left out
proc cell_masters {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      dict set cells [$inst getName] [$master getName]
    }
  }
  return $cells
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Instance pins of every signal net
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc vt_stem {name} {
  regsub {_ASAP7_75t_\w+$} $name "" stem
  return $stem
}

# Changes from one snapshot of cell_masters to now
proc report_changes {label before} {
  set after [cell_masters]
  set added 0
  set removed 0
  set swapped 0
  set resized 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      if {[vt_stem [dict get $before $name]] eq [vt_stem $master]} { incr swapped } else { incr resized }
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} { incr removed }
  }
  puts [format "ECO: %-22s %5d Vt swaps %5d resized %5d added %5d removed" \
    $label $swapped $resized $added $removed]
  return $after
}

proc violators {corner check} {
  sta::redirect_string_begin
  report_check_types -scenes $corner $check -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

proc report_figures {label} {
  puts "ECO figures, $label"
  puts [format "  %-6s %14s %14s %14s %6s %6s" corner "setup WNS ps" "setup TNS ps" \
    "hold WNS ps" slew cap]
  foreach corner {slow fast} {
    puts [format "  %-6s %14.2f %14.2f %14.2f %6d %6d" $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] \
      [violators $corner -max_slew] [violators $corner -max_capacitance]]
  }
}

# Extraction in this session would drop the router's patches from the
# database that it writes, so a saved database is extracted in a
# session of its own.
proc extract {odb name} {
  set spef [file join $::env(RESULTS_DIR) $name]
  set log [file join $::env(LOG_DIR) [file rootname $name].log]
  exec env EXTRACT_ODB=$odb EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::extract_script >& $log
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Share of the frozen design's standard cells that the ECO changed, as
# the [frozen] figures of sign-off count them
proc report_share {frozen} {
  set now [cell_masters]
  set added 0
  set removed 0
  set resized 0
  set lines {}
  dict for {name master} $now {
    if {![dict exists $frozen $name]} {
      incr added
      lappend lines [format "%-60s %-28s %s" $name - $master]
    } elseif {[dict get $frozen $name] ne $master} {
      incr resized
      lappend lines [format "%-60s %-28s %s" $name [dict get $frozen $name] $master]
    }
  }
  dict for {name master} $frozen {
    if {![dict exists $now $name]} {
      incr removed
      lappend lines [format "%-60s %-28s %s" $name $master -]
    }
  }
  set file [open [file join $::env(RESULTS_DIR) 5_eco_changes.txt] w]
  puts $file [format "%-60s %-28s %s" instance frozen eco]
  puts $file [join [lsort $lines] "\n"]
  close $file

  set changed [expr {$added + $removed + $resized}]
  set share [expr {100.0 * $changed / [dict size $frozen]}]
  puts [format "ECO: %d added, %d removed, %d resized of %d standard cells, %.2f%% changed (limit 12%%)" \
    $added $removed $resized [dict size $frozen] $share]
}

# ----------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------

set frozen_cells  [cell_masters]
set frozen_places [cell_places]
set frozen_pins   [net_pins]

# ----------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------

set banned [dict create]
foreach name $::env(KIT_DONT_USE_CELLS) { dict set banned $name {} }
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $banned $name]} { dict lappend banned $name $inst }
}
puts "ECO: instances of banned cells in the frozen design"
dict for {name insts} $banned {
  puts [format "ECO:   %-26s %5d" $name [llength $insts]]
}

# ----------------------------------------------------------------------
# Parasitics under the new RC
# ----------------------------------------------------------------------

# The platform has one set of extraction rules, so both corners read
# the same file. The slew limit is the Liberty limit less 20 ps, as in
# the frozen route ECO, and the counts below are against it.
set_max_transition [expr {$::env(ECO_SLEW_LIMIT)}] [current_design]
extract [file join $::env(RESULTS_DIR) 5_0_frozen.odb] 5_eco_before.spef
report_figures "before repair, extracted"

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Replacement of banned cells
# ----------------------------------------------------------------------

proc drive_strength {name} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7} $name -> whole fraction]} { return 0 }
  if {$whole eq ""} { set whole 0 }
  return [expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}]
}

proc barred {name} {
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
      if {[barred $other]} continue
      set other_drive [drive_strength $other]
      if {$other_drive > $drive && $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# AOI333 and OAI333 have no larger drive in the kit. Each becomes the
# non-inverting AO333 or OA333 of the same Vt, on the same inputs,
# followed by an inverter that drives the old output net.
set split_index 0
dict for {name insts} $banned {
  foreach inst $insts {
    set larger [larger_master $name]
    if {$larger ne ""} {
      puts "ECO: [$inst getName] $name to $larger"
      $inst swapMaster [$db findMaster $larger]
      continue
    }

    if {![regexp {^(AOI333|OAI333)xp33_ASAP7_75t_(\w+)$} $name -> family vt]} {
      error "ECO: [$inst getName] ($name) has no allowed cell of the same function"
    }
    set core_name     [string map {AOI AO OAI OA} $family]x1_ASAP7_75t_$vt
    set inverter_name INVx1_ASAP7_75t_$vt
    set core     [$db findMaster $core_name]
    set inverter [$db findMaster $inverter_name]
    if {$core eq "NULL" || $inverter eq "NULL" || [barred $core_name] || [barred $inverter_name]} {
      error "ECO: [$inst getName] ($name) cannot be split, $core_name or $inverter_name is not allowed"
    }

    set net   [[$inst findITerm Y] getNet]
    set inner [odb::dbNet_create $block "eco_kit_net_$split_index"]
    set output_inverter [odb::dbInst_create $block $inverter "eco_kit_inv_$split_index"]
    $inst swapMaster $core
    set output [$inst findITerm Y]
    $output disconnect
    $output connect $inner
    [$output_inverter findITerm A] connect $inner
    [$output_inverter findITerm Y] connect $net
    $output_inverter setLocation {*}[$inst getLocation]
    $output_inverter setPlacementStatus PLACED
    puts "ECO: [$inst getName] $name to $core_name and [$output_inverter getName]"
    incr split_index
  }
}
global_connect
set cells [report_changes "banned cells" $frozen_cells]

# ----------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------

# As in the frozen route ECO: the driver takes the next drive strength
# of its Vt, and a net whose driver is already the largest is split,
# its farther loads moving to a copy of the driver at their centre.
proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    # The database escapes the brackets of these names, so the pin is
    # found through the timer
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO: slew pin $name not found"
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
  return $nets
}

# The frozen table holds the clock tree as signed off, so the kit-update
# ECO adds no clock buffer. Clock pins above the route ECO's limit at SS
# are listed, and sign-off judges their slew at TT.
proc report_clock_slew {limit label} {
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      puts [format "ECO: %s, clock pin %s at %.1f ps of slew" $label [get_full_name $pin] $slew]
    }
  }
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

  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  lassign [$driver getLocation] driver_x driver_y
  set driver_pos [expr {$axis == 1 ? $driver_x : $driver_y}]
  set median [lindex $sorted $half $axis]
  set far [expr {$driver_pos < $median ? [lrange $sorted $half end] : [lrange $sorted 0 [expr {$half - 1}]]}]

  # A buffer or inverter is copied. A copy of a register or of a logic
  # gate would add logic (run eco-r3 copied two scan flops, which the
  # frozen logic and clock-tree checks rejected), so such a driver keeps
  # its net and the far loads get a buffer of its Vt on that net. The
  # frozen route ECO already used slew_split_*.
  set driver_master [$driver getMaster]
  set driver_name [$driver_master getName]
  if {[$driver_master isSequential] || ![regexp {^(BUF|INV|HB)} $driver_name]} {
    if {![regexp {_ASAP7_75t_(\w+)$} $driver_name -> vt]} {
      error "ECO: no Vt in the name of $driver_name"
    }
    set buffer_name "BUFx4_ASAP7_75t_$vt"
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    if {$buffer_master eq "NULL" || [barred $buffer_name]} {
      error "ECO: $buffer_name is not available to split [$net getName]"
    }
    set copy [odb::dbInst_create $block $buffer_master "eco_slew_buffer_$index"]
    set copy_net [odb::dbNet_create $block "eco_slew_buffer_net_$index"]
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $copy_net
  } else {
    set copy [odb::dbInst_create $block $driver_master "eco_slew_split_$index"]
    set copy_net [odb::dbNet_create $block "eco_slew_split_net_$index"]
    foreach iterm [$driver getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isOutputSignal]} {
        [$copy findITerm [$mterm getName]] connect $copy_net
      } elseif {[$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [$mterm getName]] connect [$iterm getNet]
      }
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
  puts "ECO: [$net getName] split, [llength $far] of [llength $loads] loads to [$copy getName]"
  return 1
}

set slew_split_count 0
for {set round 1} {$round <= 4} {incr round} {
  set nets [slew_nets]
  puts "ECO: slew round $round, [llength $nets] nets"
  if {[llength $nets] == 0} break
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "ECO: [$net getName] has no cell driver, left"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger [larger_master $master]
    if {$larger ne ""} {
      puts "ECO: [$inst getName] $master to $larger"
      $inst swapMaster [$db findMaster $larger]
    } elseif {[split_net $net $slew_split_count]} {
      incr slew_split_count
    }
  }
}
report_clock_slew $::env(ECO_CLOCK_SLEW_LIMIT) "slew"
global_connect
set cells [report_changes "slew" $cells]

# ----------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------

# Vt swaps and larger sizes first. Buffers only when setup still fails,
# and the resizer may then stop on a routed net (RSZ-0074), which is
# reported and leaves the first pass's result.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup"
set cells [report_changes "setup, sizes" $cells]

if {[sta::worst_slack -max] < 0} {
  if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
                -sequence "vt_swap,sizeup,swap,buffer"} message]} {
    puts "ECO: setup repair with buffers stopped: $message"
  }
  set cells [report_changes "setup, buffers" $cells]
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
eco_speed_costly_hold_buffers $frozen_cells $::env(ECO_SETUP_MARGIN)
eco_endpoint_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) kit
global_connect
set cells [report_changes "hold" $cells]

report_figures "after repair, changed nets estimated"
report_share $frozen_cells

if {[info exists ::env(ECO_STOP_AFTER_REPAIR)] && $::env(ECO_STOP_AFTER_REPAIR)} {
  puts "ECO: stopped after repair, nothing written"
  exit
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Only new cells and cells of a new width may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $frozen_cells $name]} continue
  set old [$db findMaster [dict get $frozen_cells $name]]
  if {[$old getWidth] != [[$inst getMaster] getWidth]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------

# A net keeps its wire only if its pins are the same instance pins, in
# the same places, with the same shapes. Vt twins share their pin
# shapes, so most swaps keep their wires.
set reroute [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne $pins} {
    dict set reroute $name 1
  }
}
set shapes [dict create]
set places [cell_places]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_cells $name]} continue
  set master [$inst getMaster]
  set old_name [dict get $frozen_cells $name]
  set moved [expr {[dict get $places $name] ne [dict get $frozen_places $name]}]
  if {!$moved && $old_name eq [$master getName]} continue
  if {!$moved} {
    foreach master_name [list $old_name [$master getName]] {
      if {![dict exists $shapes $master_name]} {
        dict set shapes $master_name [pin_shapes [$db findMaster $master_name]]
      }
    }
    if {[dict get $shapes $old_name] eq [dict get $shapes [$master getName]]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}

set destroyed 0
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $reroute] nets changed, $destroyed wires removed"

global_route -end_incremental

# With routed nets left in the database the router runs incrementally,
# and it analyses pin access only for the cells of the unrouted nets. In
# run route-r9's ECO it then stopped three times in a row on DRT-1231,
# each time on the scan input of a flop whose net the ECO had not
# touched, and each retry started it from the beginning. Every signal
# wire is therefore removed and the router routes the whole block on the
# frozen guides, which the database keeps for every routed net (85,005
# of 85,009 signal nets of route-r9; the other four have no routing),
# and on the new guides that global route has just given the changed
# nets. Supply and special nets keep their shapes.
set unguided {}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
  odb::dbWire_destroy $wire
  incr cleared
}
if {[llength $unguided] > 0} {
  error "ECO: [llength $unguided] routed nets have no guide, such as [lindex $unguided 0]"
}
puts "ECO: all $cleared remaining signal wires removed, to be routed again on their guides"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set_propagated_clock [all_clocks]
route_changed_nets $route_args ECO

# ----------------------------------------------------------------------
# Repair rounds on the routed block, in the router's session
# ----------------------------------------------------------------------

# Routed again from its guides, the block has the parasitics of a first
# route, not those that the frozen route ECO repaired: in run eco-r3 the
# ECO database read -27.9 ps of setup at SS and 32 pins over the slew
# limit at each corner after this route. As in the frozen flow's route
# ECO, a repair on extracted parasitics follows in this session, where
# the router knows every pin's access and routes only the nets that the
# repair changes. Each round extracts the routed block first and stops
# the loop when setup and hold are met at both corners with no pin over
# the slew or capacitance limit; otherwise it repairs and routes the
# changed nets, up to ECO_ROUTED_ROUNDS rounds. A new route of the
# changed nets moves their parasitics again, which is why one round may
# not be enough. The frozen flow's post_route.tcl is not sourced: its
# net splits are named slew_split_N from 0, which the frozen database
# already holds.

# Changed nets since a snapshot: new or changed pins, and the nets of
# cells that moved or took a master with other pin shapes
proc changed_nets {old_cells old_places old_pins} {
  if {![info exists ::eco_pin_shapes]} { set ::eco_pin_shapes [dict create] }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set reroute [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  set places [cell_places]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} continue
    set master [$inst getMaster]
    set old_name [dict get $old_cells $name]
    set moved [expr {[dict get $places $name] ne [dict get $old_places $name]}]
    if {!$moved && $old_name eq [$master getName]} continue
    if {!$moved} {
      foreach master_name [list $old_name [$master getName]] {
        if {![dict exists $::eco_pin_shapes $master_name]} {
          dict set ::eco_pin_shapes $master_name [pin_shapes [$db findMaster $master_name]]
        }
      }
      if {[dict get $::eco_pin_shapes $old_name] eq [dict get $::eco_pin_shapes [$master getName]]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
  return $reroute
}

# Met when setup and hold are met at both corners and no pin is over
# the slew or capacitance limit of this script
proc routed_met {} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -max -corner $corner] < 0} { return 0 }
    if {[sta::worst_slack -min -corner $corner] < 0} { return 0 }
    if {[violators $corner -max_slew] > 0} { return 0 }
    if {[violators $corner -max_capacitance] > 0} { return 0 }
  }
  return 1
}

set routed_rounds 3
if {[info exists ::env(ECO_ROUTED_ROUNDS)]} { set routed_rounds $::env(ECO_ROUTED_ROUNDS) }
set routed_odb [file join $::env(RESULTS_DIR) 5_eco_routed.odb]

for {set pass 1} {1} {incr pass} {
  write_db $routed_odb
  extract $routed_odb 5_eco_routed_$pass.spef
  file delete $routed_odb
  report_figures "after route $pass, extracted"
  if {[routed_met]} {
    puts "ECO: route $pass meets setup, hold, slew and capacitance, no further round"
    break
  }
  if {$pass > $routed_rounds} {
    puts "ECO: route $pass still misses after $routed_rounds routed rounds, left to sign-off"
    break
  }

  set round_cells  [cell_masters]
  set round_places [cell_places]
  set round_pins   [net_pins]

  global_route -start_incremental

  for {set round 1} {$round <= 4} {incr round} {
    set nets [slew_nets]
    puts "ECO: routed round $pass, slew round $round, [llength $nets] nets"
    if {[llength $nets] == 0} break
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts "ECO: [$net getName] has no cell driver, left"
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set larger [larger_master $master]
      if {$larger ne ""} {
        puts "ECO: [$inst getName] $master to $larger"
        $inst swapMaster [$db findMaster $larger]
      } elseif {[split_net $net $slew_split_count]} {
        incr slew_split_count
      }
    }
  }
  report_clock_slew $::env(ECO_CLOCK_SLEW_LIMIT) "routed $pass, slew"
  global_connect
  set cells [report_changes "routed $pass, slew" $round_cells]

  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup"
  set cells [report_changes "routed $pass, setup" $cells]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_speed_costly_hold_buffers $round_cells $::env(ECO_SETUP_MARGIN)
  eco_endpoint_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) kit${pass}
  global_connect
  set cells [report_changes "routed $pass, hold" $cells]
  report_figures "after routed repair $pass, changed nets estimated"

  # Only cells that are new or of a new width since this round began move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $round_cells $name]} continue
    set old [$db findMaster [dict get $round_cells $name]]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # The resizer's own edits already detach the wires of the nets whose
  # pins it changes, so the count of removed wires can be below the
  # count of changed nets
  set reroute [changed_nets $round_cells $round_places $round_pins]
  set destroyed 0
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: routed round $pass, [dict size $reroute] nets changed, $destroyed wires removed"

  global_route -end_incremental
  route_changed_nets $route_args ECO
}

# Antenna repair as in the flow's own route stage
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  route_changed_nets $route_args ECO
}
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_eco_antennas.log]
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

write_db  [file join $::env(RESULTS_DIR) 5_route.odb]
extract [file join $::env(RESULTS_DIR) 5_route.odb] 5_eco_after.spef
report_figures "after the ECO, extracted"
report_share $frozen_cells

write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 5_route.sdc]
