# Taps and end caps

# Cut rows a site row clear of every macro edge, then tap every 25 um; the
# kit's rule allows 30 um from any cell to its nearest tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
