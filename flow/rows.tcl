# Rows around the macros

# Cut the rows under each macro and its keep-out
# The keep-out gives an SRAM's pin row room for its escapes and the tie cells
# of its unused inputs, and keeps cells off every macro's edge.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
