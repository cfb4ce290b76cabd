# Boxes of a placed design for its picture: die, macros, cells (taps aside), spares, pins,
# and the cells of the paths in PICTURE_PATHS (scripts/worst_paths.py) where it is given
source flow/common.tcl
set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$build/3_place.odb"}]
set boxes [expr {[info exists ::env(PICTURE_BOXES)] ? $::env(PICTURE_BOXES) : "$build/3_place_boxes.txt"}]
load_checkpoint $odb
set block [ord::get_db_block]
set fh [open $boxes w]
set die [$block getDieArea]
puts $fh "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [regexp {__(decap|fill)_} [$master getName]]} continue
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

# path cells by their centres, the timer's names tried with the database's escapes too
if {[info exists ::env(PICTURE_PATHS)]} {
    set paths [open $::env(PICTURE_PATHS)]
    set index 0
    while {[gets $paths line] >= 0} {
        foreach name [lrange $line 3 end] {
            if {[string match port:* $name]} {
                set bterm [$block findBTerm [string range $name 5 end]]
                if {$bterm eq "NULL"} { error "path port $name not in $odb" }
                set box [[lindex [$bterm getBPins] 0] getBBox]
            } else {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
                if {$inst eq "NULL"} { error "path cell $name not in $odb" }
                set box [$inst getBBox]
            }
            puts $fh "path $index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        }
        incr index
    }
    close $paths
}
close $fh
