# Spare cell groups on a placed database: counts, positions, reach, ties and dont_touch.
# Usage: CHECK_ODB=build/flow/3_place.odb openroad -no_init -exit scripts/check_spares.tcl

set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
source flow/common.tcl
# the views and a mode's clocks, to find each domain group's anchor registers
load_checkpoint $::env(CHECK_ODB)
file mkdir $::build/logs
read_mode_sdc func_hi

set block [ord::get_db_block]
set failures 0
set reach 150.0

proc verdict {ok name detail} {
    puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc in_blockage {x y} {
    foreach box $::blockages {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
    }
    return 0
}

# spares by name (spare_<group>_<kind>_<n>), logic cells by type
set groups [dict create]
set kinds [dict create]
set logic {}
set channel_cells 0
set odd_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind]} {
            lappend odd_names $name
            continue
        }
        dict lappend groups $group $inst
        dict incr kinds "$kind ([string map {sky130_fd_sc_hd__ {}} [$master getName]])"
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {__(decap|fill)} [$master getName]]} continue
    lassign [centre $inst] x y
    if {[in_blockage $x $y]} { incr channel_cells }
    lappend logic [list $x $y]
}

set total 0
set ties 0
dict for {kind count} $kinds {
    incr total $count
    if {[string match tie* $kind]} { incr ties $count }
}
verdict [expr {$total > 0 && ![llength $odd_names]}] count \
    "[expr {$total - $ties}] spare cells and $ties tie cells in [dict size $groups] groups, [llength $odd_names] names off the pattern [lrange $odd_names 0 2]"
puts "      kinds: [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {string cat $count " " $kind}] {, }]"
if {![dict size $groups]} {
    puts "spare check: no spare cells in $::env(CHECK_ODB)"
    exit 1
}

# positions: group centres, their spread and the spacing between groups
set centres [dict create]
set spread 0.0
set spread_group ""
set unplaced 0
set blocked {}
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} { incr unplaced }
        if {[in_blockage $x $y] && ![string match chan* $group]} { lappend blocked [$inst getName] }
    }
    set cx [expr {$sum_x / [llength $members]}]
    set cy [expr {$sum_y / [llength $members]}]
    dict set centres $group [list $cx $cy]
    foreach inst $members {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance > $spread} { set spread $distance; set spread_group $group }
    }
}
set gaps {}
dict for {group position} $centres {
    lassign $position x y
    set nearest ""
    dict for {other place} $centres {
        if {$other eq $group} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest ne ""} { lappend gaps $nearest }
}
set xs [lmap position [dict values $centres] {lindex $position 0}]
set ys [lmap position [dict values $centres] {lindex $position 1}]
puts [format "      centres: x %.0f to %.0f um, y %.0f to %.0f um; nearest neighbour %.0f to %.0f um; widest group %s, %.1f um from its centre" \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $spread_group $spread]
dict for {group position} $centres {
    if {![string match band* $group]} {
        puts [format "      group %-10s at %.0f, %.0f um, %d cells" $group {*}$position [llength [dict get $groups $group]]]
    }
}
verdict [expr {!$unplaced && ![llength $blocked]}] placement \
    "$unplaced unplaced, [llength $blocked] in a channel blockage [lrange $blocked 0 2]"

# reach: every logic cell, the SRAM pin drivers in the channels too, to its nearest group centre,
# the centres kept in bins of the reach so that nine bins hold any centre within it
set bins [dict create]
dict for {group position} $centres {
    lassign $position x y
    dict lappend bins "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" [list $group $x $y]
}
set worst 0.0
set worst_point {}
foreach point $logic {
    lassign $point x y
    set column [expr {int($x / $reach)}]
    set line [expr {int($y / $reach)}]
    set best ""
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set key "[expr {$column + $i}] [expr {$line + $j}]"
            if {![dict exists $bins $key]} continue
            foreach item [dict get $bins $key] {
                set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
                if {$best eq "" || $distance < $best} { set best $distance }
            }
        }
    }
    if {$best eq "" || $best > $reach} {
        foreach item [dict values $centres] {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
    }
    if {$best > $worst} { set worst $best; set worst_point $point }
}
verdict [expr {[llength $logic] > 0 && $worst <= $reach}] reach [format \
    "%d logic cells (%d in channel blockages), the farthest (at %.0f, %.0f um) %.1f um (Manhattan) from a group centre, limit %.0f" \
    [llength $logic] $channel_cells {*}$worst_point $worst $reach]

# anchors: each domain group stands among the registers that a fix in that domain would
# touch, as the placement script chose them (rx registers with a reset, the registers
# behind the APB read data and interrupt, the status crossing, the pclk registers),
# with at least one of them within the reach of its centre
proc reset_registers {clock} {
    set insts {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"} { lappend insts $inst }
    }
    return $insts
}
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
set apb_registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(apb_prdata\[[0-9]+\]|apb_irq)$} [$bterm getName]]} continue
    set inst [port_register $bterm]
    if {$inst ne ""} { lappend apb_registers $inst }
}
set pclk_registers [lmap cell [all_registers -clock [get_clocks pclk] -cells] { sta::sta_to_db_inst $cell }]
set anchor_sets [dict create \
    rxi [reset_registers rxclk_i] \
    rxt [reset_registers rxclk_t] \
    apb $apb_registers \
    status [lmap inst $pclk_registers { expr {[string match *u_status_sync* [$inst getName]] ? $inst : [continue]} }] \
    pclk $pclk_registers]
set far {}
set lines {}
dict for {group anchors} $anchor_sets {
    if {![dict exists $centres $group]} { lappend far "$group missing"; continue }
    lassign [dict get $centres $group] cx cy
    set nearest ""
    set within 0
    foreach inst $anchors {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance <= $reach} { incr within }
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} { lappend far "$group has no anchor registers"; continue }
    lappend lines [format "%s %d of %d within %.0f um, nearest %.1f um" $group $within [llength $anchors] $reach $nearest]
    if {!$within} { lappend far $group }
}
verdict [expr {![llength $far]}] anchors "[join $lines {; }]; out of reach: [expr {[llength $far] ? [join $far {, }] : {none}}]"

# Connections: every input of a spare on its own group's tie (RESET_B high, every
# other input low), outputs and diode pins open, the tie nets on nothing else, supplies
# on the grid, and dont_touch on every spare and tie.
set wrong {}
set loose 0
dict for {group members} $groups {
    if {[$block findInst spare_${group}_tie_1] eq "NULL"} { lappend wrong "$group has no tie cell"; continue }
    foreach inst $members {
        if {![$inst isDoNotTouch]} { incr loose }
        set kind [lindex [split [$inst getName] _] 2]
        foreach iterm [$inst getITerms] {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                set want [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
                if {$net eq "NULL" || [$net getName] ne $want} { lappend wrong "$pin not on $want" }
                continue
            }
            if {$kind eq "tie"} {
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    if {![string match spare_${group}_* [[$other getInst] getName]]} {
                        lappend wrong "$pin drives [[$other getInst] getName]"
                    }
                }
                if {[llength [$net getBTerms]]} { lappend wrong "$pin drives a port" }
                continue
            }
            if {$kind eq "diode" || [$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend wrong "$pin is connected to [$net getName]"
                }
                continue
            }
            # on the LO pin of one of its group's ties, or on HI for a reset
            set want [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "HI" : "LO"}]
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[string match spare_${group}_tie_* [[$other getInst] getName]] && [[$other getMTerm] getName] eq $want} { set tied 1 }
                }
            }
            if {!$tied} {
                lappend wrong "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not its group's tie"
            }
        }
    }
}
verdict [expr {![llength $wrong]}] connections "[llength $wrong] pins off their tie or not open [lrange $wrong 0 2]"
verdict [expr {!$loose}] dont_touch "$loose of $total cells without dont_touch"

if {$failures} {
    puts "spare check: $failures failed"
    exit 1
}
puts "spare check: all passed"
