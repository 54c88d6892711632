# Floorplan and scan targets of the partition

source $::env(XPART_OUTLINE)
lassign $outline_core core_left core_bottom core_right core_top

set check_design xpart
set check_config $::env(XPART_CONFIG)
set check_lefs [list sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef]

# Utilization at the floorplan, after the scan swap
set check_utilization {51.0 53.0}

# SRAM column on the west edge, north to south, each pin edge facing its band
set check_macro_edge west
set check_macros {
    *acc_bank1/* R0
    *acc_bank0/* MX
    *ct_bank1/*  R0
    *ct_bank0/*  MX
}
set check_pin_keepout 3.78

# Regions to report, and the units that must lie in them
set check_regions [list \
    band_a [list $core_left [lindex $outline_band_a 0] $outline_column_x [lindex $outline_band_a 1]] \
    band_c [list $core_left [lindex $outline_band_c 0] $outline_column_x [lindex $outline_band_c 1]] \
    band_b [list $core_left [lindex $outline_band_b 0] $outline_column_x [lindex $outline_band_b 1]] \
    column [list $outline_column_x $core_bottom $core_right $core_top]]
set check_region_units $outline_band_units
set check_centre_region band_c

# Signal pins by edge, within this distance of the south-east corner
set check_pin_edges {
    east  {smp_* ph_* cfg_* sts_* part_id* rst_n test_mode scan_en scan_in* scan_out*}
    south {rdi_* rdo_*}
}
set check_pin_corner_span 450.0

# Clock pin and the TopMetal1 corridor above it
set check_clock_pin clk
set check_clock_layer Metal5
set check_corridor_layer TopMetal1
set check_corridor_width $outline_corridor_width

# Scan
set check_chain_list {0 clk 1 clk 2 clk 3 clk}
set check_first_stage_pattern *first_stage*

# Layers
set check_max_routing_layer Metal5
set check_forbidden_layers {TopMetal2}
