# ----------------------------------------------------------------------
# macro_row.tcl    Planned positions of the south macro row
# ----------------------------------------------------------------------

namespace eval macro_row {}

# ----------------------------------------------------------------------
# Row spacing (um)
# ----------------------------------------------------------------------

# Pin-side channels, from the nets that leave a pair. The vertical
# tracks are M3 (0.036 pitch), M5 (0.048) and two of every three M7
# tracks (0.064), or 27.8 + 20.8 + 10.4 = 59.0 a micron, of which 65%
# (38.4 a micron) is taken as routable.
#   soft buffer: 256 write data + 256 selected read data
#                + 2 x (8 address + enable + write) + 2 clocks = 534 nets,
#                534 / 38.4 = 13.9, so 14
#   history:     128 + 128 + 20 + 2 = 278 nets, 278 / 38.4 = 7.2, so 8
set ::macro_row::history_channel     8.0
set ::macro_row::soft_buffer_channel 14.0

# Neighbouring pairs abut back to back, where neither macro has pins.
# The row then takes 4 x 16.72 + 4 x 33.25 + 2 x 8 + 2 x 14 = 243.9 um.
set ::macro_row::back_gap 0.0

# The clock, reset and scan pins need at least this much of the gap
# between the history and soft-buffer groups.
set ::macro_row::minimum_pin_gap 6.0

# ----------------------------------------------------------------------
# Planned row
# ----------------------------------------------------------------------

# Returns a dict with the macros from west to east (instance, x, y,
# orientation, all in um) and the pin gap between the two groups. The
# history banks sit flush with the west end and the soft-buffer banks
# flush with the east end. In each pair the west macro is mirrored, so
# both pin edges face the channel (the fakeram pins are on the left
# edge in R0).
proc macro_row_plan {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_ux [expr {[$core xMax] / double($dbu)}]

  set history     {}
  set soft_buffer {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128  { lappend history     $inst }
      fakeram7_256x256 { lappend soft_buffer $inst }
    }
  }
  if {[llength $history] != 4 || [llength $soft_buffer] != 4} {
    error "macro_row: expected 4 history and 4 soft-buffer macros,\
           found [llength $history] and [llength $soft_buffer]"
  }
  set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
  set history     [lsort -command $by_name $history]
  set soft_buffer [lsort -command $by_name $soft_buffer]

  set history_width     [expr {[[[lindex $history 0] getMaster] getWidth] / double($dbu)}]
  set soft_buffer_width [expr {[[[lindex $soft_buffer 0] getMaster] getWidth] / double($dbu)}]
  set row_height        [expr {[[[lindex $soft_buffer 0] getMaster] getHeight] / double($dbu)}]

  set channel $::macro_row::history_channel
  set back    $::macro_row::back_gap
  set x $core_lx
  set row {}
  foreach {west east} $history {
    lappend row [list $west $x $core_ly MY]
    set x [expr {$x + $history_width + $channel}]
    lappend row [list $east $x $core_ly R0]
    set x [expr {$x + $history_width + $back}]
  }
  set gap_lx [expr {$x - $back}]

  set channel $::macro_row::soft_buffer_channel
  set soft_buffer_row {}
  set x $core_ux
  foreach {east west} [lreverse $soft_buffer] {
    set x [expr {$x - $soft_buffer_width}]
    set soft_buffer_row [linsert $soft_buffer_row 0 [list $west [expr {$x - $channel - $soft_buffer_width}] $core_ly MY]]
    set soft_buffer_row [linsert $soft_buffer_row 1 [list $east $x $core_ly R0]]
    set x [expr {$x - $channel - $soft_buffer_width - $back}]
  }
  set gap_ux [lindex $soft_buffer_row 0 1]
  lappend row {*}$soft_buffer_row

  if {$gap_ux - $gap_lx < $::macro_row::minimum_pin_gap} {
    error [format "macro_row: the row needs %.1f um more core width" \
             [expr {$::macro_row::minimum_pin_gap - ($gap_ux - $gap_lx)}]]
  }

  return [dict create macros $row pin_gap [list $gap_lx $gap_ux] height $row_height]
}
