# Well taps and end caps

# Cut the rows around the memories by their halos, then tap every row
# segment at both ends and at most 25 um apart.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
