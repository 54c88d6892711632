# Resolved copies of one mode's constraints

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF)
set sdc_files $::env(SDC_FILES)
set out_dir $::env(OUT_DIR)
set corners {slow fast}
foreach file [concat [list $def_file $::env(SLOW_SPEF) $::env(FAST_SPEF)] $::env(SLOW_LIBS) $::env(FAST_LIBS) $sdc_files] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL  no input $file"
        exit 1
    }
}

# Name a file as the command line gave it, or from the current directory
proc shown {file} {
    set here [pwd]/
    set full [file normalize $file]
    if {[string first $here $full] == 0} { return [string range $full [string length $here] end] }
    return $file
}

# Read the layout
puts "resolve sdc: reading [file tail $def_file]"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(XPART_LEF)] && $::env(XPART_LEF) ne ""} {
    read_lef $::env(XPART_LEF)
}
read_def $def_file

# Load both corners, each with its own extraction
define_corners {*}$corners
foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib $::env(${upper}_LIBS) {
        read_liberty -corner $corner $lib
    }
}

foreach corner $corners {
    set spef $::env([string toupper $corner]_SPEF)
    # Read each extraction with its own divider, '|': the names of a layout read from DEF hold '/'
    # as a plain character, which the default divider would split
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    puts "resolve sdc: reading [file tail $spef] at the $corner corner"
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
}
report_parasitic_annotation

# Source the mode's constraints as sign-off does, with the tree built
set ::clock_tree_built 1
foreach file $sdc_files {
    puts "resolve sdc: sourcing [shown $file]"
    read_sdc $file
}
set_propagated_clock [all_clocks]

# Collect the register that the procedure picked for each clock
if {![array exists ::clock_arrival::chosen]} {
    puts "FAIL  the constraints picked no reference pin"
    exit 1
}
set picked {}
foreach key [array names ::clock_arrival::chosen] {
    set comma [string first , $key]
    set clock [string range $key 0 [expr {$comma - 1}]]
    set pin [string range $key [expr {$comma + 1}] end]
    if {[dict exists $picked $clock] && [dict get $picked $clock] ne $pin} {
        puts "FAIL  $clock has two reference pins, [dict get $picked $clock] and $pin"
        exit 1
    }
    dict set picked $clock $pin
}

# Report each pick against the mean arrival at every corner
dict for {clock pin} $picked {
    lassign [::clock_arrival::measure $clock] name pins means
    set times [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] $clock]
    set parts {}
    foreach corner $corners {
        set mean [dict get $means $corner]
        set time [dict get $times $corner]
        lappend parts [format "%s %.4f ns, %+.1f ps from the mean of %d" $corner [expr {$time * 1e9}] \
            [expr {($time - $mean) * 1e12}] [dict size $pins]]
    }
    puts "resolve sdc: $clock reference pin $pin ([join $parts {; }])"
}

# Rewrite one file, with every procedure call and variable replaced by its words
proc resolve {file picked} {
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set words {}
    set kept {}
    set number 0
    foreach line $lines {
        incr number
        set trimmed [string trim $line]
        if {[regexp {^source\s+\S*sdc\.tcl$} $trimmed]} continue
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> name clock]} {
            if {![dict exists $picked $clock]} { error "[shown $file]:$number: no reference pin was picked for $clock" }
            dict set words "{*}\$$name" "-clock $clock -reference_pin \[get_pins {[dict get $picked $clock]}\]"
            lappend kept "# The register nearest the mean arrival of $clock is [dict get $picked $clock]"
            continue
        }
        if {[regexp {^set\s+(\w+)\s+(\[get_(?:ports|pins|clocks|cells|nets) (?:\{[^{}]*\}|[^\s\[\]{}]+)\])$} $trimmed -> name list]} {
            dict set words "\$$name" $list
            continue
        }
        foreach {word text} $words {
            set line [regsub -all "[regsub -all {[][{}*$\\]} $word {\\&}](?!\\w)" $line [string map {\\ \\\\ & \\&} $text]]
        }
        set bare [regsub -all {\{[^{}]*\}} $line {}]
        if {[regexp {^\s*(source|set)\s} $line] || [string first at_mean_arrival $line] >= 0 || [regexp {\$|\{\*\}} $bare]} {
            error "[shown $file]:$number: cannot resolve: $trimmed"
        }
        if {$line eq "" && [llength $kept] && [lindex $kept end] eq ""} continue
        lappend kept $line
    }

    # The reference pins count from the built tree, which the procedure propagated
    if {[lsearch -regexp $kept {^create_clock\s}] >= 0} {
        lappend kept "" "# Time the built clock tree" "set_propagated_clock \[all_clocks\]"
    }
    return $kept
}

# Write the resolved copies
file mkdir $out_dir
set layout [file tail $def_file]
foreach file $sdc_files {
    if {[catch {resolve $file $picked} lines]} {
        puts "FAIL  $lines"
        exit 1
    }
    set title [lindex $lines 0]
    if {![string match "#*" $title]} {
        puts "FAIL  [shown $file] has no title line"
        exit 1
    }
    set out_file $out_dir/[file tail $file]
    set out [open $out_file w]
    puts $out "$title, resolved"
    puts $out "# Written by scripts/resolve_sdc.tcl from [shown $file] for the layout $layout,"
    puts $out "# with the register nearest the mean clock arrival at the slow and fast corners as the reference pin"
    puts $out [join [lrange $lines 1 end] \n]
    close $out
    puts "resolve sdc: wrote [shown $out_file]"
}
puts "resolve sdc: [llength $sdc_files] files resolved, 0 failed"
