# ----------------------------------------------------------------------
# scan_swap.tcl    Plain flops replaced by their scan twins
# ----------------------------------------------------------------------

# scan_replace crashes on ASAP7, and swapMaster refuses a master with
# more pins, so each DFFHQN (DFFLQN) is rebuilt as SDFH (SDFL) under its
# own name and nets. The reset synchronizers' flops (DFFASRHQN) have no
# scan twin and are left alone.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped [dict create]
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive library
  set scan_master [$db findMaster SDF${edge}${drive}_${library}]
  if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master_name" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # SI waits on scan_en until the chains are stitched, so both scan
  # pins hold one value in each mode and no tie cells are added.
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable

  dict incr swapped $master_name
}

dict for {master_name count} $swapped {
  puts [format "Scan swap: %6d %s" $count $master_name]
}
puts "Scan swap: [llength $flops] flops replaced"
