# ----------------------------------------------------------------------------
# macro_keepout.tcl  Row cuts around the macros
# ----------------------------------------------------------------------------

# No cell row within the keep-out of a macro, so its pin edge keeps room for
# the router and no cell sits in its shadow.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
