# ----------------------------------------------------------------------
# edit.tcl    Swaps every cell that has an SLVT twin to SLVT
# ----------------------------------------------------------------------

read_db $::env(CHECK_ODB)

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  set twin [$db findMaster "${stem}SL"]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}

write_db $::env(EDITED_ODB)
