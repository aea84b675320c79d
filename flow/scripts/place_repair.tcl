# ----------------------------------------------------------------------
# place_repair.tcl    Setup repair ahead of legalization
# ----------------------------------------------------------------------

# Setup repair before the clock tree, at both corners with ideal clocks,
# so that the tree starts from a placement near timing. The detailed
# placer that follows legalizes the resized and added cells.
estimate_parasitics -placement
repair_timing_helper -setup

global_connect
