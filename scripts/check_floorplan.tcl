# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Usage: CHECK_ODB=build/flow/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# Prints one line per check and exits 1 if any check fails.

set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
source flow/common.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok name detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# utilization: cells, taps and macros over the core; 45% is the target at freeze
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / $core_area}]
set note [expr {abs($utilization - 45.0) <= 3.0 ? "" : " (warning: outside 42 to 48%)"}]
verdict 1 utilization [format "%.1f%% of %.0f um2%s, of which spare cells (spare_*) %.2f%%" \
    $utilization $core_area $note [expr {100.0 * $spare_area / $core_area}]]
verdict [expr {[llength $macros] == 6}] macro_count "[llength $macros] SRAMs"

# macros: inside the core, north row flush with its top edge and south row near
# its bottom, port 0 facing the central band, top edges 0.8 to 1.5 um above a
# multiple of the 6.9 um routing grid
proc pin_side {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
        south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    set side ""
    set best ""
    foreach {name distance} $distances {
        if {$best eq "" || $distance < $best} { set best $distance; set side $name }
    }
    return $side
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $core_middle}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set gap [expr {$north ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
    set flush [expr {$gap < 10.0 || [string match *u_frames_t* $name]}]
    verdict [expr {$inside && $flush}] "macro_edge" "$name [expr {$north ? "north" : "south"}] row, [format %.2f $gap] um from the core edge"

    set port0 [pin_side $inst dout0\[0\]]
    set want [expr {$north ? "south" : "north"}]
    verdict [expr {$port0 eq $want}] "macro_port0" "$name [$inst getOrient]: port 0 faces $port0"

    set top [um [$box yMax]]
    set offset [expr {fmod($top, 6.9)}]
    verdict [expr {$offset >= 0.8 && $offset <= 1.5}] "macro_grid" "$name top edge $top um, [format %.2f $offset] um above the grid"

    # address pins face rows: a row lies within 30 um beyond the pins' edge
    set side [pin_side $inst csb0]
    set pin [[$inst findITerm csb0] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {$side eq "west" ? [$box xMin] - 30000 : [$box xMax] + 30000}]
    set rows 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {$y >= [$rbox yMin] - 20000 && $y <= [$rbox yMax] + 20000} {
            set near [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
            set lo [expr {min($x, $near)}]
            set hi [expr {max($x, $near)}]
            if {[$rbox xMax] > $lo && [$rbox xMin] < $hi} { incr rows }
        }
    }
    verdict [expr {$side in {west east} && $rows > 0}] "macro_address" "$name address pins on the $side edge, [expr {$rows ? "rows beside them" : "no rows beside them"}]"
}

# address and mask drivers within 50 um of the SRAM pins (their slew limit)
set worst 0.0
set worst_pin ""
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|wmask0|csb0|web0)} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getBBox]
            set distance [um [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]]
            if {$distance > $worst} { set worst $distance; set worst_pin "[$inst getName]/$pin" }
        }
    }
}
verdict [expr {$worst <= 50.0}] "sram_drivers" [format "farthest driver %.1f um from %s" $worst $worst_pin]

# keep-outs: rows are cut at least 5 um around every macro, and each channel
# between neighbouring macros of a row is covered by a soft blockage
set crowded 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > [$box xMin] - 5000 && [$rbox xMin] < [$box xMax] + 5000 \
            && [$rbox yMax] > [$box yMin] - 5000 && [$rbox yMin] < [$box yMax] + 5000} {
            incr crowded
        }
    }
}
verdict [expr {$crowded == 0}] halo "$crowded rows within 5 um of a macro"

set channels 0
set covered 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set obox [$other getBBox]
        set gap [expr {[$obox xMin] - [$box xMax]}]
        if {$gap <= 0 || $gap > 100000} continue
        if {[$obox yMax] < [$box yMin] || [$obox yMin] > [$box yMax]} continue
        incr channels
        set y [expr {max([$box yMin], [$obox yMin]) + 1000}]
        set x [expr {([$box xMax] + [$obox xMin]) / 2}]
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            if {[$blockage isSoft] && [$bbox xMin] <= [$box xMax] && [$bbox xMax] >= [$obox xMin] \
                && [$bbox yMin] <= $y && [$bbox yMax] >= $y} {
                incr covered
                break
            }
        }
    }
}
verdict [expr {$channels == 3 && $covered == $channels}] channels "$covered of $channels channels between macros under a soft blockage"

# pin sides: rx west, stream east, clocks, resets and APB north in the window between
# the event queue halves, scan south east of the connection table
set window_left [[[find_macro *u_evq*u_ram_lo*u_sram] getBBox] xMax]
set window_right [[[find_macro *u_evq*u_ram_hi*u_sram] getBBox] xMin]
set scan_left [[[find_macro *u_table_hi*u_sram] getBBox] xMax]
set sides {
    rx_* west
    cap_* east
    clk_core_o east
    {clk_hi clk_lo rxclk_i rxclk_t pclk rst_n presetn rxrst_i_n rxrst_t_n apb_*} north
    scan_* south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {patterns side} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set want $side }
        }
    }
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : \
            [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
        set ok [expr {$side eq $want}]
        if {$want eq "north" && ($x < $window_left || $x > $window_right)} { set ok 0 }
        if {$want eq "south" && $x < $scan_left} { set ok 0 }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {met1 met2 met3 met4}} { set ok 0 }
        if {!$ok} { lappend misplaced "$name ($side, $layer)" }
        incr counted
    }
}
verdict [expr {$counted > 0 && ![llength $misplaced]}] pin_sides \
    "$counted signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# supply pins: met5 strap ends on the west and east edges only
set supply_bad 0
set supply_pins 0
foreach name {VPWR VGND} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { incr supply_bad; continue }
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        incr supply_pins
        set edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
        if {!$edge || [[$box getTechLayer] getName] ne "met5"} { incr supply_bad }
    }
}
verdict [expr {$supply_pins > 0 && $supply_bad == 0}] supply_pins "$supply_pins met5 strap ends, $supply_bad elsewhere"

# grid layers: met1 rails, met4 and met5 straps (via stacks aside)
set grid_layers {}
foreach name {VPWR VGND} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || max([$box getDX], [$box getDY]) < 20000} continue
            dict set grid_layers [[$box getTechLayer] getName] 1
        }
    }
}
set grid_layers [lsort [dict keys $grid_layers]]
verdict [expr {$grid_layers eq {met1 met4 met5}}] grid_layers $grid_layers

# the flow's routing layers: signals and clocks on met1 to met4
set ok [expr {$signal_layers eq "met1-met4" && [regexp {^met[1-4]-met[1-4]$} $clock_layers]}]
verdict $ok routing_layers "signals $signal_layers, clocks $clock_layers"

# taps in the rows
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
}
verdict [expr {$taps > 0}] taps "$taps tap cells"

# Scan: every flop is a scan flop, with its scan enable driven. Spare flops
# (spare_*) whose clock is still on their tie cell are not counted, since they hold
# nothing until an ECO clocks them; a spare that an ECO has clocked counts as any flop.
proc clock_tied {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { return 1 }
    }
    return 0
}
set plain {}
set scan 0
set floating 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [clock_tied $inst]} {
        incr spare_flops
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__e?df} $master]} { lappend plain [$inst getName] }
    if {[regexp {^sky130_fd_sc_hd__s(e?df)} $master]} {
        incr scan
        set net [[$inst findITerm SCE] getNet]
        set driven 0
        if {$net ne "NULL"} {
            set driven [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driven 1 }
            }
        }
        if {!$driven} { incr floating }
    }
}
verdict [expr {$scan > 0 && ![llength $plain] && !$floating}] scan_flops \
    "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 2], $floating without a scan enable; $spare_flops spare flops with their clock tied left out"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
