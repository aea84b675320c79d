# ----------------------------------------------------------------------
# macros.tcl    Macro row along the south edge
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] macro_row.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set plan  [macro_row_plan]

foreach entry [dict get $plan macros] {
  lassign $entry inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Halos as hard placement blockages. The cut rows keep the legalizer
# out of them, and the blockages keep the global placer out as well.
# ORFS sources this file inside its own macro step, whose halo_x and
# halo_y must not be overwritten.
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach entry [dict get $plan macros] {
  set box [[lindex $entry 0] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout_x, [$core xMin])}] \
    [expr {max([$box yMin] - $keepout_y, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout_x, [$core xMax])}] \
    [expr {min([$box yMax] + $keepout_y, [$core yMax])}]
}

lassign [dict get $plan pin_gap] gap_lx gap_ux
puts [format "Macro row placed, pin gap %.2f to %.2f um" $gap_lx $gap_ux]
