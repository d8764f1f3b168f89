# The kit has no tap or end cap cells, so rows are only cut round the macros.
cut_rows -halo_width_x 10 -halo_width_y 10
