# Rows stop one halo short of every SRAM, which also clears the slot between back-to-back rows.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
