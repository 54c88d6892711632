# Partition synthesis

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count 4

# Libraries, slow corner, SRAM last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Scan flops come from the swap after the floorplan, and clock gates only from the wrapper
set_dont_use [list sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
    sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
    sg13g2_ebufn_* sg13g2_einvn_*]

# Keep every register the source names, so that the register-level check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the unit borders for per-unit area, optimising across them
set_keep_hierarchy -all -across

read_rtl -top xpart $rtl_files
link_design xpart
# The constraints source at_mean_arrival from the sign-off installation
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium
report_results
report_checks -path_count 5
report_cell_usage

write_netlist $out_dir/xpart_synth.v
