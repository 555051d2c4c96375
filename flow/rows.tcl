# Rows around the macros
# A 10 um keep-out leaves the macros' pin rows free for their escape routes.
cut_rows -halo_width_x 10 -halo_width_y 10
