# ----------------------------------------------------------------------
# dont_use.tcl    Don't-use list ahead of the floorplan repair
# ----------------------------------------------------------------------

# The floorplan stage sizes, swaps pins and swaps Vt to repair setup,
# but it sets no don't-use list of its own. Without this hook it made
# two NAND2x1 cells NAND2x1p5, and every later stage kept them.
set_dont_use $::env(DONT_USE_CELLS)
