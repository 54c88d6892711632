# Estimate parasitics at sign-off's RC corners

# Sign-off extracts with the technology LEF's cut resistances, ten times the platform's, and
# scales the nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
# platform's per-length values are kept, and scaled the same way for each corner.
set signoff_rc_layers {}
set signoff_rc_wires {}
rename set_layer_rc platform_set_layer_rc
rename set_wire_rc platform_set_wire_rc
proc set_layer_rc {args} { lappend ::signoff_rc_layers $args }
proc set_wire_rc {args} { lappend ::signoff_rc_wires $args }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename set_wire_rc {}
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc set_wire_rc

# Cut resistance from the technology LEF, in kilohms. It is read from the file, since the
# platform's script writes its own values into the database.
set lef_file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set signoff_rc_cuts {}
set cut ""
foreach line [split [read $lef_file] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set cut $name }
    if {$cut ne "" && ![dict exists $signoff_rc_cuts $cut] && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set signoff_rc_cuts $cut [expr {$ohms / 1000.0}]
    }
    if {[regexp {^END\s} $line]} { set cut "" }
}
close $lef_file

foreach {corner factor} {slow 1.12 fast 0.88} {
    foreach call $signoff_rc_layers {
        set options [dict create {*}$call]
        if {[dict exists $options -via]} {
            set via [dict get $options -via]
            if {![dict exists $signoff_rc_cuts $via]} { error "signoff_rc: no resistance for $via in the technology LEF" }
            set_layer_rc -corner $corner -via $via -resistance [dict get $signoff_rc_cuts $via]
        } else {
            set_layer_rc -corner $corner -layer [dict get $options -layer] -resistance [dict get $options -resistance] \
                -capacitance [expr {[dict get $options -capacitance] * $factor}]
        }
    }
    foreach call $signoff_rc_wires {
        set options [dict create {*}[lrange $call 1 end]]
        set_wire_rc -corner $corner [lindex $call 0] -resistance [dict get $options -resistance] \
            -capacitance [expr {[dict get $options -capacitance] * $factor}]
    }
}
puts "signoff_rc: slow and fast corners at 1.12 and 0.88 of nominal capacitance, cuts [join [lmap {k v} $signoff_rc_cuts {format %s=%g $k [expr {$v * 1000}]}] {, }] ohm"
