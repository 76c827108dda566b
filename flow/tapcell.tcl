# Rows shorter than a tap pitch are dropped, since they could hold cells out
# of reach of a tap.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14
