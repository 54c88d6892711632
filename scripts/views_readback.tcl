# Read-back of one level's hand-off views

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set step $::env(STEP)
set dir $::env(VIEWS_DIR)/$level
set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}
proc need {file} {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL  no view $file"
        exit 1
    }
    return $file
}
set sram_libs {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
proc read_kit_lefs {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach sram $::sram_libs { read_lef $::platform/lef/$sram.lef }
    if {$::level eq "xeng"} { read_lef [need $::env(VIEWS_DIR)/xpart/xpart.lef] }
}

switch $step {
    physical {
        # Read the abstract after the kit's LEFs, then the DEF against it
        read_kit_lefs
        read_lef [need $dir/$level.lef]
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} {
            fail "$level.lef holds no macro $level"
        } else {
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            puts [format "views: %s.lef macro %s, %.2f x %.2f um, %d pins" $level $level \
                [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
                [llength [$master getMTerms]]]
        }
        read_def [need $dir/$level.def]
        set block [ord::get_db_block]
        set partitions [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] xpart]]
        puts [format "views: %s.def design %s, %d instances, %d nets, %d ports, %d partitions" $level \
            [$block getName] [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] $partitions]
        if {[$block getName] ne $level} { fail "$level.def holds design [$block getName]" }
        if {$master ne "NULL" && [llength [$block getBTerms]] != [llength [$master getMTerms]]} {
            fail "$level.def has [llength [$block getBTerms]] ports, its abstract [llength [$master getMTerms]] pins"
        }
        if {$level eq "xeng" && $partitions != 4} { fail "xeng.def holds $partitions partitions" }
    }
    liberty {
        # Read the three corners' views, each its own library, and list the cell of each
        foreach corner {slow typ fast} {
            read_liberty [need $dir/${level}_$corner.lib]
            set cell [get_lib_cells -quiet ${level}_$corner/$level]
            if {[llength $cell] == 0} {
                fail "${level}_$corner.lib holds no cell $level"
                continue
            }
            puts [format "views: %s_%s.lib cell %s, %d pins" $level $corner $level [llength [get_lib_pins ${level}_$corner/$level/*]]]
        }
    }
    timing {
        # Link the netlist at the slow corner, then read the constraints and the extraction
        read_kit_lefs
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        foreach sram $sram_libs { read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib }
        if {$level eq "xeng"} { read_liberty [need $::env(VIEWS_DIR)/xpart/xpart_slow.lib] }
        read_verilog [need $dir/$level.v]
        link_design $level
        set ::clock_tree_built 1
        read_sdc [need $dir/$level.sdc]
        read_sdc [need $dir/${level}_func.sdc]
        set_propagated_clock [all_clocks]
        read_spef [need $dir/${level}_slow.spef]
        report_parasitic_annotation
        report_parasitic_annotation
        puts [format "views: %s.v linked, %d cells, with %s.sdc, %s_func.sdc and %s_slow.spef: setup WNS %.3f ns, hold WNS %.3f ns" \
            $level [llength [get_cells *]] $level $level $level [worst_slack -max] [worst_slack -min]]
    }
    default {
        fail "no read-back step $step"
    }
}
puts "views: $level $step read back, $failures failed"
exit [expr {$failures > 0}]
