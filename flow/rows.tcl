# Rows stop short of every macro, which is the macros' halo for placement.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
