# ----------------------------------------------------------------------
# tracks.tcl    Routing tracks without the top's M7 tracks
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The top owns M7 tracks 3k, counted from the die origin. The block
# keeps tracks 3k+1 and 3k+2 only, so the router never draws on the
# reserved ones and the abstract leaves them open.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]

lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $grid

set pitch    [expr {$x_step / double($dbu)}]
set offset   [expr {$x_origin / double($dbu)}]
set y_offset [expr {$y_origin / double($dbu)}]
set y_pitch  [expr {$y_step / double($dbu)}]

foreach track {1 2} {
  make_tracks M7 \
    -x_offset [expr {$offset + $track * $pitch}] -x_pitch [expr {3 * $pitch}] \
    -y_offset $y_offset -y_pitch $y_pitch
}
