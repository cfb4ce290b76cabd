# Clock trees, then setup and hold repair with the clocks propagated
source flow/common.tcl

load_checkpoint $build/3_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

read_mode_sdc $::env(FLOW_MODE)
set_wire_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
step_done {setup}

# Every clock gets a tree of its own design rather than the tree builder's. At ss a
# loaded buffer takes 0.3 to 0.5 ns, and the builder needed twelve stages from the
# clk_hi pin to the farthest core register. These trees split the sinks by repeated
# halving at the median, with one driver per level at the middle of its group, and give
# clk_core six stages after the mux.

# mux and clock gates at drive 4; the gates' drive 1 took 0.8 ns into its own subtree
foreach {from to} {sdlclkp_1 sdlclkp_4 or2_2 or2_4} {
    set master [$db findMaster sky130_fd_sc_hd__$to]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$from" &&
            ($from ne "or2_2" || [string match *u_clock_mux?u_or [$inst getName]])} {
            $inst swapMaster $master
        }
    }
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
    }
    set count [llength $sinks]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# 2^bits groups of equal size, each cut at the median across the longer side
proc bisect {sinks bits} {
    if {$bits == 0 || [llength $sinks] < 2} { return [list $sinks] }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$bits - 1}]] \
                   [bisect [lrange $sorted $half end] [expr {$bits - 1}]]]
}

# A sink is {x y iterm}. Each level is {cell bits}: a driver of that cell at the middle of
# its group, whose sinks are split 2^bits ways for the level below.
proc grow {name input location levels sinks} {
    lassign [lindex $levels 0] cell bits
    if {$cell eq "leaf"} {
        set load [leaf_load $sinks]
        set cell [expr {$load < 0.05 ? "clkinv_4" : ($load < 0.1 ? "clkinv_8" : "clkinv_16")}]
    }
    set master [$::db findMaster sky130_fd_sc_hd__$cell]
    set inst [odb::dbInst_create $::block $master $name]
    lassign $location x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    set depth [expr {[dict exists $::tree_depth [$input getName]] ? [dict get $::tree_depth [$input getName]] : 0}]
    dict set ::tree_depth [$net getName] [expr {$depth + 1}]
    dict set ::tree_parent [$net getName] [$input getName]
    dict set ::tree_driver [$net getName] $location
    incr ::tree_drivers
    branch $net $bits [lrange $levels 1 end] $sinks
}

# Estimated load of a leaf group (pF): pins and a wire of about sqrt(n * area) plus
# the half perimeter.
proc leaf_load {sinks} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set width [um [expr {[lindex $xs end] - [lindex $xs 0]}]]
    set height [um [expr {[lindex $ys end] - [lindex $ys 0]}]]
    set wire [expr {sqrt([llength $sinks] * $width * $height) + $width + $height}]
    return [expr {[llength $sinks] * 0.0025 + $wire * 0.0002}]
}

# Estimated load of a driver with the given levels below it (pF): its children's
# inputs and a wire over their middles
proc node_load {sinks levels} {
    if {[llength $levels] == 1} { return [leaf_load $sinks] }
    set points [lmap group [bisect $sinks [lindex $levels 0 1]] {centroid $group}]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width [um [expr {[lindex $xs end] - [lindex $xs 0]}]]
    set height [um [expr {[lindex $ys end] - [lindex $ys 0]}]]
    set wire [expr {sqrt([llength $points] * $width * $height) + $width + $height}]
    return [expr {[llength $points] * 0.038 + $wire * 0.0002}]
}

# A group whose driver would carry more than this is halved into two drivers of the
# same level. Equal counts alone left the sparse groups 0.5 ns behind the dense ones.
set load_limit {0.2 0.45}

proc split_heavy {groups levels} {
    set limit [lindex $::load_limit [expr {[llength $levels] == 1 ? 0 : 1}]]
    set result {}
    foreach group $groups {
        if {[llength $group] > 4 && [node_load $group $levels] > $limit} {
            lappend result {*}[split_heavy [bisect $group 1] $levels]
        } else {
            lappend result $group
        }
    }
    return $result
}

proc branch {net bits levels sinks} {
    if {![llength $levels]} {
        foreach sink $sinks { [lindex $sink 2] connect $net }
        return
    }
    set groups [split_heavy [bisect $sinks $bits] $levels]
    set index 0
    foreach group $groups {
        if {![llength $group]} continue
        grow [$net getName]_$index $net [centroid $group] $levels $group
        incr index
    }
}

# Leaf drivers take about 20 sinks. The trees are inverters, which at ss drive a load
# in about half the time of a clock buffer of the same size; the level count is kept
# even so that every register sees the true clock.
proc leaf_bits {count} {
    return [expr {$count < 30 ? 0 : int(round(log($count / 20.0) / log(2)))}]
}

proc clock_levels {count {top {1 1}}} {
    set bits [expr {[leaf_bits $count] - [tcl::mathop::+ 0 {*}$top]}]
    set steps $top
    while {$bits > 0} {
        set step [expr {$bits % 2 ? 1 : 2}]
        lappend steps $step
        incr bits -$step
    }
    if {[llength $steps] % 2 == 0} {
        set index [lsearch -exact $steps 2]
        set steps [expr {$index < 0 ? [concat 0 $steps] : [lreplace $steps $index $index 1 1]}]
    }
    set levels [lmap step $steps {list clkinv_16 $step}]
    return [concat $levels {{leaf 0}}]
}

# Below a clock gate the same, without the two single splits at the top, and with
# the first inverter beside the gate so that the gate drives no wire
proc gated_tree {gate_net} {
    set sinks {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks [list {*}[pin_point $iterm] $iterm]
        $iterm disconnect
    }
    if {[leaf_bits [llength $sinks]] == 0} {
        branch $gate_net 0 {} $sinks
    } else {
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isOutputSignal]} { set location [pin_point $iterm] }
        }
        grow [$gate_net getName]_0 $gate_net $location [clock_levels [llength $sinks] {}] $sinks
    }
}

proc is_gate {inst} {
    return [string match *sdlclkp* [[$inst getMaster] getName]]
}

# a clock gate is a latch to odb, so registers are told from it by name
proc is_register {inst} {
    return [expr {[[$inst getMaster] isSequential] && ![is_gate $inst]}]
}

# A root far from its sinks gets pairs of inverters on the way, the first at the root
# and the next about 1 mm on, down first and then across. Its tree starts at the end.
set trunk_step 1000000

proc trunk {name net from to} {
    lassign $from x y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set count [expr {2 * int(round($length / (2.0 * $::trunk_step)))}]
    if {$count == 0} { return [list $net $from] }
    set step [expr {$length / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
        set down [expr {min($i * $step, abs($to_y - $y))}]
        set across [expr {$i * $step - $down}]
        set point [list [expr {int($x + ($to_x >= $x ? $across : -$across))}] [expr {int($y + ($to_y >= $y ? $down : -$down))}]]
        grow ${name}_$i $net $point {{clkinv_16 0}} {}
        set net [$::block findNet ${name}_$i]
    }
    return [list $net $to]
}

set root_clock {}
set tree_parent {}
set tree_depth {}
set tree_driver {}
set tree_drivers 0
set tree_masters [lmap cell {clkinv_4 clkinv_8 clkinv_16 sdlclkp_4} {string cat sky130_fd_sc_hd__ $cell}]

# clk_hi and clk_lo reach only the mux; a buffer at the pin drives the wire down to it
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

# gated subtrees first, then each clock from its root with the gates as sinks
set gates {}
foreach {name net location} $roots {
    dict set root_clock [$net getName] [list $name $location]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            lappend gates $inst
            gated_tree [[$inst getFirstOutput] getNet]
        }
        lappend sinks [list {*}[pin_point $iterm] $iterm]
        $iterm disconnect
    }
    lassign [trunk ${name}_trunk $net $location [centroid $sinks]] net location
    grow ${name}_tree $net $location [clock_levels [llength $sinks]] $sinks
    puts "clock $name: [llength $sinks] sinks, levels [clock_levels [llength $sinks]]"
}
puts "clock tree drivers: $tree_drivers"
step_done {clock trees}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Each gate moves up its tree, short of the root net, to the level whose arrival, plus the gate and its own
# subtree, comes nearest the mean arrival at the clock's ungated registers.
proc arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc register_arrivals {net {through_gates 1}} {
    set times {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[is_register [$iterm getInst]]} {
            lappend times [arrival $iterm]
        } elseif {[$master getName] in $::tree_masters && ($through_gates || ![is_gate [$iterm getInst]])} {
            lappend times {*}[register_arrivals [[[$iterm getInst] getFirstOutput] getNet] $through_gates]
        }
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc root_of {net} {
    while {[dict exists $::tree_parent $net]} { set net [dict get $::tree_parent $net] }
    return $net
}

# A gate that stays late even on the earliest tap gets an inverter pair of its own from
# the root net, one inverter beside the root shared by all such gates of the clock and
# one beside the gate. The stats snapshot gate needs it: 576 registers behind a single
# gate take four levels of their own.
proc express {root clock_pin} {
    lassign [dict get $::root_clock $root] clock location
    set shared ${clock}_express
    if {[$::block findNet $shared] eq "NULL"} {
        grow $shared [$::block findNet $root] $location {{clkinv_4 0}} {}
    }
    set name ${shared}_[incr ::express_count]
    grow $name [$::block findNet $shared] [pin_point $clock_pin] {{clkinv_16 0}} {}
    return [$::block findNet $name]
}

# a branch of 1 mm to the gate costs about 0.2 ns on the net that it joins
set branch_cost 0.2e-3
set express_count 0
foreach round {1 2 3} {
    foreach {name net location} $roots {
        set target([$net getName]) [mean [register_arrivals $net 0]]
    }
    set net_arrival {}
    dict for {name depth} $tree_depth {
        if {$depth % 2 == 0} { dict set net_arrival $name [arrival [[$block findNet $name] getFirstOutput]] }
    }
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set remaining [expr {[mean [register_arrivals [[$gate getFirstOutput] getNet]]] - [arrival $clock_pin]}]
        set root [root_of [$net getName]]
        lassign [pin_point $clock_pin] gate_x gate_y
        set best ""
        dict for {candidate at} $net_arrival {
            if {[root_of $candidate] ne $root} continue
            set late [expr {$at + $remaining - $target($root)}]
            lassign [dict get $tree_driver $candidate] x y
            set cost [expr {abs($late) + $branch_cost * [um [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [$block findNet $candidate]
                set best_cost $cost
                set best_late $late
            }
        }
        if {$round == 1 && $best_late > 0.25} {
            set best [express $root $clock_pin]
        }
        if {$best ne $net} {
            $clock_pin disconnect
            $clock_pin connect $best
        }
        puts [format "gate %s on %s, %.3f ns off the registers" [$gate getName] [$best getName] $best_late]
    }
    estimate_parasitics -placement
}

# A driver whose net came out heavier than 0.32 pF (a sparse group, or the branches to
# the gates) is doubled in place: the copy takes the half of the loads on one side of the median.
# The top two levels are left alone: copies there loaded the root inverter with
# 0.56 pF and made it the slowest stage.
set scene [sta::find_scene slow]

proc sink_list {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks [list {*}[pin_point $iterm] $iterm] }
    }
    return $sinks
}

set copies 0
foreach pass {1 2} {
    foreach name [dict keys $tree_depth] {
        set net [$block findNet $name]
        if {[dict get $tree_depth $name] < 3 || [[get_nets $name] capacitance $scene max] < 0.32e-12} continue
        set sinks [sink_list $net]
        if {[llength $sinks] < 2} continue
        lassign [bisect $sinks 1] kept moved
        set driver [[$net getFirstOutput] getInst]
        set copy_name ${name}_copy[incr copies]
        set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block $copy_name]
        $copy_net setSigType CLOCK
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $input }
            if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
        }
        foreach sink $moved {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $copy_net
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $tree_parent [[$output getNet] getName]]} {
                dict set tree_parent [[$output getNet] getName] $copy_name
            }
        }
        dict set tree_depth $copy_name [dict get $tree_depth $name]
        dict set tree_parent $copy_name [dict get $tree_parent $name]
        dict set tree_driver $copy_name [dict get $tree_driver $name]
        incr tree_drivers
    }
    estimate_parasitics -placement
}
puts "clock tree drivers doubled: $copies"

# Leaves well ahead of the latest of their clock get a smaller inverter, one size a
# pass down to drive 8, below which the clock pin slew grows too much. That trims
# skew without moving the latest register.
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[is_register [$iterm getInst]]} {
            set registers 1
        } elseif {[$master getName] in $::tree_masters} {
            lappend leaves {*}[leaf_nets [[[$iterm getInst] getFirstOutput] getNet]]
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

set smaller {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set early_margin 0.4
set resized 0
foreach pass {1 2} {
    foreach {name root location} $roots {
        set leaves {}
        set latest 0.0
        foreach net [leaf_nets $root] {
            set times {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} { lappend times [arrival $iterm] }
            }
            lappend leaves $net [mean $times]
            set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
        }
        foreach {net at} $leaves {
            set driver [[$net getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            if {$at < $latest - $early_margin && [dict exists $smaller $master]} {
                $driver swapMaster [$db findMaster [dict get $smaller $master]]
                incr resized
            }
        }
    }
    estimate_parasitics -placement
}
puts "early leaves made smaller: $resized"

# inverters left without a load
foreach name [lreverse [dict keys $tree_depth]] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
        dict unset tree_depth $name
        incr tree_drivers -1
    }
}
puts "clock tree drivers: $tree_drivers"
step_done {clock gate taps}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
step_done {legalization of the trees}

# The SDC is read again because port budgets count from the mean clock arrival at the
# registers, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_MODE)
set_propagated_clock [all_clocks]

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
report_slack {before repair}
step_done {timing with clocks}

# setup first, then hold at both corners with 50 ps to spare
set instances_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0.1 -max_passes 10
step_done {repair_timing setup}
repair_timing -hold -hold_margin 0.05
step_done {repair_timing hold}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack {after repair}
puts "cells added by repair: [expr {[llength [$block getInsts]] - $instances_before}]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
step_done {legalization}

global_connect
check_supply_pins

write_db $build/4_cts.odb
