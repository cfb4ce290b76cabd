# Boxes of the placed design for its picture: die, macros, cells (taps aside), spares, pins
source flow/common.tcl
load_checkpoint $build/3_place.odb
set block [ord::get_db_block]
set fh [open $build/3_place_boxes.txt w]
set die [$block getDieArea]
puts $fh "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : [string match spare_* [$inst getName]] ? "spare" :
        [string match *sky130_fd_sc_hd__s*df* [$master getName]] ? "flop" : "cell"}]
    puts $fh "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $fh "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $fh
