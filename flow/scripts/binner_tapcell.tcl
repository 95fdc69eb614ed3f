# Rows and taps around the macros

# An 8 um keep-out around every macro, and no row so short beside one that
# it cannot hold a tap
cut_rows -halo_width_x 8 -halo_width_y 8 -row_min_width 14
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
