# ----------------------------------------------------------------------
# connect_supplies.tcl    Supply pins of cells added since the grid
# ----------------------------------------------------------------------

# Port and repair buffers arrive without supply connections. The rules
# from pdn.tcl are kept in the database.
global_connect
