# Timing ECO on the routed database, one OpenROAD session a step; the Makefile runs them in turn.
#
#   ECO_STEP=repair  one mode (ECO_MODE): sign-off's parasitics of both corners, setup repair
#                    where ECO_SETUP_MODES names the mode, hold repair, legalization of the
#                    new and changed cells, wires of the touched nets removed and routed globally
#   ECO_STEP=route   incremental detailed route of the nets left without wires, antenna rounds,
#                    fill, supply connections
#
# One mode a session, as sign-off times them: this OpenSTA's set_mode makes a mode but does not
# go back to one made before (read_sdc -mode then reads into the last mode made), and
# at_mean_arrival, which the SDCs use, looks up every mode's clocks in the current one
# ("invalid command name NULL"). Sessions of the other modes follow each repair, and each
# session reports its mode's slack before and after, into ECO_REPORT.
source flow/common.tcl
source flow/clock_trunk.tcl
source flow/trunk_opens.tcl

set step $::env(ECO_STEP)
load_checkpoint $::env(ECO_INPUT)
set block [ord::get_db_block]
set_wire_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/logs $build/reports
step_done {setup}

# Signal and clock nets with a driver and a load
proc loaded_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}

# Loaded nets that an earlier session took the wires of: rerouted in the route step
proc unrouted_nets {} {
    return [lmap net [loaded_nets] { if {[$net getWire] ne "NULL"} continue; set net }]
}

# the timer's nets for odb nets, to estimate their parasitics one at a time
proc estimate_nets {db_nets} {
    set wanted [dict create]
    foreach net $db_nets { dict set wanted [$net getId] 1 }
    set count 0
    foreach net [get_nets -quiet *] {
        if {[dict exists $wanted [[sta::sta_to_db_net $net] getId]]} {
            est::estimate_parasitic_net $net
            incr count
        }
    }
    if {$count != [dict size $wanted]} {
        error "estimated [dict size $wanted] nets' parasitics, but the timer has $count of them"
    }
}

# Sign-off's SPEF writer puts '*DIVIDER |' in a file whose flat names hold a slash, and
# reads it with that divider; read_spef takes it the same way here.
proc spef_divider {file} {
    set fh [open $file]
    set divider /
    while {[gets $fh line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*NAME_MAP*} $line]} break
    }
    close $fh
    return $divider
}

proc read_signoff_spef {args} {
    sta::set_path_divider [spef_divider [lindex $args end]]
    set failed [catch {read_spef {*}$args} error]
    sta::set_path_divider /
    if {$failed} { error $error }
}

if {$step eq "repair"} {
    set spefs [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
}
proc read_parasitics {} {
    dict for {corner file} $::spefs {
        read_signoff_spef -corner $corner $file
    }
}

# Every driver that a SPEF leaves without parasitics, sorted as sign-off's parasitics check
# sorts them: on a loaded net with its routed wires (the check fails), on a loaded net whose
# wires an earlier session removed (estimated here, rerouted in the route step), or with no
# load at all (an open output such as a tie cell's other pin or an unused SRAM port, a net of
# the driver alone, an unread input), which sign-off does not count either.
proc check_annotation {corner file} {
    set name check_$corner
    read_signoff_spef -name $name $file
    sta::redirect_string_begin
    report_parasitic_annotation -name $name -report_unannotated
    set text [sta::redirect_string_end]
    set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated} $text]
    if {[llength $counts] != 4} { error "cannot read report_parasitic_annotation" }
    set drivers [expr {[lindex $counts 1] + [lindex $counts 3]}]
    set bare {}
    # drivers stand one space in; a partly annotated driver's bare loads follow it, two in
    foreach line [split $text \n] {
        if {[regexp {^ (\S.*?)\s*$} $line -> pin]} { dict set bare [string map {\\ {}} $pin] 1 }
    }
    set routed {}
    set rerouted 0
    set loaded 0
    set on_loaded 0
    foreach net [loaded_nets] {
        incr loaded
        set pins [concat [lmap pin [$net getITerms] { $pin getName }] [lmap pin [$net getBTerms] { $pin getName }]]
        set missing 0
        foreach pin $pins {
            if {[dict exists $bare [string map {\\ {}} $pin]]} { incr missing }
        }
        if {!$missing} continue
        incr on_loaded $missing
        if {[$net getWire] eq "NULL"} {
            incr rerouted
        } else {
            lappend routed [$net getName]
        }
    }
    set open [expr {$drivers - $on_loaded}]
    puts [format "parasitics %s (%s): %d drivers not or partly annotated; %d loaded nets of %d with routed wires, %d nets rerouted by the ECO, %d drivers without a load" \
        $corner [file tail $file] $drivers [llength $routed] $loaded $rerouted $open]
    if {[llength $routed]} {
        puts "routed nets without parasitics: [join [lrange $routed 0 19] { }]"
        error "[file tail $file]: [llength $routed] routed loaded nets have no or partial parasitics"
    }
    return $rerouted
}

# slack of the mode at each corner, printed and added to ECO_REPORT
proc report_slack {stage} {
    set fh [open $::env(ECO_REPORT) a]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures [list \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        puts [format "%s %s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f ns" $::env(ECO_LABEL) $stage $corner {*}$figures]
        puts $fh [join [list $::env(ECO_LABEL) $::mode $stage $corner {*}[lmap value $figures { format %.4f $value }]] \t]
    }
    close $fh
}

# On a routed database repair_timing takes its parasitics source to be detailed_routing,
# and then builds each net that it rebuffers from the global routes that read_db restores
# from the guides. On layout1 those miss pins of 231 nets (EST-0026), and the repair stops
# with RSZ-0074. It runs here with the placement estimates set above for the nets it changes.
# Setup repair removes no buffer: the incremental global route then merges the two nets'
# routes, which stops at the same missing pins (GRT-0703).
proc repair_on_estimates {args} {
    return [repair_on_estimates_cmd repair_timing {*}$args]
}
proc repair_on_estimates_cmd {command args} {
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} { return 0 }
    set failed [catch {$command {*}$args} result options]
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
    return -options $options $result
}

# repair_timing -hold can leave endpoints short of the margin (RSZ-0064). A delay cell just
# ahead of each such pin mends them, where the pin's setup slack in this mode leaves room.
set mended 0
proc mend_hold {margin} {
    for {set round 1} {$round <= 4} {incr round} {
        set short {}
        foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {$margin - 1e-4}]] {
            dict set short [get_full_name [$end pin]] [$end pin]
        }
        if {![dict size $short]} return
        set inserted 0
        dict for {name pin} $short {
            if {[get_property $pin slack_max] < 1.0} {
                puts "hold short at $name: setup slack [get_property $pin slack_max] ns leaves no room"
                continue
            }
            incr ::mended
            set tag [string map {. _} $::env(ECO_LABEL)]_$::mended
            insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] \
                -buffer_name eco_hold_$tag -net_name eco_hold_net_$tag
            incr inserted
        }
        puts [format "hold mending round %d: %d endpoints short, %d delay cells, worst hold %.3f ns" \
            $round [dict size $short] $inserted [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        if {!$inserted} return
    }
}

# the nets whose wires go: new nets, nets whose pins, or the place, size or turn of whose
# cells, changed, and nets whose wire the repair itself edited (buffer removal joins nets)
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    set wire [$net getWire]
    return [list [lsort $pins] [expr {$wire eq "NULL" ? "" : [list [$wire length] [$wire count]]}]]
}

# Clock skew on sign-off's parasitics. The trees are levelled at the tree stage on placement
# estimates, and routing moves their leaves apart: on route-2, sign-off's slow SPEF put rxclk_t's
# ungated leaves 0.15 ns earlier than the tree stage had them and the FIFO's gated leaves
# 0.06 ns later, 0.616 ns of register skew against the 0.5 ns limit. Every leaf whose
# registers come out earlier than the latest register less the clock's target gets a clock
# buffer or delay cell in front of its input. The targets leave 0.1 ns under the
# specification's limits for the wires that the route step lays again.
#
# The parent net loses its extracted parasitics once the cell is in, and its estimate came
# out up to 0.14 ns early on route-2. So each candidate is judged by the delay that it adds
# from the leaf's input to its registers, which does not depend on the parent net, and the
# leaf's new arrivals are the extracted ones plus that delay. No candidate may take a leaf
# past the latest register, and none may leave the leaf's input slower than 0.3 ns or than it
# was. Leaves that also clock an SRAM are left alone.
set skew_targets {clk_core 0.50 rxclk_i 0.40 rxclk_t 0.40 pclk 0.40}
set skew_cells {clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
set skew_count 0

# register clock pins of a clock, each with its active edge and its leaf (the driver pin of
# its net), and the leaves that clock a macro
proc clock_sinks {clock} {
    set macros [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
    }
    set sinks {}
    set macro_leaves [dict create]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
            set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            if {$driver eq ""} continue
            if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
                dict set macro_leaves [get_full_name $driver] 1
                continue
            }
            lappend sinks [list $pin $edge [get_full_name $driver]]
        }
    }
    return [list $sinks $macro_leaves]
}

# leaves of a clock: driver pin name -> {min max mean count} of its registers' insertion
# delays, each counted from its active edge at the source
proc clock_leaves {clock sinks} {
    set times [dict create]
    foreach sink $sinks {
        lassign $sink pin edge name
        dict lappend times $name [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [$clock time $edge]]}]
    }
    set leaves [dict create]
    dict for {name values} $times {
        set sorted [lsort -real $values]
        dict set leaves $name [list [lindex $sorted 0] [lindex $sorted end] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
    return $leaves
}

proc leaves_spread {leaves} {
    set low 1e9
    set high -1e9
    dict for {name figures} $leaves {
        lassign $figures min max
        set low [expr {min($low, $min)}]
        set high [expr {max($high, $max)}]
    }
    return [list $low $high]
}

proc estimate_sta_nets {nets} {
    foreach net $nets { est::estimate_parasitic_net $net }
}

proc pin_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc pin_slew {pin} {
    return [get_property $pin slew_max]
}

proc balance_clock_leaves {} {
    set fh [open $::env(ECO_REPORT) a]
    dict for {name target} $::skew_targets {
        set clock [get_clocks $name]
        lassign [clock_sinks $clock] sinks macro_leaves
        set leaves [clock_leaves $clock $sinks]
        lassign [leaves_spread $leaves] low latest
        set floor [expr {$latest - $target}]
        set goal [expr {$latest - $target / 2.0}]
        set order [lsort -real -index 1 [lmap {leaf figures} $leaves { list $leaf [lindex $figures 0] }]]
        set added 0
        set left 0

        # every leaf's figures as extracted, moved by the delay added in front of it
        set final $leaves
        foreach entry $order {
            set leaf [lindex $entry 0]
            lassign [dict get $leaves $leaf] min max mean
            if {$min >= $floor} continue
            set inst [get_cells -of_objects [get_pins $leaf]]
            set inputs [lmap pin [get_pins -of_objects $inst -filter "direction == input"] {
                expr {[llength [get_property $pin clocks]] ? $pin : [continue]}
            }]
            if {[dict exists $macro_leaves $leaf] || [llength $inputs] != 1 || $latest - $max < 0.15} {
                puts [format "clock skew %s: %s %.3f-%.3f ns left as it is" $name $leaf $min $max]
                incr left
                continue
            }
            set input [lindex $inputs 0]
            set parent [get_nets -of_objects $input]
            set slew_before [pin_slew $input]
            set own [lmap sink $sinks { expr {[lindex $sink 2] eq $leaf ? $sink : [continue]} }]
            set through_before [expr {$mean - [pin_arrival $input]}]

            # the timer's instance comes back, and the names get a number appended
            set tag [incr ::skew_count]
            set instance [insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $::skew_cells 0] -load_pins [list $input] \
                -buffer_name eco_skew_$tag -net_name eco_skew_net_$tag]
            set buffer [$::block findInst [get_full_name $instance]]
            set buffer_input [get_pins [$buffer getName]/A]
            set new_net [get_nets -of_objects [get_pins [$buffer getName]/X]]
            set best {}
            foreach cell $::skew_cells {
                $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
                estimate_sta_nets [list $parent $new_net]
                set step [expr {[lindex [dict get [clock_leaves $clock $own] $leaf] 2] - [pin_arrival $buffer_input] - $through_before}]
                set slew [pin_slew $input]
                if {$max + $step > $latest || $slew > max($slew_before, 0.3)} continue
                set outside [expr {max(0.0, $floor - $min - $step)}]
                set distance [expr {abs($mean + $step - $goal)}]
                if {$best eq "" || $outside < [lindex $best 2] - 1e-6 ||
                        (abs($outside - [lindex $best 2]) <= 1e-6 && $distance < [lindex $best 3])} {
                    set best [list $cell $step $outside $distance]
                }
            }
            # no candidate fits: the smallest, whose step the figures then show
            if {$best eq ""} {
                set cell [lindex $::skew_cells 0]
                $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
                estimate_sta_nets [list $parent $new_net]
                set step [expr {[lindex [dict get [clock_leaves $clock $own] $leaf] 2] - [pin_arrival $buffer_input] - $through_before}]
                set best [list $cell $step]
            }
            lassign $best cell step
            $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
            estimate_sta_nets [list $parent $new_net]
            dict set final $leaf [list [expr {$min + $step}] [expr {$max + $step}] [expr {$mean + $step}] [llength $own]]
            puts [format "clock skew %s: %s %.3f-%.3f ns, %s in front adds %.3f ns" $name $leaf $min $max $cell $step]
            incr added
        }
        lassign [leaves_spread $final] new_low new_high
        puts [format "clock skew %s: %.3f ns before (latest %.3f), %.3f ns expected after (latest %.3f), target %.2f, %d cells added, %d leaves left" \
            $name [expr {$latest - $low}] $latest [expr {$new_high - $new_low}] $new_high $target $added $left]
        puts $fh [join [list $::env(ECO_LABEL) $::mode skew $name [format %.4f [expr {$latest - $low}]] \
            [format %.4f [expr {$new_high - $new_low}]] $added $left] \t]
    }
    close $fh
}

# SRAM data-out nets over 20 fF on sign-off's parasitics (the Liberty allows 27.6 fF) get a
# new buffer beside the pin. On route-2 one receiver had been replaced by a repair's buffer
# 27 um away, and the route to it ran along the macro's din pins (59 fF).
# Pins over the slew or load limit on sign-off's parasitics, as the timer reports them:
# a dict of pin name to the worst ratio of value to limit. A section that the report leaves
# out, or a violation line that does not parse, stops the session.
proc limit_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set ratios [dict create]
    set section {}
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)\s*$} $line -> section]} continue
        if {![string match {*VIOLATED*} $line]} continue
        if {![regexp {^\s*(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(-[0-9.eE+-]+)\s+\(VIOLATED\)\s*$} \
                $line -> pin limit value slack] || $section eq {} || $limit <= 0} {
            error "limit report line not understood: $line"
        }
        set ratio [expr {double($value) / $limit}]
        if {![dict exists $ratios $pin] || [dict get $ratios $pin] < $ratio} {
            dict set ratios $pin $ratio
        }
    }
    return $ratios
}

# repair_design below works on placement estimates, which see a detoured route as short:
# in eco-3, rebuffer23651 (a buf_2 into 225.5 fF of routed wire, 1.70 ns of slew) and three
# small gates with long routes stayed over the limits through a second round. Sized here
# from sign-off's parasitics instead: each driver of a net with a pin over a limit takes the
# smallest cell of its family (same name but for the drive number) whose drive number is at
# least twice its own times the worst ratio of value to limit on the net. A driver that is
# the largest of its family already (eco-3: nand4_4, o211ai_4 and o41ai_4 into long single
# loads) gets a buffer beside it, sized by the same rule. Ports and macros keep their
# drivers (SRAM outputs are buffered next).
proc buffer_driver {inst cell master need ratio} {
    set inst_name [$inst getName]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
        puts "driver $inst_name ($master) has [llength $outputs] outputs; left to repair_design"
        return 0
    }
    set net [get_nets -of_objects $outputs]
    set size 16
    foreach candidate {4 6 8 12 16} {
        if {$candidate >= $need} { set size $candidate; break }
    }
    set box [$inst getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    # plain characters only: a flop's escaped name (s3_ftype\[6\]$_DFF_PN0_) carried into a
    # net name made sign-off's SPEF unreadable (STA-1670 in trunk-1's second round)
    regsub -all {[^A-Za-z0-9_]} $inst_name _ tag
    if {[llength [get_ports -quiet -of_objects $net]]} {
        puts "driver $inst_name ($master) drives a port; left to repair_design"
        return 0
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_$size -net [get_full_name $net] \
        -location $location -buffer_name eco_load_buffer_$tag -net_name eco_load_net_$tag]
    lappend ::eco_new_buffers $buffer
    puts [format "driver %s (%s, largest of its family): worst ratio to limit %.2f, buf_%d %s beside it" \
        $inst_name $master $ratio $size [get_full_name $buffer]]
    return 1
}

proc size_from_signoff_load {} {
    set violations [limit_violations]
    puts "pins over a slew or load limit on sign-off's parasitics: [dict size $violations]"
    set drivers [dict create]
    set cells [dict create]
    dict for {pin_name ratio} $violations {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq {}} {
            puts "limit pin $pin_name is a port or not found; left to repair_design"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq {}} { error "limit pin $pin_name has no net" }
        set driver {}
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq {}} {
            puts "net [get_full_name $net] of $pin_name has no cell driver; left to repair_design"
            continue
        }
        # by the database's own name, which keeps the escapes that the timer's drops
        # (u_link_i.s3_ftype[6]$_DFF_PN0_ is not found by findInst as the timer prints it)
        set cell [get_cells -of_objects $driver]
        set inst_name [[sta::sta_to_db_inst $cell] getName]
        dict set cells $inst_name $cell
        if {![dict exists $drivers $inst_name] || [dict get $drivers $inst_name] < $ratio} {
            dict set drivers $inst_name $ratio
        }
    }
    set sized 0
    set buffered 0
    dict for {inst_name ratio} $drivers {
        set inst [$::block findInst $inst_name]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
            puts "driver $inst_name ($master) has no drive family; left to repair_design"
            continue
        }
        # a drive number of 0 is the weakest of a family (o21ai_0 is below o21ai_1)
        set strength [expr {$drive == 0 ? 0.5 : $drive}]
        set need [expr {2.0 * $strength * $ratio}]
        set sizes {}
        foreach cell [get_lib_cells -quiet ${family}_*] {
            set name [get_name $cell]
            if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> size]} continue
            set allowed 1
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} { set allowed 0 }
            }
            if {$allowed} { lappend sizes $size }
        }
        set sizes [lsort -integer -unique $sizes]
        set choice [lindex $sizes end]
        foreach size $sizes {
            if {$size > $drive && $size >= $need} { set choice $size; break }
        }
        if {$choice <= $drive} {
            # the largest of its family already: a buffer beside the driver takes the wire
            incr buffered [buffer_driver $inst [dict get $cells $inst_name] $master [expr {min(16, $need)}] $ratio]
            continue
        }
        lappend ::eco_pending_swaps $inst_name ${family}_$choice
        puts [format "driver %s: %s to %s_%d (worst ratio to limit %.2f, drive wanted %.1f)" \
            $inst_name $master $family $choice $ratio $need]
        incr sized
    }
    puts "drivers sized from sign-off's parasitics: $sized; buffered beside the driver: $buffered"
}

# The sizes chosen above, applied once every buffer is in: after a cell swap on a net that a
# SPEF annotates, the next insert_buffer stops with EST-0104 (seen on eco-3's database).
set eco_pending_swaps {}
proc apply_signoff_swaps {} {
    foreach {inst_name master} $::eco_pending_swaps {
        set inst [$::block findInst $inst_name]
        if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
            error "swapping $inst_name to $master failed"
        }
    }
    puts "cells swapped to a larger size: [expr {[llength $::eco_pending_swaps] / 2}]"
}

# The nets of the buffers that the two steps above add get placement estimates once all are
# in: an insert_buffer that follows an estimate of a net that a SPEF annotates stops with
# EST-0104.
set eco_new_buffers {}
proc estimate_new_buffers {} {
    foreach buffer $::eco_new_buffers {
        estimate_sta_nets [get_nets -of_objects [get_pins -of_objects $buffer]]
    }
    puts "nets of [llength $::eco_new_buffers] new buffers estimated"
    puts "pins over a limit on sign-off's parasitics and the new nets' estimates: [dict size [limit_violations]]"
}

proc restore_sram_receivers {} {
    set scene [sta::find_scene slow]
    set count 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {![regexp {^dout[01]} $pin_name]} continue
            set db_net [$iterm getNet]
            if {$db_net eq "NULL" || [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} continue
            set net [get_nets -of_objects [get_pins [$inst getName]/$pin_name]]
            set load [$net capacitance $scene max]
            if {$load <= 20e-15} continue
            regsub -all {[^A-Za-z0-9_]} [$inst getName]_$pin_name _ tag
            set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_full_name $net] \
                -location [sram_pin_site [$inst getBBox] [$iterm getBBox]] \
                -buffer_name eco_sram_receiver_$tag -net_name eco_sram_data_$tag]
            lappend ::eco_new_buffers $buffer
            puts [format "SRAM receiver: %s/%s drove %.1f fF, new buffer %s" [$inst getName] $pin_name \
                [expr {$load * 1e15}] [get_full_name $buffer]]
            incr count
        }
    }
    puts "SRAM receivers added: $count"
}

if {$step eq "repair"} {
    set mode $::env(ECO_MODE)

    # A database that an earlier ECO round filled has full rows, and legalization with the
    # other cells held fails (DPL-0036). Its filler and decap cells go; the route step puts
    # them back.
    set fillers 0
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr fillers
        }
    }
    puts "filler and decap cells removed: $fillers"

    # sign-off's parasitics, read as sign-off reads them: before the SDC, whose port budgets
    # follow the clock arrivals, and again after it
    read_parasitics
    set rerouted 0
    dict for {corner file} $spefs {
        set rerouted [check_annotation $corner $file]
    }
    step_done {parasitics}

    set ::clock_tree_built 1
    read_mode_sdc $mode 0
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    step_done {constraints}

    # Placement estimates give the repair a source for the nets that it changes; the SPEFs
    # then replace them on every net they hold, and nets rerouted by an earlier session are
    # estimated again from their pins.
    estimate_parasitics -placement
    read_parasitics
    set unrouted [unrouted_nets]
    estimate_nets $unrouted
    puts "nets estimated, rerouted by earlier sessions: [llength $unrouted]"
    report_slack before
    step_done {parasitics and timing}

    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        dict set nets_before [$net getName] [net_state $net]
    }

    remove_trunk_rule
    # leaves levelled on sign-off's parasitics, in the first session only, ahead of the
    # repairs that follow the new arrivals
    if {[info exists ::env(ECO_BALANCE)] && $::env(ECO_BALANCE)} {
        balance_clock_leaves
        report_slack skew
        step_done {clock skew}
    }
    # slew and load limits, on the same estimates as the timing repair: antenna diodes that
    # the route stage adds after its last electrical repair hang on long nets (route-2: 352
    # pins over the slew limit)
    size_from_signoff_load
    restore_sram_receivers
    apply_signoff_swaps
    # The swaps leave their nets' parasitics invalid, and repair_design refuses to start
    # on that (EST-0104) unless an estimate has cleared them, as the new buffers' do.
    estimate_parasitics -placement
    read_parasitics
    estimate_nets [unrouted_nets]
    estimate_new_buffers
    repair_on_estimates_cmd repair_design -slew_margin 20 -cap_margin 20
    step_done {repair_design}
    if {$mode in $::env(ECO_SETUP_MODES)} {
        repair_on_estimates -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
            -skip_buffer_removal -max_passes $::env(ECO_MAX_PASSES)
    }
    repair_on_estimates -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 \
        -max_passes $::env(ECO_MAX_PASSES)
    mend_hold $::env(ECO_HOLD_MARGIN)
    step_done {repair}

    # Only new and changed cells move in legalization; the rest stay as routed.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
                [dict get $cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
            lappend changed $name
        }
    }
    check_placement -verbose
    set removed [llength [lmap name [dict keys $cells_before] { if {[$block findInst $name] ne "NULL"} continue; set name }]]
    puts "ECO cells: [llength $changed] added or changed, $removed removed, [llength $locked] held in place"
    step_done {legalization}

    # Wires of the touched nets go, and the global router routes the nets without wires
    # round the routed ones, which it takes as obstructions. The global route stage's
    # capacity adjustments would count the room that those wires take a second time and
    # send the touched nets round the tracker's dense patches: 59,126 um of global route
    # for the 282 nets of rel7's second round against 40,344 um with no adjustment. An
    # incremental route ahead of this one made it stop on an empty vector.
    set changed_cells [dict create]
    foreach name $changed { dict set changed_cells $name 1 }
    set touched 0
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set name [$net getName]
        set state [net_state $net]
        set moved 0
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set moved 1; break }
        }
        if {!$moved && [dict exists $nets_before $name] && [dict get $nets_before $name] eq $state} continue
        incr touched
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "nets touched: $touched, wires removed: $destroyed"
    foreach layer {met1 met2 met3 met4} { set_global_routing_layer_adjustment $layer 0.0 }
    global_route -allow_congestion
    step_done {global route}

    # the mode's slack with the touched nets estimated from their new places; the global
    # route drops the parasitics read so far, so sign-off's go in again first
    read_parasitics
    set unrouted [unrouted_nets]
    estimate_nets $unrouted
    puts "nets without wires: [llength $unrouted]"
    report_slack after
    set fh [open $::env(ECO_REPORT) a]
    puts $fh [join [list $::env(ECO_LABEL) $mode cells [llength $changed] $removed $touched [llength $unrouted]] \t]
    close $fh

    write_db $::env(ECO_OUTPUT)
    step_done {write}
    exit 0
}

if {$step ne "route"} {
    error "ECO_STEP must be repair or route, not $step"
}

# Route step: the nets without wires have guides from the repair sessions' global routes.
remove_fillers
set unrouted [unrouted_nets]
set unguided [lmap net $unrouted { if {[llength [$net getGuides]]} continue; $net getName }]
puts "nets to route: [llength $unrouted]"
if {[llength $unguided]} {
    puts "nets without wires or guides: [join [lrange $unguided 0 19] { }]"
    error "[llength $unguided] nets have neither wires nor global-route guides"
}
step_done {checks}

# Each mode's slack as the repair sessions left it (ECO_REPORT): no mode may end worse than
# it started where it started below zero, nor below zero where it started above.
set first {}
set last {}
set fh [open $::env(ECO_REPORT)]
foreach line [split [string trim [read $fh]] \n] {
    lassign [split $line \t] label mode stage corner setup_wns setup_tns hold_wns hold_tns
    if {$stage ni {before after}} continue
    if {![dict exists $first $mode,$corner]} { dict set first $mode,$corner [list $setup_wns $hold_wns] }
    dict set last $mode,$corner [list $setup_wns $hold_wns]
}
close $fh
set worse {}
dict for {key start} $first {
    lassign $start setup_start hold_start
    lassign [dict get $last $key] setup_end hold_end
    puts [format "ECO %-18s setup %7.3f -> %7.3f, hold %7.3f -> %7.3f ns" $key $setup_start $setup_end $hold_start $hold_end]
    if {$setup_end < min($setup_start, 0.0) - 0.001} { lappend worse "$key setup" }
}
if {$::env(ECO_PASS_CHANGED) > 0} {
    puts "WARNING: the last repair pass still changed $::env(ECO_PASS_CHANGED) cells; modes timed before them were not timed again"
}
if {[llength $worse]} {
    error "the ECO left setup worse than it found it: [join $worse {, }]"
}

# Detailed route: the router keeps the routed nets and routes the rest, as in route.tcl.
# On a routed database a pass can stop with DRT-1231 at a pin that crosses the edge of the
# router's window by a sliver while all its access points lie on the other side and the
# net's old wires pass through the window. On layout1 three RESET_B pins did so in the first
# pass with no ECO change at all. The wires of such pins' nets go, the database is written to
# ECO_RESTART and the session ends with status 3, for the Makefile to start the step again
# from there: a second detailed_route in the session that the error stopped kept about 3,100
# shorts against wires that it could not take up (59 on route-2), where a fresh session
# routed the same database clean.
proc route_or_restart {args} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} error options]
    set text [utl::teeStringEnd]
    if {!$failed} return
    set nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} continue
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    if {![dict size $nets]} { return -options $options $error }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "detailed route stopped at DRT-1231: wires of [dict size $nets] nets removed ([join [dict keys $nets] { }]); starting again from $::env(ECO_RESTART)"
    write_db $::env(ECO_RESTART)
    exit 3
}

proc drc_count {report} {
    if {![file exists $report]} { return 0 }
    set fh [open $report]
    set count [regexp -all -line {^violation type} [read $fh]]
    close $fh
    return $count
}

# The repair sessions took the trunk rule off for their incremental global routes. It goes
# back on every net between tree drivers, the leaf levelling's new ones too, and the
# detailed router routes those still without wires at the rule's width. A net that a start
# left open at the rule goes without it: routefix-1 and -3 on rel8 laid such a trunk again
# at the rule from scratch, alone or with its neighbours cleared, and it stayed open at the
# same pin. The nets are listed, and the clock report fails on them.
assign_trunk_rule
set unruled_file $build/eco/unruled_trunks.txt
set unruled {}
if {[file exists $unruled_file]} {
    set fh [open $unruled_file]
    set unruled [split [string trim [read $fh]] "\n"]
    close $fh
}
foreach name $unruled {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "unruled trunk $name is not in the database" }
    $net setNonDefaultRule NULL
}
puts "nets between tree drivers without the trunk rule after an open at it: [llength $unruled]"

# Every net between tree drivers is routed again from its guides, at every start. Where the
# detailed router ripped up part of such a net's old wire under the rule and routed it
# again, it left the new part short of the old one without a violation: 121 opens in
# spares-3's first round, and 125 in rel8's fifth start, which had kept the trunks of the
# starts before it.
set trunk_nets [clock_trunk_nets]
set unguided [lmap net $trunk_nets { if {[llength [$net getGuides]]} continue; $net getName }]
if {[llength $unguided]} {
    error "[llength $unguided] nets between tree drivers have no global-route guides: [join [lrange $unguided 0 9] { }]"
}
set destroyed 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "nets between tree drivers routed again from their guides: $destroyed of [llength $trunk_nets]"
step_done {trunk wires}

set drc_report $build/reports/5_3_eco_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -or_seed 1 -verbose 1]
route_or_restart {*}$route_args
step_done {detailed_route}

# Rerouted long nets can break antenna rules again. Their diodes keep the tie cells'
# padding, which the detailed placer inside repair_antennas takes from this session.
# One repair iteration a round: on a detailed route the repair's own further iterations
# route the diodes' nets globally, and that route can stop at GRT-0232 on congestion.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    route_or_restart {*}$route_args
    incr rounds
    step_done "antenna round $rounds"
}
check_antennas -report_file $build/reports/5_3_eco_antennas.rpt

if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}

# Every pin of the nets between tree drivers on its wire. Nets that the router left open go
# without wires to a new start, as after DRT-1231, which routes them from their guides.
set open [trunk_open_nets [clock_trunk_nets]]
puts "nets between tree drivers with a pin off their wire: [llength $open]"
if {[llength $open]} {
    puts "open: [join [lrange $open 0 9] {; }]"
    set fh [open $unruled_file a]
    foreach item $open {
        set name [lindex $item 0]
        if {$name in $unruled} {
            close $fh
            error "net $name between tree drivers is open without the trunk rule too"
        }
        puts $fh $name
    }
    close $fh
    puts "open nets between tree drivers go without the trunk rule; starting again from $::env(ECO_RESTART)"
    write_db $::env(ECO_RESTART)
    exit 3
}
set drc_count [drc_count $drc_report]
puts "routing violations: $drc_count"
if {$drc_count} {
    error "$drc_count routing violations after the ECO; see $drc_report"
}

# fill as the finishing stage does it; that stage then finds the rows full. The tie
# padding comes off first: filler cells may abut a tie cell, and the placement check
# would count each of them against the padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set fillers [lmap size {12 8 6 4 3} { string cat sky130_fd_sc_hd__decap_ $size }]
lappend fillers sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins
step_done {fill and checks}

write_db $::env(ECO_OUTPUT)
