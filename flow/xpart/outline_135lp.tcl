# Outline of the low-power 135 MHz grade

source $::env(XPART_BASE_OUTLINE)

# Keep the SRAM write registers in their port bands. Behind their clock gates they take new
# names, and left unfenced they were placed in the column, so that every write net crossed a
# band's mouth to its SRAM pin and global routing overflowed band A's mouth by 73 tracks.
dict lappend outline_band_units band_a {g_ct_write*}
dict lappend outline_band_units band_b {g_acc_write*}
