# Spare cell groups for metal-only changes, sourced by flow/place.tcl after global placement
set block [ord::get_db_block]
set db [ord::get_db]

# every logic cell lies within this wire length (Manhattan) of a group's centre; the
# groups are planned to a shorter reach, which leaves room for legalization
set spare_reach 150.0
set spare_plan_reach 140.0

# group contents, master and count
set spare_mixes {
    band {sdfrtp_1 1 inv_2 1 nand2_2 1 nor2_2 1 a21oi_2 1 o21ai_2 1 mux2_2 1 buf_4 1 diode_2 1}
    domain {sdfrtp_1 3 inv_2 2 nand2_2 2 nor2_2 2 a21oi_2 1 o21ai_2 1 mux2_2 1 xor2_2 1 buf_4 1 diode_2 4}
    channel {inv_2 1 nand2_2 1 mux2_2 1 buf_4 2 diode_2 2}
    apb {sdfrtp_1 6 inv_2 4 nand2_2 5 nor2_2 3 a21oi_2 4 o21ai_2 3 mux2_2 2 xor2_2 1 buf_4 4 diode_2 8}
}

# Free stretches of rows: rows less the soft and hard blockages, which keep the
# channels between macros open, and less a margin at each end so a group fits.
set row_margin 20.0
set stretches {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [um [$box xMin]] [um [$box xMax]]]]
    foreach blockage [$block getBlockages] {
        set cut [$blockage getBBox]
        if {[$cut yMax] <= [$box yMin] || [$cut yMin] >= [$box yMax]} continue
        set left [um [$cut xMin]]
        set right [um [$cut xMax]]
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$right <= $low || $left >= $high} { lappend kept $piece; continue }
            if {$left > $low} { lappend kept [list $low $left] }
            if {$right < $high} { lappend kept [list $right $high] }
        }
        set pieces $kept
    }
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach piece $pieces {
        lassign $piece low high
        if {$high - $low < 2 * $row_margin} continue
        lappend stretches [list $y [expr {$low + $row_margin}] [expr {$high - $row_margin}]]
    }
}
if {![llength $stretches]} { error "no free row stretches for spare cells" }

# Nearest point on a row or on a free stretch. Rows are searched in bands of 50 um
# outwards from the point, until no farther band can hold a nearer one.
proc row_bands {rows} {
    set bands [dict create]
    foreach row $rows {
        dict lappend bands [expr {int([lindex $row 0] / 50)}] $row
    }
    return $bands
}
proc nearest_on {x y bands} {
    set band [expr {int($y / 50)}]
    set best ""
    for {set ring 0} {$ring < 40} {incr ring} {
        foreach key [lsort -unique [list [expr {$band - $ring}] [expr {$band + $ring}]]] {
            if {![dict exists $bands $key]} continue
            foreach row [dict get $bands $key] {
                lassign $row row_y low high
                set along [expr {$x < $low ? $low : $x > $high ? $high : $x}]
                set distance [expr {abs($along - $x) + abs($row_y - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set point [list $along $row_y]
                }
            }
        }
        if {$best ne "" && $best <= $ring * 50} break
    }
    return $point
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [$box xMin]] [um [$box xMax]]]
}
set row_bands [row_bands $rows]
set stretch_bands [row_bands $stretches]
proc spare_snap {x y} {
    return [nearest_on $x $y $::stretch_bands]
}

# Logic cells: their centres in um, and their area in 10 um bins, where macros and
# blockages count as full. A cell that repair left off the rows is taken at the
# nearest row, where legalization will put it. Cells in a channel blockage (macro pin
# drivers) are not served, since no group may stand there.
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
    }
    return 0
}
set blocked_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set density [dict create]
set full_boxes $blocked_boxes
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend full_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach box $full_boxes {
    lassign $box left bottom right top
    for {set i [expr {int($left / 10)}]} {$i <= int($right / 10)} {incr i} {
        for {set j [expr {int($bottom / 10)}]} {$j <= int($top / 10)} {incr j} {
            dict set density "$i $j" 100
        }
    }
}
set row_height 2.72
set core [$block getCoreArea]
set core_y [um [$core yMin]]
set row_spans [dict create]
foreach row $rows {
    lassign $row y low high
    dict lappend row_spans [expr {int(($y - $core_y) / $row_height)}] [list $low $high]
}
set logic {}
set in_channels 0
set off_rows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {__(decap|fill)} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        error "the database already holds spare cells ([$inst getName])"
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set on_row 0
    set line [expr {int(($y - $core_y) / $row_height)}]
    if {[dict exists $row_spans $line]} {
        foreach span [dict get $row_spans $line] {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set on_row 1 }
        }
    }
    if {!$on_row} {
        lassign [nearest_on $x $y $row_bands] x y
        incr off_rows
    }
    if {[inside $x $y $blocked_boxes]} {
        incr in_channels
    }
    dict incr density "[expr {int($x / 10)}] [expr {int($y / 10)}]" [expr {[$master getWidth] * [$master getHeight] / 1000000}]
    lappend logic [list $x $y]
}
puts "spare cells: [llength $logic] logic cells to serve ($off_rows taken from off the rows,\
    $in_channels in channel blockages)"

# Among points a bin or two around the wanted one, the group goes where the placed
# logic is thinnest, so that legalization moves few cells.
proc spare_site {x y} {
    set best ""
    foreach dx {-20 -10 0 10 20} {
        foreach dy {-20 -10 0 10 20} {
            lassign [spare_snap [expr {$x + $dx}] [expr {$y + $dy}]] sx sy
            set column [expr {int($sx / 10)}]
            set line [expr {int($sy / 10)}]
            set area 0
            foreach i {-1 0 1} {
                foreach j {-1 0 1} {
                    set key "[expr {$column + $i}] [expr {$line + $j}]"
                    if {[dict exists $::density $key]} { incr area [dict get $::density $key] }
                }
            }
            set score [expr {$area + 20 * (abs($sx - $x) + abs($sy - $y))}]
            if {$best eq "" || $score < $best} {
                set best $score
                set site [list $sx $sy]
            }
        }
    }
    return $site
}

# Nearest group centre to a point, and its distance. Centres are kept in bins of the
# reach: a centre within reach is always in one of the nine bins around the point.
proc spare_bins {centres} {
    set bins [dict create]
    dict for {name centre} $centres {
        lassign $centre x y
        dict lappend bins "[expr {int($x / $::spare_plan_reach)}] [expr {int($y / $::spare_plan_reach)}]" [list $name $x $y]
    }
    return $bins
}
proc spare_nearest {x y bins} {
    set column [expr {int($x / $::spare_plan_reach)}]
    set line [expr {int($y / $::spare_plan_reach)}]
    set candidates {}
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set key "[expr {$column + $i}] [expr {$line + $j}]"
            if {[dict exists $bins $key]} { lappend candidates {*}[dict get $bins $key] }
        }
    }
    set best ""
    foreach candidate $candidates {
        lassign $candidate name cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $name
        }
    }
    if {$best ne "" && $best <= $::spare_plan_reach} { return [list $nearest $best] }
    foreach candidates [dict values $bins] {
        foreach candidate $candidates {
            lassign $candidate name cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $name
            }
        }
    }
    return [list $nearest $best]
}

# Domain groups, each at the middle of the densest cluster (the register with the most
# others within reach) of the registers that a fix in that domain would join: the rx
# clocks' registers with a reset (pointers, synchronizers, counters; the FIFO storage
# has none), the registers behind the APB read data and interrupt, the pclk side of the
# status crossing, and the pclk registers at large (the trigger configuration).
set centres [dict create]
set mixes [dict create]
proc spare_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc register_cluster {name insts} {
    set points {}
    foreach inst $insts {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {[llength $points] < 2} { error "spare cells: no registers found for $name" }
    set best -1
    foreach point $points {
        lassign $point x y
        set near {}
        foreach other $points {
            if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $::spare_plan_reach} { lappend near $other }
        }
        if {[llength $near] > $best} {
            set best [llength $near]
            set cluster $near
        }
    }
    puts "spare cells: $best of [llength $points] $name registers in the densest cluster"
    return [list [spare_median [lmap p $cluster {lindex $p 0}]] [spare_median [lmap p $cluster {lindex $p 1}]]]
}
proc db_insts {cells} {
    return [lmap cell $cells { sta::sta_to_db_inst $cell }]
}
proc reset_registers {clock} {
    set insts {}
    foreach inst [db_insts [all_registers -clock [get_clocks $clock] -cells]] {
        if {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"} { lappend insts $inst }
    }
    return $insts
}
# registers behind the APB outputs, through the port buffers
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
set apb_outputs {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(apb_prdata\[[0-9]+\]|apb_irq)$} [$bterm getName]]} continue
    set cell [port_register $bterm]
    if {$cell ne ""} { lappend apb_outputs $cell }
}
set anchors [list \
    rxi domain "rxclk_i registers with a reset" [reset_registers rxclk_i] \
    rxt domain "rxclk_t registers with a reset" [reset_registers rxclk_t] \
    apb apb "APB read data and interrupt" $apb_outputs \
    status domain "status crossing" [lmap inst [db_insts [all_registers -clock [get_clocks pclk] -cells]] {
        expr {[string match *u_status_sync* [$inst getName]] ? $inst : [continue]} }] \
    pclk domain pclk [db_insts [all_registers -clock [get_clocks pclk] -cells]]]
foreach {group mix name cells} $anchors {
    dict set centres $group [spare_site {*}[register_cluster $name $cells]]
    dict set mixes $group $mix
    puts "spare cells: group $group at [dict get $centres $group]"
}

# Band groups on a diamond lattice (rows a reach apart, staggered by a reach), which
# covers the plane within that reach. Points without logic are dropped below.
set step $spare_plan_reach
set index 0
set line 0
for {set y [expr {[um [$core yMin]] + $step / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $step}]} {
    set start [expr {[um [$core xMin]] + ($line % 2 ? $step : 0)}]
    for {set x $start} {$x < [um [$core xMax]] + $step} {set x [expr {$x + 2 * $step}]} {
        set group [format band%03d [incr index]]
        dict set centres $group [spare_site $x $y]
        dict set mixes $group band
    }
    incr line
}

# each logic cell's nearest group, and the cells out of reach
proc spare_assign {centres} {
    set bins [spare_bins $centres]
    set served [dict create]
    set worst 0
    set outside {}
    foreach point $::logic {
        lassign [spare_nearest {*}$point $bins] group distance
        dict lappend served $group $point
        if {$distance > $::spare_plan_reach} { lappend outside [list $distance {*}$point] }
        if {$distance > $worst} { set worst $distance }
    }
    return [list $served $worst [lsort -real -decreasing -index 0 $outside]]
}

# Band groups are dropped, fewest cells first, where every cell that they serve has
# another group in reach.
proc spare_prune {centres} {
    lassign [spare_assign $centres] served
    set order {}
    dict for {group centre} $centres {
        if {[dict get $::mixes $group] ni {band channel}} continue
        lappend order [list [expr {[dict exists $served $group] ? [llength [dict get $served $group]] : 0}] $group]
    }
    foreach item [lsort -integer -index 0 $order] {
        set group [lindex $item 1]
        set others [dict remove $centres $group]
        set bins [spare_bins $others]
        set moved {}
        set covered 1
        if {[dict exists $served $group]} {
            foreach point [dict get $served $group] {
                lassign [spare_nearest {*}$point $bins] nearest distance
                if {$distance > $::spare_plan_reach} { set covered 0; break }
                lappend moved $nearest $point
            }
        }
        if {!$covered} continue
        set centres $others
        foreach {nearest point} $moved { dict lappend served $nearest $point }
        dict unset served $group
    }
    return $centres
}

# Then groups are added where cells are still out of reach, each at the middle of
# those within reach of the farthest one, and the band is thinned once more. A cell
# that no free stretch within reach can serve is passed over.
set lattice $index
set centres [spare_prune $centres]
set kept [llength [lmap group [dict keys $centres] { expr {[dict get $mixes $group] eq "band" ? $group : [continue]} }]]
set added 0
set passed [dict create]
while {$added < 60} {
    lassign [spare_assign $centres] served worst outside
    set target ""
    foreach item $outside {
        if {![dict exists $passed [lrange $item 1 2]]} { set target $item; break }
    }
    if {$target eq ""} break
    lassign $target distance x y
    set near {}
    foreach item $outside {
        lassign $item distance px py
        if {abs($px - $x) + abs($py - $y) <= $spare_plan_reach} { lappend near [list $px $py] }
    }
    set middle [list [spare_median [lmap p $near {lindex $p 0}]] [spare_median [lmap p $near {lindex $p 1}]]]
    set site [spare_site {*}$middle]
    set mix band
    # The SRAM pin drivers stand in the channels, where no free stretch may be within
    # reach: a small group goes on a row in the channel itself (the blockage is soft).
    if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) > $spare_plan_reach} {
        set site [nearest_on {*}$middle $row_bands]
        set mix channel
    }
    if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) > $spare_plan_reach} {
        dict set passed [list $x $y] 1
        continue
    }
    set group [format [expr {$mix eq "band" ? "band%03d" : "chan%03d"}] [incr index]]
    dict set centres $group $site
    dict set mixes $group $mix
    incr added
}
set centres [spare_prune $centres]
lassign [spare_assign $centres] served worst outside
puts [format "spare cells: %d lattice points, %d kept, %d added, %d groups; farthest logic cell %.1f um from a group" \
    $lattice $kept $added [dict size $centres] $worst]
if {$worst > $spare_reach} {
    puts "spare cells: warning, cells out of reach at [lrange $outside 0 4]"
}

# Cells of a group in three rows around its centre, tie cell first. Every input
# is tied (reset inactive high, clock, data and scan enable low) and every output and
# diode pin left open, until an ECO connects them.
set site_width 0.46
set core_x [um [$core xMin]]
set created 0
dict for {group centre} $centres {
    lassign $centre x y
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${group}_tie_1]
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set members [list $tie]
    set ties 1
    foreach {cell count} [dict get $spare_mixes [dict get $mixes $group]] {
        set kind [lindex [split $cell _] 0]
        for {set n 1} {$n <= $count} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] spare_${group}_${kind}_$n]
            # A flop has a tie cell of its own, so that an ECO that takes one releases
            # no other spare's tie nets (each edit reroutes every net whose pins change).
            set flop_low $low
            set flop_high $high
            if {$kind eq "sdfrtp"} {
                set flop_tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${group}_tie_[incr ties]]
                set flop_low [odb::dbNet_create $block spare_${group}_low_$ties]
                set flop_high [odb::dbNet_create $block spare_${group}_high_$ties]
                [$flop_tie findITerm LO] connect $flop_low
                [$flop_tie findITerm HI] connect $flop_high
                lappend members $flop_tie
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || $kind eq "diode"} continue
                $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $flop_high : $flop_low}]
            }
            lappend members $inst
        }
    }

    # each cell goes to the shortest of the three rows
    set lines {0 1 -1}
    set widths {0 0 0}
    set placement {}
    foreach inst $members {
        set narrowest 0
        for {set i 1} {$i < 3} {incr i} {
            if {[lindex $widths $i] < [lindex $widths $narrowest]} { set narrowest $i }
        }
        lappend placement [list $inst $narrowest [lindex $widths $narrowest]]
        lset widths $narrowest [expr {[lindex $widths $narrowest] + [um [[$inst getMaster] getWidth]] + $site_width}]
    }
    foreach item $placement {
        lassign $item inst line offset
        set left [expr {$x - [lindex $widths $line] / 2 + $offset}]
        set bottom [expr {$y - $row_height / 2 + [lindex $lines $line] * $row_height}]
        set left [expr {$core_x + round(($left - $core_x) / $site_width) * $site_width}]
        set bottom [expr {$core_y + round(($bottom - $core_y) / $row_height) * $row_height}]
        $inst setLocation [expr {round($left * 1000)}] [expr {round($bottom * 1000)}]
        $inst setPlacementStatus PLACED
        incr created
    }
}

# supplies before dont_touch, which global_connect respects (ODB-0383)
global_connect

# held out of every repair, resizing and tie split until an ECO releases them
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spare cells: $created cells with their ties in [dict size $centres] groups"
