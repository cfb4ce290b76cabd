# Spare cells after a metal-only ECO: the used ones exactly as listed and wired, every other one still tied.
# Usage: CHECK_ODB=... USED_SPARES=eco/trigger_irq_spares.txt openroad -no_init -exit scripts/check_used_spares.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc verdict {ok name detail} {
    puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc um {dbu} { return [expr {$dbu / 1000.0}] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc kind_of {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

proc signal_pin {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# a tie net of a group: driven by one of the group's tie cells, from the given pin
proc tie_net {net group pin} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[string match spare_${group}_tie_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq $pin} { return 1 }
    }
    return 0
}

# the list: group kind index [register=NAME] [tied=PIN ...]
set listed {}
set fh [open $::env(USED_SPARES)]
foreach line [split [read $fh] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line]
    lassign $fields group kind index
    set register ""
    set tied {}
    foreach field [lrange $fields 3 end] {
        if {[regexp {^register=(\S+)$} $field -> register]} continue
        if {[regexp {^tied=(\S+)$} $field -> pin]} { lappend tied $pin; continue }
        error "$::env(USED_SPARES): cannot read '$line'"
    }
    lappend listed [list $group $kind $index $register $tied]
}
close $fh
if {![llength $listed]} { error "$::env(USED_SPARES) lists no spare" }

# spares left under their own names, and registers by their RTL names
set spares [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind index]} {
        dict set spares $name [list $group $kind $inst]
    } elseif {[string match {*$_*} $name]} {
        regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} plain
        dict set registers $plain $inst
    }
}

# group centres from the cells still named as spares
set centres [dict create]
dict for {name item} $spares {
    lassign $item group kind inst
    dict lappend centres $group [centre $inst]
}

# Used: each listed spare found, of its kind; a flip-flop under its register name,
# still among its group's cells (no cell moved)
set used [dict create]
set missing {}
foreach item $listed {
    lassign $item group kind index register tied
    set spare_name spare_${group}_${kind}_$index
    if {$register ne ""} {
        if {[dict exists $spares $spare_name]} { lappend missing "$spare_name still under its spare name"; continue }
        if {![dict exists $registers $register]} { lappend missing "no register $register"; continue }
        set inst [dict get $registers $register]
        lassign [centre $inst] x y
        set points [expr {[dict exists $centres $group] ? [dict get $centres $group] : {}}]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        if {![llength $points] || abs($x - $sum_x / [llength $points]) + abs($y - $sum_y / [llength $points]) > 25.0} {
            lappend missing "$register is not among the cells of group $group"
            continue
        }
    } else {
        if {![dict exists $spares $spare_name]} { lappend missing "no $spare_name"; continue }
        set inst [lindex [dict get $spares $spare_name] 2]
    }
    if {[kind_of $inst] ne $kind} { lappend missing "[$inst getName] is a [kind_of $inst], not a $kind"; continue }
    dict set used [$inst getName] [list $group $tied $inst]
}
verdict [expr {![llength $missing]}] used "[dict size $used] of [llength $listed] listed spares found; [lrange $missing 0 4]"

# Connected: every input on a logic net (listed tie pins on the group's low tie), every
# output driving a load, and no dont_touch
set loose {}
set held {}
dict for {name item} $used {
    lassign $item group tied inst
    if {[$inst isDoNotTouch]} { lappend held $name }
    foreach iterm [$inst getITerms] {
        if {![signal_pin $iterm]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { lappend loose "$name/$pin drives nothing" }
        } elseif {$pin in $tied} {
            if {![tie_net $net $group LO]} { lappend loose "$name/$pin is off its group's low tie" }
        } elseif {$net eq "NULL" || [string match spare_* [$net getName]]} {
            lappend loose "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
}
verdict [expr {![llength $loose]}] connections "[llength $loose] pins of used spares tied or open [lrange $loose 0 4]"
verdict [expr {![llength $held]}] dont_touch "[llength $held] used spares still dont_touch [lrange $held 0 4]"

# Every other spare as placed: inputs on its own group's tie (RESET_B high), outputs
# open, dont_touch. A diode that an antenna fix connected counts as used.
set wrong {}
set diodes 0
set others 0
dict for {name item} $spares {
    lassign $item group kind inst
    if {[dict exists $used $name] || $kind eq "tie"} continue
    if {$kind eq "diode"} {
        set net [[$inst findITerm DIODE] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            incr diodes
            if {[$inst isDoNotTouch]} { lappend wrong "$name connected and dont_touch" }
            if {[string match spare_* [$net getName]]} { lappend wrong "$name on [$net getName]" }
            continue
        }
    }
    incr others
    if {![$inst isDoNotTouch]} { lappend wrong "$name without dont_touch" }
    foreach iterm [$inst getITerms] {
        if {![signal_pin $iterm]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $kind eq "diode"} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend wrong "$name/$pin is connected" }
        } elseif {![tie_net $net $group [expr {$pin eq "RESET_B" ? "HI" : "LO"}]]} {
            lappend wrong "$name/$pin is off its tie"
        }
    }
}
verdict [expr {$others > 0 && ![llength $wrong]}] unused "$others spares still tied, $diodes spare diodes on signal nets; [llength $wrong] faults [lrange $wrong 0 4]"

if {$failures} {
    puts "used spare check: $failures failed"
    exit 1
}
puts "used spare check: all passed"
