# ----------------------------------------------------------------------------
# connect_supplies.tcl: supply pins of cells added by repair
# ----------------------------------------------------------------------------

# Buffers and ties that repair adds after the grid is built have no supply
# connection until the rules stored with the grid are applied again
global_connect
