# ----------------------------------------------------------------------
# eco_repair.tcl    Repairs of the route ECO that the resizer lacks
# ----------------------------------------------------------------------

# Sourced by post_route.tcl in the detailed router's session, with both
# corners loaded and extracted parasitics read. Pin slack and slew below
# are the worst over the loaded corners. Times are in ps.

# insert_buffer returns the new buffer and may append a number to the
# names that it is given, so the instance is found from what it returns
proc eco_new_inst {result} {
  if {[catch {$result getName} name]} {
    set name [get_full_name $result]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "Route ECO: inserted buffer $name not found in the database"
  }
  return $inst
}

proc eco_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------
# Clock sinks far from their leaf driver
# ----------------------------------------------------------------------

# A register can sit far from the rest of its leaf: in run release-r2 a
# window flop stood 75 um from its leaf buffer, and its clock pin read
# 78.4 ps of slew at TT, against 60 in sign-off, while every other sink
# stayed under 54 ps. Slew there is wire-dominated, so sizing the leaf
# driver does not mend it (it was already BUFx16f). The far sinks get a
# buffer of their own half way along, which halves the wire on each
# side. Sink slew at SS reads 1.05 times that at TT on such a net, so a
# limit at SS under sign-off's TT limit holds both.
proc eco_clock_sink_slew {limit buffer_cell} {
  set block [ord::get_db_block]
  set far [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      error "Route ECO: clock pin [get_full_name $pin] has no net"
    }
    dict lappend far [get_full_name $net] [list [get_full_name $pin] $slew]
  }
  set index 0
  dict for {net_name sinks} $far {
    set db_net [sta::sta_to_db_net [get_nets $net_name]]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Route ECO: clock net $net_name has no cell driver"
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach sink $sinks {
      lassign $sink pin_name slew
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin_name
      puts [format "Route ECO: clock pin %s at %.1f ps of slew" $pin_name $slew]
    }
    set count [llength $pins]
    set x [eco_um [expr {($driver_x + $sum_x / $count) / 2.0}]]
    set y [eco_um [expr {($driver_y + $sum_y / $count) / 2.0}]]
    set buffer [eco_new_inst [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] \
                                -location [list $x $y] -buffer_name clock_sink_buffer_$index \
                                -net_name clock_sink_net_$index]]
    set new_net [[$buffer findITerm Y] getNet]
    $new_net setSigType CLOCK
    puts [format "Route ECO: %s (%s) at (%.1f, %.1f) drives %d sinks of %s" \
            [$buffer getName] $buffer_cell $x $y $count $net_name]
    incr index
  }
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      puts [format "Route ECO: clock pin %s still at %.1f ps of slew" [get_full_name $pin] $slew]
    }
  }
  return $index
}

# ----------------------------------------------------------------------
# Hold buffers that cost setup
# ----------------------------------------------------------------------

# The resizer's hold repair puts its delay at the driver of the failing
# path, so all loads of that net pay for it. In run release-r2 it put a
# HB4xp67 (157 ps at SS) between report_tready and its port buffer, for
# a hold margin of 5 ps at one register; the port's other load, the
# report clock gate's enable, then missed setup by 24.8 ps in sign-off.
# Each buffer new in this session whose output has less setup slack
# than the margin is made faster, down to a BUFx2, and the hold that it
# leaves is mended at the endpoints by eco_endpoint_hold. The buffer is
# swapped and not removed: remove_buffers on a routed net stops the
# incremental global route (GRT-0703).
set ::eco_delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                       HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}

proc eco_speed_costly_hold_buffers {masters setup_margin} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} continue
    if {![string match hold* $name]} continue
    set output [get_pins -quiet $name/Y]
    if {$output eq ""} {
      error "Route ECO: hold buffer $name has no pin Y"
    }
    set before [get_property $output slack_max]
    if {$before >= $setup_margin} continue
    set old [[$inst getMaster] getName]
    set position [lsearch -exact $::eco_delay_cells $old]
    set slack $before
    foreach cell [lrange $::eco_delay_cells [expr {$position + 1}] end] {
      replace_cell $name $cell
      set slack [get_property $output slack_max]
      if {$slack >= $setup_margin} break
    }
    puts [format "Route ECO: hold buffer %s %s to %s, setup slack %.1f to %.1f ps" \
            $name $old [[$inst getMaster] getName] $before $slack]
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------
# Hold at the endpoint
# ----------------------------------------------------------------------

# Each endpoint under the hold margin gets a delay cell in front of its
# own pin, the smallest that meets the hold margin while the pin keeps
# the setup margin. Where even the smallest costs the setup margin, the
# cell becomes a BUFx2, and the endpoint is reported and left for
# sign-off to judge.
proc eco_endpoint_hold {hold_margin setup_margin tag} {
  set cells [lrange [lreverse $::eco_delay_cells] 1 end]
  set block [ord::get_db_block]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      puts "Route ECO: hold at port [get_full_name $pin] left to the hold repair"
      continue
    }
    lappend endpoints [get_full_name $pin]
  }
  set inserted 0
  set index 0
  foreach pin_name $endpoints {
    set pin [get_pins $pin_name]
    set before [get_property $pin slack_min]
    if {$before >= $hold_margin} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - x y
    set location [list [eco_um $x] [eco_um $y]]
    set name [[eco_new_inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
                               -location $location -buffer_name ${tag}_hold_$index \
                               -net_name ${tag}_hold_net_$index]] getName]
    incr index
    incr inserted
    set kept ""
    foreach cell $cells {
      if {$cell ne [lindex $cells 0]} { replace_cell $name $cell }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$setup < $setup_margin} {
        if {$cell eq [lindex $cells 0]} {
          replace_cell $name BUFx2_ASAP7_75t_R
          set hold [get_property $pin slack_min]
          set setup [get_property $pin slack_max]
          puts [format "Route ECO: BUFx2 before %s, hold %.1f to %.1f ps, setup %.1f ps, under a margin" \
                  $pin_name $before $hold $setup]
          break
        }
        replace_cell $name $kept
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        break
      }
      set kept $cell
      if {$hold >= $hold_margin} break
    }
    if {$kept ne ""} {
      puts [format "Route ECO: %s before %s, hold %.1f to %.1f ps, setup %.1f ps" \
              $kept $pin_name $before $hold $setup]
    }
  }
  return $inserted
}
