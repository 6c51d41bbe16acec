# ------------------------------------------------------------------
# global_connect.tcl : supply pins of cells added by a step
# ------------------------------------------------------------------

# Repair buffers come without supply connections; the rules are stored
# in the database by the power grid step
global_connect
