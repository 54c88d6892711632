# RC corner extraction of a routed level

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set out_dir $::env(RC_DIR)
file mkdir $out_dir

# Read the layout from LEF and DEF, so that every cut keeps the technology LEF's resistance.
# The flow's database carries the platform's via resistances, a tenth of those.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
foreach layer {Cont Via1 Via4 TopVia1 TopVia2} {
    puts [format "extract rc: %s %.2f ohm a cut" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# Write the netlist that goes with the extraction: every cell but the fill, antenna diodes included
set fill_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] && $master ni $fill_masters} { lappend fill_masters $master }
}
write_verilog -remove_cells $fill_masters $out_dir/$design.v
puts "extract rc: wrote $out_dir/$design.v without [join $fill_masters {, }]"

# Extract at nominal RC
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${design}_typ.spef
puts "extract rc: wrote $out_dir/${design}_typ.spef"

# Declare '|' as the divider, as sign-off's extraction does: the flat layout's names hold '/' as
# a plain character, and a timer that splits them there finds no net
set in [open $out_dir/${design}_typ.spef]
set spef [read $in]
close $in
if {![regsub -line {^\*DIVIDER /$} $spef {*DIVIDER |} spef]} {
    puts "Error: no *DIVIDER / line in $out_dir/${design}_typ.spef"
    exit 1
}
set out [open $out_dir/${design}_typ.spef w]
puts -nonewline $out $spef
close $out

# Write the RC corners, whose capacitance is the nominal one scaled by 1.12 (slow, maximum RC)
# and 0.88 (fast, minimum RC), with nominal resistance, as sign-off's extraction has them
foreach {corner factor} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $factor PF" scaled]} {
        puts "Error: no *C_UNIT 1 PF line in $out_dir/${design}_typ.spef"
        exit 1
    }
    set out [open $out_dir/${design}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    puts "extract rc: wrote $out_dir/${design}_$corner.spef, capacitance x $factor"
}
