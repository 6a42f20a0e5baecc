# taps every 20 um in a checkerboard keep every cell well inside the kit's 30 um rule, channel rows included
tapcell \
  -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
