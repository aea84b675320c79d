# ----------------------------------------------------------------------
# edit.tcl    Moves crc_tvalid from the east edge to the west edge
# ----------------------------------------------------------------------

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set y     [expr {([$core yMax] - 1000) / double($dbu)}]

place_pin -pin_name crc_tvalid -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} \
  -force_to_die_boundary

write_db $::env(EDITED_ODB)
