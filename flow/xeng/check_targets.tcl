# Floorplan and scan targets of the top

set check_design xeng
set check_config $::env(XENG_CONFIG)
set check_lefs [list sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef $::env(XPART_LEF)]

# Utilization at the floorplan, after the scan swap. The spine is held at its floor (the
# turned SRAM, its halos and a logic column of 120 um), so the top sits well below 50%.
set check_utilization {0.0 50.0}

# Partitions 2x2 around the spine and the channel
set check_partitions {
    u_part0 northwest R0
    u_part1 southwest MX
    u_part2 southeast R180
    u_part3 northeast MY
}
set check_channel_limit 50.0

# Near-square outline: the longer side at most 5% over the shorter
set check_aspect_limit 1.05
set check_spine_width {204.36 300.0}

# Coefficient SRAM turned into the spine, with a 10 um halo
set check_macro_masters {
    RM_IHPSG13_1P_64x64_c2_bm_bist R90 spine 10.0
}

# Signal pins by edge and stretch
set check_pin_places {
    west  {in_*}                                    channel
    east  {vis_*}                                   channel
    south {h* blk_strobe rst_n test_mode scan_*}    spine
    south {clk}                                     {0.0 50.0}
}

# Supplies on TopMetal2, which the top owns
set check_supply_layer TopMetal2

# Scan
set check_chain_list {16 clk 17 clk 18 clk 19 hclk}
set check_first_stage_pattern *first_stage*

# Layers. The clock enters on TopMetal2, where its H-tree starts.
set check_max_routing_layer Metal5
set check_high_pins {clk}
