# Row cutting

# Remove rows under the SRAMs, their 40 um side halos and their 10 um pin keep-outs.
# IHP needs no tap cells.
cut_rows -halo_width_x 40 -halo_width_y 10
