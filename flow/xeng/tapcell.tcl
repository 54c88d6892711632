# Row cuts

# Cut the rows 10 um clear of each macro's sides, for pin access, and keep the rails
# above and below off its edges
source $::env(XENG_OUTLINE)
cut_rows -halo_width_x $outline_sram_halo -halo_width_y 0.5
