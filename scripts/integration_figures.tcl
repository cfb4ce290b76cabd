# Outline, pins, macros and spare cells of a final database, one line per object.
# Usage: CHECK_ODB=build/flow/6_final.odb OUTPUT=file openroad -no_init -exit scripts/integration_figures.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set fh [open $::env(OUTPUT) w]

proc um {value} {
    return [format %.3f [expr {double($value) / [$::block getDefUnits]}]]
}

proc box {rect} {
    return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

puts $fh "die [box [$block getDieArea]]"
puts $fh "core [box [$block getCoreArea]]"

# ports, one line per pin shape
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts $fh "pin [$bterm getName] [$bterm getSigType] [[$shape getTechLayer] getName] [box $shape]"
        }
    }
}

# Macros, spares and the logic cells that the spares must reach. A spare's loads are
# the instances on its output nets and its drivers those that drive its inputs, so a
# used spare shows its new nets.
proc drivers {net} {
    if {$net eq "NULL"} { return open }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found [[$iterm getInst] getName] }
    }
    if {[llength [$net getBTerms]]} { lappend found port }
    return [expr {[llength $found] ? [join $found ,] : "undriven"}]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        puts $fh "macro $name [$master getName] [$inst getOrient] [box [$inst getBBox]]"
        continue
    }
    if {[string match spare_* $name]} {
        set loads {}
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {![$iterm isOutputSignal]} {
                lappend inputs [drivers $net]
                continue
            }
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { lappend loads [[$other getInst] getName] }
            }
            if {[llength [$net getBTerms]]} { lappend loads port }
        }
        puts $fh "spare $name [$master getName] [$inst isDoNotTouch] [$inst getPlacementStatus] [box [$inst getBBox]] | [lsort -unique $loads] | [lsort -unique $inputs]"
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {__(decap|fill)} [$master getName]]} continue
    puts $fh "logic [box [$inst getBBox]] $name [$master getName]"
}

close $fh
