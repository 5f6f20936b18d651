# Rows around the macros

# Cut rows under each macro and its halo, so that no cell lands in the keep-out
cut_rows -halo_width_x $::env(CBN_MACRO_HALO) -halo_width_y $::env(CBN_MACRO_HALO)
