# TAPS
# Rows are cut 10 um clear of the banks, and a piece under 14 um, which would
# get no tap, is dropped (the gap between bank 11 and the keep-out).
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 10 -halo_width_y 10 -row_min_width 14
