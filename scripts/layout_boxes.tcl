# ----------------------------------------------------------------------
# layout_boxes.tcl    Writes instance boxes of a database for a picture
# ----------------------------------------------------------------------

# openroad -exit -no_init with LAYOUT_ODB and LAYOUT_BOXES in the environment
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

# Die, then one line an instance: name, class, box in database units
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "[$inst getName] [[$inst getMaster] getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
