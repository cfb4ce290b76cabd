# Clock trees, then setup and hold repair in the functional and shift modes
source flow/common.tcl

load_checkpoint $build/3_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set stage_before [llength [$block getInsts]]

read_mode_sdc $::env(FLOW_MODE)
set_wire_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
step_done {setup}

# Every clock gets a tree of our own design rather than the tree builder's. Drivers are
# planned from the sinks up: each level groups the points below it so that no driver
# carries more than its load limit, and puts an inverter at the middle of each group.
# A trunk joins the root to the top driver, and every clock gate gets a subtree of its
# own, tapped from the main tree where its registers come out level with the rest.

# mux and clock gates at drive 4; the gates' drive 1 took 0.8 ns into its own subtree
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_fd_sc_hd__sdlclkp_1"} {
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
    } elseif {$master eq "sky130_fd_sc_hd__or2_2" && [string match *u_clock_mux?u_or [$inst getName]]} {
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__or2_4]
    }
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# input capacitance of a pin (pF), from the Liberty
set pin_caps {}
proc pin_cap {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::pin_caps $key]} {
        dict set ::pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return [dict get $::pin_caps $key]
}

# A point is {x y iterm capacitance}.
proc sink_point {iterm} {
    return [list {*}[pin_point $iterm] $iterm [pin_cap $iterm]]
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc output_net {inst} {
    return [[$inst getFirstOutput] getNet]
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc is_gate {inst} {
    return [string match *sdlclkp* [[$inst getMaster] getName]]
}

# a clock gate is a latch to odb, so registers are told from it by name
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || ([$master isSequential] && ![is_gate $inst])}]
}

proc safe_name {name} {
    return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

# Tree drivers by name: clock, tree (the clock's own or a gate's) and level, where
# level 1 drives the sinks and an odd level has the polarity of the clock source
set drivers {}

proc add_driver {name cell point clock tree level} {
    set master [$::db findMaster sky130_fd_sc_hd__$cell]
    set inst [odb::dbInst_create $::block $master $name]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst getFirstOutput] connect $net
    dict set ::drivers $name [list $clock $tree $level]
    return $inst
}

# Wire of a group with its driver at the centroid (um), from the bounding box and the
# number of points; the factors fit the placement estimate of the first trees within 15%
proc group_wire {points} {
    lassign [lindex $points 0] left bottom
    set right $left
    set top $bottom
    foreach point $points {
        lassign $point x y
        if {$x < $left} { set left $x } elseif {$x > $right} { set right $x }
        if {$y < $bottom} { set bottom $y } elseif {$y > $top} { set top $y }
    }
    set width [um [expr {$right - $left}]]
    set height [um [expr {$top - $bottom}]]
    return [expr {0.28 * sqrt([llength $points] * $width * $height) + 0.92 * ($width + $height)}]
}

set wire_cap 0.0002

proc group_load {points} {
    set load [expr {$::wire_cap * [group_wire $points]}]
    foreach point $points { set load [expr {$load + [lindex $point 3]}] }
    return $load
}

# A group over the limit is cut across its longer side so that the two parts carry
# loads in proportion to the drivers that each will need, which keeps the drivers of
# one level about equally loaded.
proc group_points {points limit} {
    set load [group_load $points]
    if {[llength $points] < 2 || $load <= $limit} { return [list $points] }
    set parts [expr {int(ceil($load / $limit))}]
    set share [expr {($parts / 2) / double($parts)}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set low 1
    set high [expr {[llength $sorted] - 1}]
    while {$low < $high} {
        set cut [expr {($low + $high) / 2}]
        set first [group_load [lrange $sorted 0 [expr {$cut - 1}]]]
        set second [group_load [lrange $sorted $cut end]]
        if {$first / ($first + $second) < $share} { set low [expr {$cut + 1}] } else { set high $cut }
    }
    return [concat [group_points [lrange $sorted 0 [expr {$low - 1}]] $limit] \
                   [group_points [lrange $sorted $low end] $limit]]
}

# Load limits by level (pF): leaf drivers carry their registers within the clock pin
# slew limit, inner drivers about six inverters and their wire, and the few drivers at
# the top more wire. Gate subtrees are lighter, to make up for the gate's own 0.5 ns.
set level_limits {0.12 0.35 0.45}
set gate_limits {0.1 0.25 0.3}

proc level_limit {tree clock level} {
    set limits [expr {$tree eq $clock ? $::level_limits : $::gate_limits}]
    return [lindex $limits [expr {min($level, [llength $limits]) - 1}]]
}
set inverter_cap [get_property [lindex [get_lib_pins */sky130_fd_sc_hd__clkinv_16/A] 0] capacitance]

# Levels from the sinks up until one driver takes the rest; returns it and the count.
proc build_levels {name clock tree points} {
    set level 0
    while 1 {
        incr level
        set limit [level_limit $tree $clock $level]
        set groups [group_points $points $limit]
        if {$level > 1 && [llength $groups] == [llength $points]} { set groups [list $points] }
        set next {}
        set index 0
        foreach group $groups {
            set inst [add_driver ${name}_level${level}_$index clkinv_16 [centroid $group] $clock $tree $level]
            foreach point $group { attach [lindex $point 2] [output_net $inst] }
            lappend next [list {*}[centroid $group] [input_pin $inst] $::inverter_cap]
            incr index
        }
        if {[llength $groups] == 1} { return [list $inst $level] }
        set points $next
    }
}

# The root driver sits at the source and the trunk runs to the top driver with an
# inverter about every trunk_step, down first and then across, so that none lands on
# the north macro row. One more inverter is added where the inversions would be odd.
set trunk_step 900000

proc trunk {name clock root_net from top levels} {
    set to [pin_point [input_pin $top]]
    lassign $from x y
    lassign $to to_x to_y
    set length [distance $from $to]
    set count [expr {int($length / $::trunk_step)}]
    if {($levels + 1 + $count) % 2} { incr count }
    set step [expr {$length / double($count + 1)}]
    set net $root_net
    for {set i 0} {$i <= $count} {incr i} {
        set down [expr {min($i * $step, abs($to_y - $y))}]
        set across [expr {$i * $step - $down}]
        set point [list [expr {int($x + ($to_x >= $x ? $across : -$across))}] \
                        [expr {int($y + ($to_y >= $y ? $down : -$down))}]]
        set level [expr {$levels + $count + 1 - $i}]
        set inst [add_driver ${name}_trunk_$i clkinv_16 $point $clock $clock $level]
        attach [input_pin $inst] $net
        set net [output_net $inst]
    }
    attach [input_pin $top] $net
}

# A gate's own subtree; the gate moves beside its first inverter.
proc gated_tree {gate clock} {
    set gate_net [output_net $gate]
    set points {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend points [sink_point $iterm]
        $iterm disconnect
    }
    set name [safe_name [$gate getName]]
    lassign [build_levels $name $clock $name $points] top levels
    if {$levels % 2} {
        incr levels
        set extra [add_driver ${name}_level${levels}_0 clkinv_16 [pin_point [input_pin $top]] $clock $name $levels]
        attach [input_pin $top] [output_net $extra]
        set top $extra
    }
    attach [input_pin $top] $gate_net
    lassign [$top getLocation] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
}

# clk_hi and clk_lo reach only the mux; a buffer at each pin drives the wire down to it
foreach port {clk_hi clk_lo} {
    set bterm [$block findBTerm $port]
    lassign [pin_point [lindex [$bterm getBPins] 0]] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $port \
        -location [list [um $x] [um [expr {$y - 5000}]]] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}

# clock roots: the core clock at the mux output, the others at their pins
set mux_or [$block findInst [get_full_name [get_cells -hierarchical *u_clock_mux?u_or]]]
set roots [list clk_core [[$mux_or getFirstOutput] getNet] [pin_point [$mux_or getFirstOutput]]]
foreach port {rxclk_i rxclk_t pclk} {
    set bterm [$block findBTerm $port]
    lassign [pin_point [lindex [$bterm getBPins] 0]] x y
    lappend roots $port [$bterm getNet] [list $x [expr {$y - 5000}]]
}

set gates {}
foreach {clock net location} $roots {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        if {[is_gate $inst]} {
            dict lappend gates $clock $inst
            gated_tree $inst $clock
        } else {
            lappend sinks [sink_point $iterm]
        }
    }
    lassign [build_levels $clock $clock $clock $sinks] top levels
    trunk $clock $clock $net $location $top $levels
    set count [expr {[dict exists $gates $clock] ? [llength [dict get $gates $clock]] : 0}]
    puts "clock $clock: [llength $sinks] sinks, $levels levels, $count gates"
}

# Upper drivers move part of the way towards the driver that feeds them: the long
# wires then hang on several drivers in parallel instead of all on the one above.
proc pull_towards_parents {tree} {
    set order {}
    dict for {name info} $::drivers {
        lassign $info clock driver_tree level
        if {$driver_tree eq $tree && $level >= $::pull_level} { lappend order [list $level $name] }
    }
    foreach item [lsort -integer -decreasing -index 0 $order] {
        set inst [$::block findInst [lindex $item 1]]
        set parent [[[input_pin $inst] getNet] getFirstOutput]
        if {$parent eq "NULL" || ![dict exists $::drivers [[$parent getInst] getName]]} continue
        lassign [[$parent getInst] getLocation] parent_x parent_y
        lassign [$inst getLocation] x y
        $inst setLocation [expr {int($x + $::pull * ($parent_x - $x))}] [expr {int($y + $::pull * ($parent_y - $y))}]
    }
}
set pull 0.7
set pull_level 2

# A driver that the move left with more than its level allows is split: a copy beside
# it takes the children on one side of their median.
proc split_heavy {tree} {
    set order {}
    dict for {name info} $::drivers {
        lassign $info clock driver_tree level
        if {$driver_tree eq $tree && $level >= 2} { lappend order [list $level $name] }
    }
    set copies 0
    foreach item [lsort -integer -decreasing -index 0 $order] {
        lassign $item level queue
        set limit [level_limit $tree [lindex [dict get $::drivers $queue] 0] $level]
        while {[llength $queue]} {
            set inst [$::block findInst [lindex $queue 0]]
            set queue [lrange $queue 1 end]
            set points {}
            foreach iterm [[output_net $inst] getITerms] {
                if {![$iterm isOutputSignal]} { lappend points [sink_point $iterm] }
            }
            set here [list {*}[pin_point [$inst getFirstOutput]] {} 0.0]
            if {[llength $points] < 2 || [group_load [concat $points [list $here]]] <= 1.25 * $limit} continue
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -integer -index $axis $points]
            set half [expr {[llength $sorted] / 2}]
            lassign [dict get $::drivers [$inst getName]] clock
            set copy [add_driver [$inst getName]_copy [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] \
                [centroid [list $here [centroid [lrange $sorted $half end]]]] $clock $tree $level]
            attach [input_pin $copy] [[input_pin $inst] getNet]
            foreach point [lrange $sorted $half end] { attach [lindex $point 2] [output_net $copy] }
            lappend queue [$inst getName] [$copy getName]
            incr copies
        }
    }
    return $copies
}

set copies 0
foreach tree [lsort -unique [lmap info [dict values $drivers] {lindex $info 1}]] {
    pull_towards_parents $tree
    incr copies [split_heavy $tree]
}
puts "drivers split after the move: $copies"

# Each gate starts on the nearest driver of its clock's polarity; the taps are
# chosen once the tree is timed.
dict for {clock members} $gates {
    foreach gate $members {
        set point [pin_point [$gate findITerm CLK]]
        set best ""
        dict for {name info} $drivers {
            lassign $info driver_clock tree level
            if {$tree ne $clock || $level % 2 == 0 || $level < 3} continue
            set inst [$block findInst $name]
            set gap [distance $point [pin_point [$inst getFirstOutput]]]
            if {$best eq "" || $gap < $best_gap} {
                set best $inst
                set best_gap $gap
            }
        }
        attach [$gate findITerm CLK] [output_net $best]
    }
}
puts "clock tree drivers: [dict size $drivers]"
step_done {clock trees}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
step_done {legalization of the trees}

proc arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# register and SRAM clock pins below a net, through tree drivers and, if asked, gates
proc register_pins {net {through_gates 1}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::drivers [$inst getName]] || ($through_gates && [is_gate $inst])} {
            lappend pins {*}[register_pins [output_net $inst] $through_gates]
        } elseif {[is_register $inst]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc root_net {clock} {
    foreach {name net location} $::roots {
        if {$name eq $clock} { return $net }
    }
}

proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [format "mean %.3f min %.3f max %.3f skew %.3f ns" [mean $times] $low $high [expr {$high - $low}]]
}

proc report_clocks {stage} {
    puts [format "%s: mux %.3f, core top %.3f %.3f" $stage [source_delay clk_core] [arrival [[$::block findInst clk_core_trunk_0] getFirstOutput]] [arrival [[$::block findInst clk_core_level5_0] getFirstOutput]]]
    foreach {clock net location} $::roots {
        set offset [source_delay $clock]
        set times [lmap iterm [register_pins $net] {expr {$offset + [arrival $iterm]}}]
        set ungated [lmap iterm [register_pins $net 0] {expr {$offset + [arrival $iterm]}}]
        puts "$stage $clock: [spread $times], ungated [spread $ungated]"
    }
}

# clk_core starts at the mux output; the mux itself counts in its latency
proc source_delay {clock} {
    if {$clock ne "clk_core"} { return 0.0 }
    set name [$::mux_or getName]
    set edge [lindex [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]] 0]
    return [expr {[get_property [get_pins $name/A] arrival_max_rise] + [get_property $edge delay_max_rise]}]
}

proc net_cap {net} {
    return [expr {[[get_nets [$net getName]] capacitance [sta::find_scene slow] max] * 1e12}]
}

proc parent_driver {inst} {
    set driver [[[input_pin $inst] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $::drivers [[$driver getInst] getName]]} { return "" }
    return [$driver getInst]
}

# latest register arrival below each driver of a tree
proc latest_below {tree} {
    set latest {}
    dict for {name info} $::drivers {
        lassign $info clock driver_tree level
        if {$driver_tree ne $tree || $level != 1} continue
        set inst [$::block findInst $name]
        set times {}
        foreach iterm [[output_net $inst] getITerms] {
            if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} { lappend times [arrival $iterm] }
        }
        if {![llength $times]} continue
        set at [tcl::mathfunc::max {*}$times]
        while {$inst ne ""} {
            set key [$inst getName]
            if {[dict exists $latest $key] && [dict get $latest $key] >= $at} break
            dict set latest $key $at
            set inst [parent_driver $inst]
        }
    }
    return $latest
}

# Siblings share their input, so each group of siblings is levelled on its own, from
# the leaves up, one level a pass with the tree timed again in between. A child whose
# registers come well before the latest of its siblings gets a weaker inverter where
# the step, estimated as the added drive resistance times the load (twice that for an
# inner driver, whose slower edge also slows the level below), stays within 60% of the
# gap. A gap over 0.3 ns first gets a delay in front of the child: an inverter pair, a
# buffer or a delay cell. Leaves keep
# their clock pin slew under 0.19 ns at the slow corner, inner drivers theirs under
# 0.5 ns. A swapped cell drops the parasitics of its nets, so each pass ends with a new
# estimate.
set ladder {clkinv_16 inv_16 inv_12 clkinv_8 inv_8 inv_6 clkinv_4}
set ladder_resistance {0.78 0.93 1.16 1.29 1.60 2.10 2.44}
set delay_cells {clkdlybuf4s50_2 1.2 clkdlybuf4s25_2 0.8 clkdlybuf4s18_2 0.61 clkbuf_4 0.42 pair 0.28}

proc children {inst tree} {
    set found {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {![dict exists $::drivers [$load getName]]} continue
        lassign [dict get $::drivers [$load getName]] clock load_tree
        if {$load_tree eq $tree} {
            lappend found [$load getName]
        } elseif {$load_tree eq "delay"} {
            lappend found {*}[children $load $tree]
        }
    }
    return $found
}

set delay_count 0
proc add_delay {inst cell} {
    lassign [dict get $::drivers [$inst getName]] clock tree level
    set name [$inst getName]_delay[incr ::delay_count]
    set point [pin_point [input_pin $inst]]
    if {$cell eq "pair"} {
        set first [add_driver ${name}_0 clkinv_4 $point $clock delay [expr {$level + 2}]]
        set last [add_driver ${name}_1 clkinv_4 $point $clock delay [expr {$level + 1}]]
        attach [input_pin $last] [output_net $first]
    } else {
        set first [add_driver $name $cell $point $clock delay [expr {$level + 1}]]
        set last $first
    }
    attach [input_pin $first] [[input_pin $inst] getNet]
    attach [input_pin $inst] [output_net $last]
}

proc balance_level {tree level} {
    set latest [latest_below $tree]
    set changed 0
    dict for {name info} $::drivers {
        lassign $info clock driver_tree driver_level
        if {$driver_tree ne $tree || $driver_level != $level} continue
        set members [lmap child [children [$::block findInst $name] $tree] {
            expr {[dict exists $latest $child] ? $child : [continue]}
        }]
        if {[llength $members] < 2} continue
        set top [tcl::mathfunc::max {*}[lmap child $members {dict get $latest $child}]]
        foreach child $members {
            set gap [expr {$top - [dict get $latest $child]}]
            set inst [$::block findInst $child]
            if {$gap > 0.3} {
                foreach {cell delay} $::delay_cells {
                    if {$delay <= $gap - 0.03} break
                }
                add_delay $inst $cell
                incr changed
                continue
            }
            set rung [lsearch -exact $::ladder [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]]
            if {$rung < 0} continue
            set load [net_cap [output_net $inst]]
            set base [lindex $::ladder_resistance $rung]
            set factor [expr {$level == 2 ? 1.5 : 2.0}]
            set slew_limit [expr {$level == 2 ? 0.19 : 0.5}]
            set choice $rung
            for {set next [expr {$rung + 1}]} {$next < [llength $::ladder]} {incr next} {
                set resistance [lindex $::ladder_resistance $next]
                if {$factor * ($resistance - $base) * $load > 0.6 * $gap || 1.5 * $resistance * $load > $slew_limit} break
                set choice $next
            }
            if {$choice == $rung} continue
            $inst swapMaster [$::db findMaster sky130_fd_sc_hd__[lindex $::ladder $choice]]
            incr changed
        }
    }
    return $changed
}

proc top_level {tree} {
    set top 0
    dict for {name info} $::drivers {
        lassign $info clock driver_tree level
        if {$driver_tree eq $tree} { set top [expr {max($top, $level)}] }
    }
    return $top
}

# trees: each clock's own and each gate's
set trees {}
dict for {name info} $drivers {
    set tree [lindex $info 1]
    if {$tree ni {delay branch} && $tree ni $trees} { lappend trees $tree }
}

proc balance_trees {trees} {
    foreach sweep {1 2 3} {
        for {set level 2} {$level <= 8} {incr level} {
            set changed 0
            foreach tree $trees {
                if {$level <= [top_level $tree]} { incr changed [balance_level $tree $level] }
            }
            if {$changed} { estimate_parasitics -placement }
        }
    }
}

# The gates' own subtrees are levelled first, so that the taps see their final delay,
# and the clocks' trees once the taps hang on them.
set gate_trees [lmap tree $trees {expr {[dict exists $gates $tree] || [lsearch -exact [lmap {name net location} $roots {set name}] $tree] >= 0 ? [continue] : $tree}}]
report_clocks {first trees}
balance_trees $gate_trees
step_done {balance of the gate subtrees}

# Gate taps. A gate's registers should come out at the mean of its clock's ungated
# registers, and a gate with its own subtree takes 1.1 to 1.6 ns at the slow corner,
# so gates are fed from the upper levels. A gate takes a net of the clock's polarity
# directly, or through an inverter pair, or a net of the other polarity through one
# inverter. The root net is left to the root driver alone, since one more pin on the
# mux's OR cost every core register 0.13 ns. Each tapped net gets one inverter beside
# its driver, shared by its gates so that it carries a single extra pin; a pair adds
# a second inverter beside each
# cluster of gates (within 200 um). The choice lands the gates nearest their target
# without being late, since an early gate can still be slowed and a late one not. A
# direct tap is taken only within 150 um of the net's driver.
proc candidate_nets {clock} {
    set found {}
    dict for {name info} $::drivers {
        lassign $info driver_clock tree level
        if {$tree ne $clock || $level < 2} continue
        set output [[$::block findInst $name] getFirstOutput]
        set at [arrival $output]
        if {$level % 2 == 0} { set at [expr {$at - [sta::time_sta_ui [[get_clocks $clock] time fall]]}] }
        lappend found [list [$output getNet] $at [pin_point $output] [expr {$level % 2}]]
    }
    return $found
}

proc gate_mean {gate} {
    return [mean [lmap iterm [register_pins [output_net $gate]] {arrival $iterm}]]
}

proc ungated_mean {clock} {
    return [mean [lmap iterm [register_pins [root_net $clock] 0] {arrival $iterm}]]
}

set branch_count 0
proc tap_gates {clock} {
    set target [ungated_mean $clock]
    set candidates [candidate_nets $clock]
    set taps {}
    foreach gate [dict get $::gates $clock] {
        set clock_pin [$gate findITerm CLK]
        set need [expr {$target - ([gate_mean $gate] - [arrival $clock_pin])}]
        set point [pin_point $clock_pin]
        set best_cost ""
        foreach candidate $candidates {
            lassign $candidate net at from positive
            set length [expr {[um [distance $from $point]] / 1000.0}]
            set single [expr {0.15 + 0.17 * $length}]
            set options [expr {$positive ? [list pair [expr {$single + 0.15}]] : [list single $single]}]
            if {$positive && $length < 0.15} { lappend options direct 0.0 }
            foreach {mode delay} $options {
                set early [expr {$need - $at - $delay}]
                set cost [expr {$early >= -0.05 ? $early : 10.0 - $early}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $net $mode $from]
                    set best_cost $cost
                }
            }
        }
        lassign $best net mode from
        if {$mode eq "direct"} {
            attach $clock_pin $net
        } elseif {[llength [register_pins [output_net $gate]]] >= 256} {
            dict lappend taps [list $net $mode [$gate getName]] [list $gate $point $from]
        } else {
            dict lappend taps [list $net $mode] [list $gate $point $from]
        }
    }
    dict for {key members} $taps {
        lassign $key net mode
        set name ${clock}_branch[incr ::branch_count]
        set near [add_driver $name clkinv_16 [lindex $members 0 2] $clock branch [expr {$mode eq "pair" ? 2 : 1}]]
        attach [input_pin $near] $net
        if {$mode eq "single"} {
            foreach member $members { attach [[lindex $member 0] findITerm CLK] [output_net $near] }
            continue
        }
        set cluster 0
        while {[llength $members]} {
            set first [lindex $members 0 1]
            set group {}
            set rest {}
            foreach member $members {
                if {[distance [lindex $member 1] $first] <= 200000} { lappend group $member } else { lappend rest $member }
            }
            set members $rest
            set far [add_driver ${name}_[incr cluster] clkinv_16 [centroid [lmap member $group {lindex $member 1}]] $clock branch 1]
            attach [input_pin $far] [output_net $near]
            foreach member $group { attach [[lindex $member 0] findITerm CLK] [output_net $far] }
        }
    }
}

# Gates that come out early get a weaker inverter in front of them, down to clkinv_2
# while their clock slew stays under 0.5 ns, and a delay before it for a gap over
# 0.3 ns.
set branch_ladder {clkinv_16 clkinv_8 clkinv_4 clkinv_2}
set branch_resistance {0.78 1.29 2.44 5.03}

proc tune_taps {clock} {
    set target [ungated_mean $clock]
    set errors {}
    foreach gate [dict get $::gates $clock] {
        set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {![dict exists $::drivers $name] || [lindex [dict get $::drivers $name] 1] ne "branch"} continue
        dict lappend errors $name [expr {[gate_mean $gate] - $target}]
    }
    set changed 0
    dict for {name values} $errors {
        set gap [expr {-[tcl::mathfunc::max {*}$values]}]
        if {$gap < 0.05} continue
        set inst [$::block findInst $name]
        if {$gap > 0.3} {
            foreach {cell delay} $::delay_cells {
                if {$delay <= $gap - 0.03} break
            }
            add_delay $inst $cell
            incr changed
            continue
        }
        set rung [lsearch -exact $::branch_ladder [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]]
        if {$rung < 0} continue
        set load [net_cap [output_net $inst]]
        set choice $rung
        for {set next [expr {$rung + 1}]} {$next < [llength $::branch_ladder]} {incr next} {
            set resistance [lindex $::branch_resistance $next]
            if {1.5 * ($resistance - [lindex $::branch_resistance $rung]) * $load > 0.6 * $gap || 1.5 * $resistance * $load > 0.5} break
            set choice $next
        }
        if {$choice != $rung} {
            $inst swapMaster [$::db findMaster sky130_fd_sc_hd__[lindex $::branch_ladder $choice]]
            incr changed
        }
    }
    return $changed
}

dict for {clock members} $gates {
    tap_gates $clock
}
estimate_parasitics -placement
report_clocks {gates tapped}
balance_trees [lmap {clock net location} $roots {set clock}]
report_clocks {balanced}
foreach round {1 2 3} {
    set changed 0
    dict for {clock members} $gates {
        incr changed [tune_taps $clock]
    }
    if {!$changed} break
    estimate_parasitics -placement
}
report_clocks {taps tuned}
dict for {clock members} $gates {
    set offset [source_delay $clock]
    foreach gate $members {
        set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
        puts [format "gate %s on %s: %s" [$gate getName] [[$driver getInst] getName] [spread [lmap iterm [register_pins [output_net $gate]] {expr {$offset + [arrival $iterm]}}]]]
    }
}
step_done {clock gate taps and balance}

# The rx and pclk gates feed most of their clock's registers and come out later than
# the ungated ones even from the top of the tree, so the ungated part is held back by
# the difference: a delay goes in front of each driver of the clock's own tree that
# hangs on the tapped net. The core keeps its shortest insertion instead.
proc tapped_nets {clock} {
    set nets {}
    dict for {name info} $::drivers {
        lassign $info driver_clock tree level
        if {$driver_clock ne $clock || $tree ne "branch"} continue
        set net [[input_pin [$::block findInst $name]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [lindex [dict get $::drivers [[$driver getInst] getName]] 1] eq $clock} {
            if {[$net getName] ni $nets} { lappend nets [$net getName] }
        }
    }
    return $nets
}

foreach {clock net location} $roots {
    if {$clock eq "clk_core" || ![dict exists $gates $clock]} continue
    set gated [mean [lmap gate [dict get $gates $clock] {gate_mean $gate}]]
    set need [expr {$gated - [ungated_mean $clock]}]
    set nets [tapped_nets $clock]
    if {$need < 0.2 || [llength $nets] != 1} continue
    foreach {cell delay} $delay_cells {
        if {$delay <= $need + 0.05} break
    }
    foreach iterm [[$block findNet [lindex $nets 0]] getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] || ![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] ne $clock} continue
        add_delay [$iterm getInst] $cell
    }
    puts [format "%s: ungated registers held back by %s for %.3f ns" $clock $cell $need]
}
estimate_parasitics -placement
report_clocks {ungated held back}

proc register_mean {clock} {
    set offset [source_delay $clock]
    return [mean [lmap iterm [register_pins [root_net $clock]] {expr {$offset + [arrival $iterm]}}]]
}

# In scan_shift one clock reaches every tree, so each crossing's hold check there is
# timed between two trees, and the margin is the difference of their latencies. The
# rx and pclk trees get delay cells at their pins that bring their register mean up
# to the core's, the rx trees to 2.75 ns at most for their 3.0 ns limit.
set core_mean [register_mean clk_core]
foreach {clock limit} {rxclk_i 2.75 rxclk_t 2.75 pclk 99.0} {
    set need [expr {min($core_mean, $limit) - [register_mean $clock]}]
    set root_driver [$block findInst ${clock}_trunk_0]
    while {$need > 0.2} {
        foreach {cell delay} $delay_cells {
            if {$delay <= $need + 0.05} break
        }
        add_delay $root_driver $cell
        set need [expr {$need - $delay}]
    }
}

# The clock mux's enable and reset flops hang on the clk_hi and clk_lo pin buffers.
# In scan_shift they are the port registers of their own chains, which sign-off
# holds within 1.5 ns of the shift clock's mean, and that mean is the core's. Their
# clock therefore passes delay cells of about the core's latency; the gates stay on
# the pin buffers. The flops change on the falling edge and their gates' latches close
# on the next rising one, so the delay comes out of a half period of 6.4 ns.
set mux_flops {}
foreach side {hi lo} {
    set gate [$block findInst [get_full_name [get_cells -hierarchical *u_clock_mux?u_gate_${side}?u_cell]]]
    set pin_net [[$gate findITerm CLK] getNet]
    set flops {}
    foreach iterm [$pin_net getITerms] {
        if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} { lappend flops $iterm }
    }
    set need [expr {$core_mean - [mean [lmap iterm $flops {arrival $iterm}]]}]
    set net $pin_net
    set index 0
    while {$need > 0.35} {
        foreach {cell delay} [lrange $delay_cells 0 end-2] {
            if {$delay <= $need + 0.05} break
        }
        set inst [add_driver clk_${side}_flop_delay[incr index] $cell [centroid [lmap iterm $flops {pin_point $iterm}]] clk_$side delay 0]
        attach [input_pin $inst] $net
        set net [output_net $inst]
        set need [expr {$need - $delay}]
    }
    foreach iterm $flops { attach $iterm $net }
    dict set mux_flops $side $flops
}
estimate_parasitics -placement
report_clocks {latencies matched}
dict for {side flops} $mux_flops {
    puts "clk_$side mux flops: [spread [lmap iterm $flops {arrival $iterm}]]"
}
puts "clock tree drivers: [dict size $drivers]"
step_done {latencies}

# Nets between tree drivers run on met3 and met4 at twice the width and spacing; leaf
# nets keep the default rule for pin access. The query is the one that the global route
# stage, the ECO and the clock report use.
source flow/clock_trunk.tcl
assign_trunk_rule

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
step_done {legalization of the trees}

# OpenSTA holds one set of constraints here, so each mode is timed in turn: the
# constraints are cleared and the mode's SDC read afresh, which also puts the port
# budgets on the built trees. Sign-off's SDC helper keeps its own record of input
# delays with a reference pin, to refuse replacing one, and that record is cleared
# with them.
set ::clock_tree_built 1
proc use_mode {mode} {
    sta::clear_sta
    set_wire_parasitics
    estimate_parasitics -placement
    set ::clock_arrival::referenced {}
    read_mode_sdc $mode
    set_propagated_clock [all_clocks]
    puts "timing in $mode"
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f ns" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

proc setup_slack {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

set repair_before [llength [$block getInsts]]
use_mode func_hi
report_clocks {func_hi}
report_slack {func_hi before repair}
step_done {timing with clocks}

# func_hi: setup first, then hold at both corners with 50 ps to spare
repair_timing -setup -setup_margin 0.1 -max_passes 10
repair_timing -hold -hold_margin 0.05
report_slack {func_hi after repair}
step_done {repair in func_hi}

# scan_shift: hold at both corners. The crossings' first synchronizer stages see one
# shift clock from two trees here, with 5% derate on each and no common path.
use_mode scan_shift
set shift_means [lmap corner {slow fast} {format %.3f [mean_clock_arrival shift_clk $corner]}]
puts "shift clock mean arrival at the registers, slow and fast: $shift_means"
dict for {side flops} $mux_flops {
    puts "clk_$side mux flops in scan_shift: [spread [lmap iterm $flops {arrival $iterm}]]"
}
report_slack {scan_shift before repair}
repair_timing -hold -hold_margin 0.05
report_slack {scan_shift after repair}
step_done {repair in scan_shift}

# The hold buffers must not cost setup in either functional mode. func_hi's repair
# keeps its buffers, since the shift-mode ones sit on paths that func_hi times with
# room to spare.
foreach mode {func_lo func_hi} {
    use_mode $mode
    report_slack "$mode after shift repair"
    if {[setup_slack] < 0.0} {
        repair_timing -setup -setup_margin 0.1 -max_passes 10 -skip_buffer_removal
        report_slack "$mode after setup repair"
    }
}
step_done {setup check in func_lo and func_hi}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack {func_hi legalized}
report_clocks {final}
puts "cells added: [expr {[llength [$block getInsts]] - $stage_before}], of which repair [expr {[llength [$block getInsts]] - $repair_before}]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
use_mode scan_shift
report_slack {scan_shift legalized}
step_done {legalization}

global_connect
check_supply_pins

write_db $build/4_cts.odb
