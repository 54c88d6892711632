# Routed repair and SRAM clock trim of the partition, 135 MHz grade

source $::env(ROUTED_REPAIR_GRADE_TCL)

# Open the router's edit session; it estimates wires for the edits, so the extraction follows
follow_edits

# Slow extraction with the technology LEF's cut resistances, for the trim's choice only
set trim_tech [ord::get_db_tech]
set trim_cuts {}
set lef_file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set cut ""
foreach line [split [read $lef_file] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set cut $name }
    if {$cut ne "" && ![dict exists $trim_cuts $cut] && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set trim_cuts $cut $ohms
    }
    if {[regexp {^END\s} $line]} { set cut "" }
}
close $lef_file
set trim_saved {}
dict for {cut ohms} $trim_cuts {
    set layer [$trim_tech findLayer $cut]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
    dict set trim_saved $cut [$layer getResistance]
    $layer setResistance $ohms
}
set trim_spef $::env(REPORTS_DIR)/sram_trim_slow.spef
extract_parasitics -ext_model_file $::env(SLOW_RCX_RULES)
write_spef $trim_spef
read_spef -corner slow $trim_spef
dict for {cut ohms} $trim_saved {
    [$trim_tech findLayer $cut] setResistance $ohms
}
file delete $trim_spef

# Resize the macros' clock drivers, then route what changed
source $::env(SRAM_TRIM_TCL)
set trim_result [follow_edits -detailed -extract_args [list -ext_model_file $::env(SLOW_RCX_RULES)]]
global_route -end_incremental
puts "sram_trim: routed, [dict get $trim_result violations] violations, setup [format %.3f [dict get $trim_result setup]] ns, hold [format %.3f [dict get $trim_result hold]] ns"
if {[dict get $trim_result violations] > 0} {
    error "sram_trim: [dict get $trim_result violations] routing violations after the trim"
}
