# ------------------------------------------------------------------
# tapcell.tcl : row cutting around macros and well taps
# ------------------------------------------------------------------

# Rows are cut 10 um around every macro, which makes the macro halo
tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x 10 \
    -halo_width_y 10
