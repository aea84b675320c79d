# ----------------------------------------------------------------------
# edit.tcl    Widens the die by one micron
# ----------------------------------------------------------------------

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $dbu}] [$die yMax]]

write_db $::env(EDITED_ODB)
