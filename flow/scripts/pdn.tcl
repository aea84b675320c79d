# ----------------------------------------------------------------------
# pdn.tcl    Power grid of the pssch block
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# M7 supply pins
# ----------------------------------------------------------------------

# One VDD and one VSS wire on the two free tracks of every 16th group
# of three M7 tracks: a pair every 16 x 3 x 0.064 = 3.072 um, or 2 of
# the 32 free tracks in each 3.072 um (6%). Any M7 wire wider than
# 0.032 um needs 0.072 um of spacing and would reach a reserved track,
# so the wires are single width.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set m7      [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set m7_width 0.032
set m7_pitch [expr {48 * 0.064}]
set m7_first [expr {[lindex [$m7 getGridPatternX 0] 0] / double($dbu)}]

# pdngen measures the offset from the core edge to the first wire's
# centre line
set m7_offset [expr {fmod($m7_first - $core_lx + 10 * $m7_pitch, $m7_pitch)}]

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {0.064 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 array puts cuts 34 nm apart, where the deck
# wants 45 nm. One column of cuts fits the single-width M7 wire.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The fakeram supply pins are M4 rails across the macro. M5 straps over
# each macro reach them, and the core grid's M6 joins the straps.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
               $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macro -macro -cells {fakeram7_256x256 fakeram_256x128} \
  -voltage_domains CORE -halo $halo

add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
