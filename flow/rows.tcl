# Rows stop 10 um short of every SRAM edge, the channels keep 60 um of rows.
cut_rows -halo_width_x 10 -halo_width_y 10
