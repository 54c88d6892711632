# Floorplan hook of the 135 MHz grade

source [file join [file dirname [info script]] floorplan.tcl]

# Keep each SRAM read net a bare wire from the macro's output pin to its read register. The
# 512x64 read leaves no time for a cell: a repair buffer there cost 0.12 ns (run r16).
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] != 2} {
            puts "Error: read net [$net getName] has [llength [$net getITerms]] pins, not the macro's and one register's"
            exit 1
        }
        $net setDoNotTouch 1
        incr kept
    }
}
puts "Kept $kept SRAM read nets free of repair cells"
