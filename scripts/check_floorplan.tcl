# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed design against the floorplan and scan plan
# ----------------------------------------------------------------------

# Run in the flow's environment (make check-floorplan), which gives the
# flow's settings. CHECK_ODB names the database.

read_db $::env(CHECK_ODB)
source $::env(PROJECT_DIR)/flow/scripts/macro_row.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}
set notes    {}

proc um {value} { return [expr {$value / double($::dbu)}] }

proc overlaps {a_lx a_ly a_ux a_uy b_lx b_ly b_ux b_uy} {
  expr {$a_lx < $b_ux && $a_ux > $b_lx && $a_ly < $b_uy && $a_uy > $b_ly}
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set core_area   [expr {$core_width * $core_height}]

set die [$block getDieArea]
set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
lassign $::env(DIE_AREA) frozen_lx frozen_ly frozen_ux frozen_uy
if {abs($die_width - ($frozen_ux - $frozen_lx)) > 0.001 || abs($die_height - ($frozen_uy - $frozen_ly)) > 0.001} {
  lappend failures [format "outline: die is %.3f x %.3f um, the frozen outline is %.3f x %.3f um" \
                      $die_width $die_height [expr {$frozen_ux - $frozen_lx}] [expr {$frozen_uy - $frozen_ly}]]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.016} {
  lappend failures [format "outline: core is %.2f x %.2f um, width to height %.3f, planned 1.6" \
                      $core_width $core_height $aspect]
}

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps, scan flops and placement repair add a few points to the starting
# 52%. The ceiling of 65% leaves about 10 points for the clock tree and
# the hold buffers.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization < 50.0 || $utilization > 65.0} {
  lappend failures [format "utilization: %.1f%%, allowed 50%% to 65%%" $utilization]
}

# ----------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------

# The master's suffix gives the Vt (_SL, _L, _R). Fill cells are left
# out of the count.
set vt_counts [dict create SLVT 0 LVT 0 RVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr vt_counts SLVT }
    {_ASAP7_75t_L$}  { dict incr vt_counts LVT }
    {_ASAP7_75t_R$}  { dict incr vt_counts RVT }
  }
}
set vt_total [tcl::mathop::+ {*}[dict values $vt_counts]]
set slvt_share [expr {100.0 * [dict get $vt_counts SLVT] / max($vt_total, 1)}]
if {$vt_total == 0} {
  lappend failures "vt: no standard cell with a Vt suffix"
} elseif {$slvt_share > 32.0} {
  lappend failures [format "vt: SLVT on %.1f%% of %d cells, allowed 32%%" $slvt_share $vt_total]
}

# ----------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------

# Positions may differ from the plan by the snap to tracks
set tolerance 0.1
set plan [macro_row_plan]
foreach entry [dict get $plan macros] {
  lassign $entry inst x y orientation
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    lappend failures "macro: $name is [$inst getOrient], planned $orientation"
  }
  if {abs([um [$box xMin]] - $x) > $tolerance} {
    lappend failures [format "macro: %s at x %.3f um, planned %.3f" $name [um [$box xMin]] $x]
  }
  if {[$box yMin] != [$core yMin]} {
    lappend failures [format "macro: %s at y %.3f um, not flush with the core edge at %.3f" \
                        $name [um [$box yMin]] [um [$core yMin]]]
  }
}
if {[llength $macros] != [llength [dict get $plan macros]]} {
  lappend failures "macro: [llength $macros] macros in the design, [llength [dict get $plan macros]] in the row"
}

# Pin-side channels at least as wide as planned
set row [dict get $plan macros]
foreach {west east} $row {
  set west_inst [lindex $west 0]
  set east_inst [lindex $east 0]
  set channel [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
  if {[[$west_inst getMaster] getName] eq "fakeram_256x128"} {
    set planned $::macro_row::history_channel
  } else {
    set planned $::macro_row::soft_buffer_channel
  }
  if {$channel < $planned - $tolerance} {
    lappend failures [format "macro: channel between %s and %s is %.2f um, planned %.1f" \
                        [$west_inst getName] [$east_inst getName] $channel $planned]
  }
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# No row, and no placed standard cell, inside a macro's halo
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] \
    [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

foreach keepout $keepouts {
  lassign $keepout name lx ly ux uy
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps $lx $ly $ux $uy [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend failures "keep-out: row [$row getName] enters the halo of $name"
      break
    }
  }
}

# Before legalization the global placer may still overlap the halos, so
# the hard placement blockages over them are checked instead
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] 1
}
set legalized 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {![dict exists $row_origins [[$inst getBBox] yMin]]} {
    set legalized 0
    break
  }
}

if {$legalized} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name lx ly ux uy
      if {[overlaps $lx $ly $ux $uy [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        if {$intruders < 5} {
          lappend failures "keep-out: [$inst getName] lies in the halo of $name"
        }
        incr intruders
      }
    }
  }
  if {$intruders > 5} {
    lappend failures "keep-out: [expr {$intruders - 5}] more cells in macro halos"
  }
} else {
  lappend notes "keep-out: cells are not legalized yet, so rows and blockages are checked, not cells"
  foreach keepout $keepouts {
    lassign $keepout name lx ly ux uy
    set lx [expr {max($lx, [$core xMin])}]
    set ly [expr {max($ly, [$core yMin])}]
    set ux [expr {min($ux, [$core xMax])}]
    set uy [expr {min($uy, [$core yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $lx && [$box yMin] <= $ly &&
          [$box xMax] >= $ux && [$box yMax] >= $uy} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend failures "keep-out: no hard placement blockage covers the halo of $name"
    }
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set file [open $::env(PIN_ORDER_FILE)]
set edge ""
set edge_of [dict create]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^#([NSEW])$} $line -> edge]} continue
  if {$line eq "" || [string index $line 0] eq "#"} continue
  foreach bterm [$block getBTerms] {
    if {[regexp "^(?:$line)\$" [$bterm getName]]} {
      dict set edge_of [$bterm getName] $edge
    }
  }
}
close $file

set row_top [expr {[$core yMin] + round(([dict get $plan height] + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
lassign [dict get $plan pin_gap] gap_lx gap_ux
set edge_names {N north S south E east W west}

set routing_layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set inside 1 }
  if {$inside} { lappend routing_layers [$layer getName] }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $edge_of $name]} {
    lappend failures "pin: $name is in no edge of the pin-order file"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend failures "pin: $name is not placed"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set side ""
  if {[$box xMin] == [$die xMin]} { set side W }
  if {[$box xMax] == [$die xMax]} { set side E }
  if {[$box yMin] == [$die yMin]} { set side S }
  if {[$box yMax] == [$die yMax]} { set side N }

  set expected [dict get $edge_of $name]
  if {$side ne $expected} {
    set found [expr {$side eq "" ? "off the die edge" : "on the [dict get $edge_names $side] edge"}]
    lappend failures "pin: $name is $found, expected [dict get $edge_names $expected]"
    continue
  }
  if {$layer ni $routing_layers} {
    lappend failures "pin: $name is on $layer, outside $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
  if {$side in {W E} && $center_y < $row_top} {
    lappend failures "pin: $name is beside the macro row"
  }
  if {$side eq "S" && ([um $center_x] < $gap_lx || [um $center_x] > $gap_ux)} {
    lappend failures [format "pin: %s at x %.2f um, outside the pin gap %.2f to %.2f" \
                        $name [um $center_x] $gap_lx $gap_ux]
  }
}

# ----------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------

# The top owns M7 tracks 3k, the first at the platform's 0.016 um
# offset, at 3 x 0.064 um. A block shape keeps its spacing to a
# 0.032 um wire on each: 0.032 um, or 0.072 um for a wider shape.
set m7        [$tech findLayer M7]
set m7_pitch  [$m7 getPitch]
set m7_width  [$m7 getWidth]
set m7_origin [expr {round(0.016 * $dbu)}]
set top_pitch [expr {3 * $m7_pitch}]

foreach pattern_index {0 1} {
  set grid [$block findTrackGrid $m7]
  if {$pattern_index >= [$grid getNumGridPatternsX]} break
  lassign [$grid getGridPatternX $pattern_index] origin count step
  if {$step % $top_pitch || ($origin - $m7_origin) % $top_pitch == 0} {
    lappend failures "tracks: M7 pattern from [um $origin] um, step [um $step] um, meets the reserved tracks"
  }
}
if {[[$block findTrackGrid $m7] getNumGridPatternsX] != 2} {
  lappend failures "tracks: M7 has [[$block findTrackGrid $m7] getNumGridPatternsX] track patterns, expected 2"
}

set m7_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        lassign [$sbox getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $m7} {
            lappend m7_shapes [list [$net getName] \
              [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend m7_shapes [list [$net getName] [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list [$bterm getName] [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend m7_shapes [list obstruction [$box xMin] [$box xMax]]
  }
}

set half_width [expr {$m7_width / 2}]
set blocked 0
foreach shape $m7_shapes {
  lassign $shape owner lx ux
  set spacing [expr {$ux - $lx > $m7_width ? round(0.072 * $dbu) : round(0.032 * $dbu)}]
  set first [expr {int(ceil(($lx - $spacing - $half_width - $m7_origin) / double($top_pitch)))}]
  set last  [expr {int(floor(($ux + $spacing + $half_width - $m7_origin) / double($top_pitch)))}]
  for {set k $first} {$k <= $last} {incr k} {
    set track [expr {$m7_origin + $k * $top_pitch}]
    if {$lx < $track + $half_width + $spacing && $ux > $track - $half_width - $spacing} {
      if {$blocked < 5} {
        lappend failures [format "tracks: %s on M7 at x %.3f to %.3f um blocks reserved track %.3f um" \
                            $owner [um $lx] [um $ux] [um $track]]
      }
      incr blocked
      break
    }
  }
}
if {$blocked > 5} {
  lappend failures "tracks: [expr {$blocked - 5}] more M7 shapes on reserved tracks"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend failures "layers: signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned M2 to M7"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getRoutingLevel] > [$m7 getRoutingLevel]} {
        lappend failures "layers: [$net getName] has block metal on [[$sbox getTechLayer] getName]"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Every flop is a scan flop, apart from the reset synchronizers, which
# keep their asynchronous reset
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master_name]} {
    if {$plain_flops < 5} {
      lappend failures "scan: [$inst getName] is a plain $master_name"
    }
    incr plain_flops
  } elseif {[regexp {^DFFASR} $master_name] && ![regexp {\.stage[12]\$} [$inst getName]]} {
    lappend failures "scan: [$inst getName] has an asynchronous reset outside a reset synchronizer"
  }
}
if {$plain_flops > 5} {
  lappend failures "scan: [expr {$plain_flops - 5}] more plain flops"
}

set stitched 0
foreach index {0 1 2 3 4 5 6 7} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} { incr stitched }
}
if {!$stitched} {
  lappend notes "scan: chains are not stitched yet, so their lengths are not checked"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts ""
puts [format "Core %.2f x %.2f um, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
        $core_width $core_height $utilization $cell_area $macro_area]
puts [format "Cells by Vt: SLVT %d, LVT %d, RVT %d, SLVT share %.1f%%" \
        [dict get $vt_counts SLVT] [dict get $vt_counts LVT] [dict get $vt_counts RVT] $slvt_share]
foreach note $notes { puts "NOT CHECKED $note" }
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  puts "Floorplan check: [llength $failures] failures"
  exit 1
}
puts "Floorplan check: pass"
