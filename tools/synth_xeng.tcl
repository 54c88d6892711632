# Top-level synthesis
# Usage: gatesyn tools/synth_xeng.tcl OUT_DIR SDC_FILE XPART_LIB XPART_LEF RTL_FILES..

lassign $argv out_dir sdc_file partition_lib partition_lef
set rtl_files [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
file mkdir $out_dir

set_thread_count 4

# Libraries, slow corner, macros last; the partition is a macro here
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty $partition_lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef $partition_lef

# Scan flops come from the swap after the floorplan, and clock gates only from the wrapper
set_dont_use [list sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
    sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
    sg13g2_ebufn_* sg13g2_einvn_*]

# Keep every register the source names, so that the register-level check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the top's own units; the partition's RTL is left out
puts "synth_xeng: [llength $rtl_files] source files"
read_rtl -top xeng $rtl_files
link_design xeng
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium
report_results
report_checks -path_count 5
report_cell_usage > $out_dir/xeng_stat.txt

write_netlist $out_dir/xeng_synth.v
puts "synth_xeng: wrote $out_dir/xeng_synth.v"
