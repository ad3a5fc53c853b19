# ROWS
# The kit needs no tap cells. Rows are cut 27.36 um clear of the SRAMs' sides,
# which removes them from the gaps between the SRAMs of a pair, where the
# supply stripes would not reach them. Above and below, the row whose rail
# would touch an SRAM's Metal1 goes too.
cut_rows -halo_width_x 27.36 -halo_width_y 1.0 -row_min_width 20
