# rows stop short of every macro and hard blockage, so no cell sits in a sliver beside them
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
