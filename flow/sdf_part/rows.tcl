# Rows stop a halo short of every macro
cut_rows -halo_width_x $::env(PART_MACRO_HALO) -halo_width_y $::env(PART_MACRO_HALO)
