# Scan stitching and scan enable buffer

source $::env(SCAN_STITCH_TCL)

# Drive the scan enable through one buffer at its pin, unless timing-driven placement
# buffered it already. The ports stay unbuffered at this level, and the resizer then
# builds the tree from this buffer.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set loads [llength [$port_net getITerms]]
if {$loads > 1} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_en_buffer]
    set buffered_net [odb::dbNet_create $block scan_en_buffered]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered_net
    global_connect

    # Stand it just inside the core above the pin
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {max([$pin_box yMax], [$core yMin])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan enable: a buffer at the pin takes its $loads loads"
} else {
    puts "Scan enable: the pin drives $loads pin already"
}
