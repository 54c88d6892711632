# Read-back of one level's constraint views in a plain timing session

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set dir $views/$level
set signoff_dir $::env(SIGNOFF_DIR)
set tolerance 0.005
set corners {slow fast}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set srams {xpart RM_IHPSG13_1P_512x64_c2_bm_bist xeng RM_IHPSG13_1P_64x64_c2_bm_bist}
set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}
proc need {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL  no file $file"
        exit 1
    }
    return $file
}

# Take the mode's views in sign-off's order
switch $mode {
    func { set sdc_files [list $dir/${level}_func.sdc $dir/$level.sdc] }
    shift { set sdc_files [list $dir/${level}_shift.sdc] }
    default {
        puts "FAIL  no mode $mode"
        exit 1
    }
}
puts "views: $level $mode constraints [join [lmap file $sdc_files {file tail $file}] {, }]"

# Refuse views that still need sign-off's procedures, before any of them is read
set references {}
foreach file [lsort -unique [concat $sdc_files [glob -nocomplain $dir/*.sdc]]] {
    set in [open [need $file]]
    set number 0
    set refused 0
    while {[gets $in line] >= 0} {
        incr number
        set bare [expr {[regexp {^\s*#} $line] ? "" : [regsub -all {\{[^{}]*\}} $line {}]}]
        if {[regexp {(^|[\s;\[])(source|set)\s} $bare] || [string first at_mean_arrival $line] >= 0 || [regexp {\$|\{\*\}} $bare]} {
            fail "[file tail $file]:$number is not plain SDC: [string trim $line]"
            incr refused
        }
        if {$file ni $sdc_files} continue
        foreach {match clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^{}]*)\}\]} $line] {
            dict set references $clock $pin 1
        }
    }
    close $in
    if {$refused} {
        puts "views: $level $mode refused [file tail $file], $failures failed"
        exit 1
    }
}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} { fail "$clock has [dict size $pins] reference pins in the views" }
}

# Load both corners and the final netlist
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [need $platform/lib/[dict get $cell_libs $corner].lib]
    read_liberty -corner $corner [need $platform/lib/[dict get $srams $level]_[dict get $sram_corners $corner].lib]
    if {$level eq "xeng"} {
        read_liberty -corner $corner [need $views/xpart/xpart_$corner.lib]
    }
}
read_verilog [need $dir/$level.v]
link_design $level

# Read the views and the extraction of each corner
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner [need $dir/${level}_$corner.spef]
}
report_parasitic_annotation

# Write the constraints as the timer holds them, for the budget check
set_cmd_units -time ns -capacitance fF
write_sdc -no_timestamp -digits 6 $views/readback_${level}_$mode.sdc

# Clock arrival at a register pin, midway between early and late, as the reference takes it
proc arrival {corner clock pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Worst slacks of paths from input ports and to output ports, one path an endpoint, each with
# the part that the separation of the reference pins (clock to seconds) explains
proc view_figures {corner separation} {
    set figures {}
    foreach side {max min} {
        set sign [expr {$side eq "max" ? 1 : -1}]
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -scenes $corner] {
            set slack [get_property $end slack]
            set shift 0.0
            set keys {}
            if {[[get_property $end startpoint] is_top_level_port]} {
                lappend keys "$side input"
                set clock [get_property $end startpoint_clock]
                if {$clock ne "" && [dict exists $separation [get_name $clock]]} {
                    set shift [expr {$shift - $sign * [dict get $separation [get_name $clock]]}]
                }
            }
            if {[[get_property $end endpoint] is_top_level_port]} {
                lappend keys "$side output"
                set clock [get_property $end endpoint_clock]
                if {$clock ne "" && [dict exists $separation [get_name $clock]]} {
                    set shift [expr {$shift + $sign * [dict get $separation [get_name $clock]]}]
                }
            }
            foreach key $keys {
                if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 0]} {
                    dict set figures $key [list $slack $shift]
                }
            }
            dict incr figures "$side ends"
        }
    }
    return $figures
}

# The same figures from sign-off's timing facts, read strictly
proc signoff_figures {file} {
    set in [open [need $file]]
    set ports {}
    set slacks {}
    set references {}
    set ended 0
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        set fields [split $line \t]
        switch [lindex $fields 0] {
            slack {
                lassign $fields kind side role flag slack end start
                if {[llength $fields] != 7 || $side ni {max min} || $role eq "" || $flag ni {0 1}
                    || ![string is double -strict $slack] || $end eq ""} {
                    fail "[file tail $file]:$number: cannot read slack row: $line"
                    continue
                }
                lappend slacks [list $side $flag $slack $end $start]
            }
            port {
                if {[llength $fields] < 6 || [lindex $fields 2] ni {input output bidirect tristate}} {
                    fail "[file tail $file]:$number: cannot read port row: $line"
                    continue
                }
                dict set ports [lindex $fields 1] [lindex $fields 2]
            }
            reference {
                lassign $fields kind clock pin time
                if {[llength $fields] != 4 || ![string is double -strict $time]} {
                    fail "[file tail $file]:$number: cannot read reference row: $line"
                    continue
                }
                dict set references $clock $pin $time
            }
            end { set ended 1 }
        }
    }
    close $in
    if {!$ended || ![llength $slacks] || ![dict size $ports]} {
        fail "[file tail $file] is incomplete: [llength $slacks] slack rows, [dict size $ports] ports, end [expr {$ended ? {found} : {missing}}]"
    }
    set figures {}
    foreach row $slacks {
        lassign $row side flag slack end start
        set keys {}
        if {[dict exists $ports $start] && [dict get $ports $start] ne "output"} { lappend keys "$side input" }
        if {$flag} {
            if {![dict exists $ports $end]} { fail "[file tail $file]: $end ends a port path but is no port" }
            lappend keys "$side output"
        }
        foreach key $keys {
            if {![dict exists $figures $key] || $slack < [dict get $figures $key]} { dict set figures $key $slack }
        }
        dict incr figures "$side ends"
    }
    return [list $figures $references]
}

# Compare each corner with sign-off
set labels {{max input} {from inputs, setup} {min input} {from inputs, hold} {max output} {to outputs, setup} {min output} {to outputs, hold}}
foreach corner $corners {
    set name [dict get $corner_names $corner]
    puts "views: $level $mode $corner, read-back against sign-off's $mode/$name"
    lassign [signoff_figures $signoff_dir/$name/sta.tsv] signoff signoff_references

    # Compare the reference pins in this session
    set separation {}
    dict for {clock pins} $references {
        set pin [lindex [dict keys $pins] 0]
        if {![dict exists $signoff_references $clock]} {
            fail "sign-off's $mode/$name holds no reference pin for $clock"
            continue
        }
        if {[dict size [dict get $signoff_references $clock]] != 1} {
            fail "sign-off's $mode/$name has [dict size [dict get $signoff_references $clock]] reference pins for $clock"
        }
        set theirs [lindex [dict keys [dict get $signoff_references $clock]] 0]
        set mine_at [arrival $corner $clock $pin]
        set theirs_at [arrival $corner $clock $theirs]
        if {$mine_at eq "" || $theirs_at eq ""} {
            fail "no $clock arrival at $pin or $theirs"
            continue
        }
        dict set separation $clock [expr {$mine_at - $theirs_at}]
        puts [format "  %s reference: view %s %.4f ns, sign-off %s %.4f ns, %+.1f ps apart" $clock $pin $mine_at \
            $theirs $theirs_at [expr {($mine_at - $theirs_at) * 1000}]]
    }
    set view [view_figures $corner $separation]

    foreach {key label} $labels {
        set have_view [dict exists $view $key]
        set have_signoff [dict exists $signoff $key]
        if {!$have_view && !$have_signoff} {
            puts [format "  %-20s no paths in either" $label]
            continue
        }
        if {$have_view != $have_signoff} {
            fail "$level $mode $corner $label: paths in [expr {$have_view ? {the view} : {sign-off}}] alone"
            continue
        }
        lassign [dict get $view $key] mine shift
        set theirs [dict get $signoff $key]
        set apart [expr {$mine - $theirs}]
        puts [format "  %-20s view %8.4f ns  sign-off %8.4f ns  %+5.1f ps, reference pins %+5.1f ps" $label $mine $theirs \
            [expr {$apart * 1000}] [expr {$shift * 1000}]]
        # Allow for the reference pins, which sign-off picks for each corner alone
        if {abs($apart - $shift) > $tolerance} {
            fail [format "%s %s %s %s: view %.4f ns, sign-off %.4f ns, %.1f ps apart, %.1f ps beyond the reference pins" \
                $level $mode $corner $label $mine $theirs [expr {$apart * 1000}] [expr {($apart - $shift) * 1000}]]
        }
    }
    puts [format "  endpoints            view %d setup, %d hold; sign-off %d setup, %d hold" \
        [dict get $view "max ends"] [dict get $view "min ends"] \
        [expr {[dict exists $signoff "max ends"] ? [dict get $signoff "max ends"] : 0}] \
        [expr {[dict exists $signoff "min ends"] ? [dict get $signoff "min ends"] : 0}]]
}
puts "views: $level $mode sdc read back, $failures failed"
exit [expr {$failures > 0}]
