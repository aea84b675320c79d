# ----------------------------------------------------------------------
# pins.tcl    Block pins by edge from the pin-order file
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] macro_row.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Pin-order file
# ----------------------------------------------------------------------

set edge_patterns [dict create N {} S {} E {} W {}]
set file [open $::env(PIN_ORDER_FILE)]
set edge ""
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^#([NSEW])$} $line -> edge]} continue
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {$edge eq ""} { error "pins: pattern '$line' comes before the first edge" }
  dict lappend edge_patterns $edge $line
}
close $file

set by_index {apply {{a b} {
  regexp {\[(\d+)\]$} $a -> index_a
  regexp {\[(\d+)\]$} $b -> index_b
  expr {$index_a - $index_b}
}}}

set edge_ports [dict create]
set placed {}
dict for {edge patterns} $edge_patterns {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^(?:$pattern)\$" [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "pins: '$pattern' matches no port" }
    if {[llength $matched] > 1} { set matched [lsort -command $by_index $matched] }
    foreach name $matched {
      if {$name in $placed} { error "pins: $name is matched twice" }
      lappend placed $name
      lappend ports $name
    }
  }
  dict set edge_ports $edge $ports
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "pins: [$bterm getName] is in no edge of the pin-order file" }
}

# ----------------------------------------------------------------------
# Spans along each edge
# ----------------------------------------------------------------------

# West and east pins start above the macro row and its halo, so that
# no stream net has to run round a macro.
set plan [macro_row_plan]
set row_top [expr {[$core yMin] / double($dbu) + [dict get $plan height] + $::env(MACRO_ROWS_HALO_Y)}]
lassign [dict get $plan pin_gap] gap_lx gap_ux

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo    $::env(MACRO_ROWS_HALO_X)

set spans [dict create \
  W [list $row_top $core_uy] \
  E [list $row_top $core_uy] \
  N [list $core_lx $core_ux] \
  S [list [expr {$gap_lx + $halo}] [expr {$gap_ux - $halo}]]]

# ----------------------------------------------------------------------
# Placement on tracks
# ----------------------------------------------------------------------

# M4 on the west and east edges, M5 on the north and south edges
set horizontal_layer M4
set vertical_layer   M5
set depth 0.24

dict for {edge ports} $edge_ports {
  if {$edge in {W E}} {
    set layer $horizontal_layer
    set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
  } else {
    set layer $vertical_layer
    set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
  }
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]

  lassign [dict get $spans $edge] low high
  set usable {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position >= $low && $position <= $high} { lappend usable $position }
  }
  set count [llength $ports]
  if {[llength $usable] < $count} {
    error "pins: $count pins on edge $edge, only [llength $usable] tracks"
  }

  set step [expr {[llength $usable] / double($count)}]
  set index 0
  foreach name $ports {
    set position [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      W { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      E { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      S { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      N { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    if {$edge in {W E}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "Edge %s: %d pins on %s from %.2f to %.2f um" $edge $count $layer $low $high]
}
