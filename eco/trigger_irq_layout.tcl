# Trigger interrupt of release 1.3, built from spare cells into a routed database by metal only
source flow/common.tcl
source flow/clock_trunk.tcl

set step $::env(ECO_IRQ_STEP)
load_checkpoint $::env(ECO_IRQ_INPUT)
set block [ord::get_db_block]
set output $::env(ECO_IRQ_OUTPUT)
file mkdir $output
set report [open $output/report.txt [expr {$step eq "edit" ? "w" : "a"}]]
set failures 0

proc note {text} {
    puts $text
    puts $::report $text
}

proc verdict {ok name detail} {
    note [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {inst point} {
    lassign [centre $inst] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# cell function without kit prefix and drive (o21ai_2 -> o21ai)
proc family {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

# a register's name as the RTL gives it, without escapes or the synthesis suffix
proc plain {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} name
    return $name
}

# Timing repair swaps clock and plain inverters and buffers (clkinv_1 to inv_4 in
# spares-3's first ECO round), so they count as one function.
proc same_function {inst kind} {
    regsub {^clk(inv|buf)$} [family $inst] {\1} own
    regsub {^clk(inv|buf)$} $kind {\1} wanted
    return [expr {$own eq $wanted}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# A net and the nets that cells of the given kinds take it on to. With buffers and
# delay cells, a branch that a placement or repair buffer split off counts as the net
# itself.
proc branches_through {net kinds} {
    set found [list $net]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            if {[$iterm isOutputSignal] || ![regexp $kinds [family [$iterm getInst]]]} continue
            set next [[[$iterm getInst] getFirstOutput] getNet]
            if {$next ne "NULL" && $next ni $found} { lappend found $next }
        }
    }
    return $found
}

proc branches {net} {
    return [branches_through $net {^(buf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$}]
}

# Spares: the first free one of a kind in a group, with every input still on one of
# its group's ties and every output open
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
        dict lappend spares "$group $kind" [list $index $inst]
    }
}
set taken {}
proc take_spare {group kind} {
    if {![dict exists $::spares "$group $kind"]} { error "trigger irq ECO: no $kind spare in group $group" }
    foreach item [lsort -integer -index 0 [dict get $::spares "$group $kind"]] {
        set inst [lindex $item 1]
        if {$inst in $::taken} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] || $kind eq "diode"} {
                if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set free 0 }
            } elseif {$net eq "NULL" || ![string match spare_${group}_* [$net getName]]} {
                set free 0
            }
        }
        if {!$free} continue
        lappend ::taken $inst
        $inst setDoNotTouch 0
        return $inst
    }
    error "trigger irq ECO: no free $kind spare left in group $group"
}

# Pins onto nets. A tie net keeps its dont_touch for the spares still on it. Every
# net that loses or gains a pin is rerouted.
set touched [dict create]
proc wire {inst args} {
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "trigger irq ECO: [$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
            dict set ::touched [$old getName] $old
        }
        $iterm connect $net
        dict set ::touched [$net getName] $net
    }
}

set new_nets {}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "trigger irq ECO: net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    return $net
}

# wires of the given nets go, and the global router, started incrementally before
# the edits, routes them again
proc reroute {nets} {
    set removed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    global_route -end_incremental -allow_congestion
    return $removed
}

# Scan chains as stitched: from each scan input, every scan flop whose SCD the last
# one's Q reaches (through repair buffers), up to the scan output
proc chain_flops {index} {
    set flops {}
    set net [[$::block findBTerm scan_in\[$index\]] getNet]
    while 1 {
        set next {}
        set ends 0
        foreach branch [branches $net] {
            foreach iterm [$branch getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
            }
            foreach bterm [$branch getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} { set ends 1 }
            }
        }
        if {[llength $next] > 1} { error "trigger irq ECO: chain $index forks after [llength $flops] flops" }
        if {![llength $next]} {
            if {!$ends} { error "trigger irq ECO: chain $index stops after [llength $flops] flops short of its scan output" }
            return $flops
        }
        if {[lindex $next 0] in $flops} { error "trigger irq ECO: chain $index loops" }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm Q] getNet]
    }
}

# Edit step: nets and spares found, spares wired, the touched nets routed globally
if {$step eq "edit"} {
    puts $report "base database: $::env(ECO_IRQ_INPUT)"

    # the flow's tie padding, under which the route stage's diodes were placed
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set placement_before [expr {[catch {check_placement -verbose -report_file_name $output/placement_base.rpt} message] ?
        "failed ($message, see placement_base.rpt)" : "passed"}]
    step_done {placement check of the base}

    # Registers by RTL name, once. Net names of the synthesis move when a repair buffers a
    # net, so every net below is found from a register or from a pin of a named cell.
    set registers [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential]} { dict set registers [plain [$inst getName]] $inst }
    }

    proc register {name} {
        if {![dict exists $::registers $name]} { error "trigger irq ECO: register $name not found" }
        return [dict get $::registers $name]
    }

    # Of the given nets, the one with a load pin (matching the pattern) nearest the point
    proc nearest_net {nets point {pins *}} {
        set best ""
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![string match $pins [[$iterm getMTerm] getName]]} continue
                set gap [distance [$iterm getInst] $point]
                if {$best eq "" || $gap < $best} {
                    set best $gap
                    set nearest $net
                }
            }
        }
        if {$best eq ""} { error "trigger irq ECO: no load pin $pins on [lmap net $nets {$net getName}]" }
        return $nearest
    }

    # The output net of a named cell of the expected function, whose inputs come from the
    # named registers or nets; the synthesis net number only where the cell is gone.
    set found_nets {}
    proc cell_output {what cell kind number {sources {}}} {
        set inst [$::block findInst $cell]
        set how "$cell/Y"
        if {$inst ne "NULL" && [same_function $inst $kind]} {
            set net [[$inst getFirstOutput] getNet]
        } else {
            set seen [expr {$inst eq "NULL" ? "no cell $cell" : "$cell is a [family $inst]"}]
            set net [$::block findNet $number]
            if {$net eq "NULL" || [set inst [driver_of $net]] eq "NULL" || ![same_function $inst $kind]} {
                error "trigger irq ECO: $what not found: $seen, not a $kind, and no net $number driven by a $kind"
            }
            set how "net $number ([$inst getName])"
        }
        foreach source $sources {
            set seen 0
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {![$iterm isInputSignal] || $input eq "NULL"} continue
                set origin [driver_of $input]
                while {$origin ne "NULL" && [regexp {^(buf|clkbuf)$} [family $origin]]} {
                    set origin [driver_of [[$origin findITerm A] getNet]]
                }
                if {[string match *$source* [plain [$input getName]]] ||
                        ($origin ne "NULL" && [string match *$source* [plain [$origin getName]]])} { set seen 1 }
            }
            if {!$seen} { error "trigger irq ECO: $what: [$inst getName] has no input from $source" }
        }
        lappend ::found_nets [list $what $number [$net getName] $how]
        return $net
    }

    proc register_output {what name number} {
        set net [[[register $name] findITerm Q] getNet]
        if {$net eq "NULL"} { error "trigger irq ECO: $what: $name drives no net" }
        lappend ::found_nets [list $what $number [$net getName] "$name/Q"]
        return $net
    }

    # the branch that a named buffer takes off a net, else the nearest branch
    proc named_branch {what net buffer point} {
        set inst [$::block findInst $buffer]
        if {$inst ne "NULL" && [[$inst findITerm A] getNet] in [branches $net]} {
            set branch [[$inst getFirstOutput] getNet]
            set how "branch of $buffer"
        } else {
            set branch [nearest_net [branches $net] $point]
            set how "$buffer gone, nearest branch"
        }
        lappend ::found_nets [list "$what, branch" [$net getName] [$branch getName] $how]
        return $branch
    }

    proc near_branch {what net point} {
        set branch [nearest_net [branches $net] $point]
        if {$branch ne $net} {
            lappend ::found_nets [list "$what, branch" [$net getName] [$branch getName] "nearest branch"]
        }
        return $branch
    }

    # A pin that the change takes over must sit on the net or one of its branches.
    proc load_pin {what cell pin net} {
        set inst [$::block findInst $cell]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
            error "trigger irq ECO: $what: no pin $cell/$pin"
        }
        if {[$iterm getNet] ni [branches $net]} {
            error "trigger irq ECO: $what: $cell/$pin is on [[$iterm getNet] getName], not on [$net getName] or a branch of it"
        }
        return $iterm
    }

    # spare groups, from the cells' placement
    set group_centres [dict create]
    foreach group {band090 band101 status apb band091} {
        set members {}
        foreach inst [$block getInsts] {
            if {[string match spare_${group}_* [$inst getName]]} { lappend members [centre $inst] }
        }
        if {![llength $members]} { error "trigger irq ECO: no spare group $group" }
        dict set group_centres $group [list \
            [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]]
    }
    proc at {group} { return [dict get $::group_centres $group] }

    # nets of the frozen netlist
    set seen_fired [register_output "fire status seen on pclk" u_apb.u_status_sync.dst_data\[3\] u_apb.status_seen\[3\]]
    set status_arriving_low [cell_output "status word arriving, low" _70653_ xnor2 _33885_ \
        {u_status_sync.acknowledge u_status_sync.request_seen}]
    set core_in_reset [cell_output "status crossing cleared" _67964_ inv _32236_]
    set write_now_low [cell_output "write_now inverted" _66162_ clkinv _30498_]
    set ctrl_write_low [cell_output "CTRL write, low" _66154_ nand2 _30492_]
    set ctrl_decode [cell_output "CTRL address decode" _66055_ nor2 _30402_]
    set status_decode [cell_output "STATUS address decode" _66052_ nor2 _30399_]
    set core_seen_ready [register_output "core seen ready" u_apb.u_ready_sync.q u_apb.core_seen_ready]
    set queue_term_low [cell_output "event queue term, low" _66074_ nand2 _30418_ {u_apb.irq_enable}]
    set read2_low [cell_output "read data bit 2, low" _66903_ o21ai _31216_]
    set read6_low [cell_output "read data bit 6, low" _67070_ o41ai _31379_]
    set fired [register_output "fire status, core side" u_trigger.fired fired]
    set status_idle [cell_output "status source idle" _70673_ xnor2 _33901_ \
        {u_status_sync.request u_status_sync.returned}]
    set arm_low [cell_output "arm taking effect, low" _35812_ nand3 _04112_ {control_arm control_update}]
    set apb_reset_core [cell_output "APB reset in the core domain" _35817_ clkinv _04116_]

    # the ctrl write enable must reach the enables of ctrl_sata and irq_enable
    foreach name {u_apb.ctrl_sata u_apb.irq_enable} {
        set reached 0
        foreach iterm [$ctrl_write_low getITerms] {
            set next [[$iterm getInst] getFirstOutput]
            if {[$iterm isOutputSignal] || $next eq "NULL" || [$next getNet] eq "NULL"} continue
            foreach load [[$next getNet] getITerms] {
                if {[plain [[$load getInst] getName]] eq $name} { set reached 1 }
            }
        }
        if {!$reached} { error "trigger irq ECO: [$ctrl_write_low getName] does not enable $name" }
    }

    # branches that the plan names, and the nearest ones elsewhere
    set status_decode_read [named_branch "STATUS address decode" $status_decode place17972 [at band090]]
    set ready_far [named_branch "core seen ready" $core_seen_ready place21606 [at apb]]
    set queue_term_near [near_branch "event queue term, low" $queue_term_low [at apb]]
    set irq_d [load_pin "D of the apb_irq flip-flop" [[register u_apb.apb_irq] getName] D [cell_output \
        "D of the apb_irq flip-flop" _66075_ inv _02029_]]
    if {[$block findInst place16063] ne "NULL"} {
        set read2_pin [load_pin "read data bit 2, low" place16063 A $read2_low]
    } else {
        set read2_pin [load_pin "read data bit 2, low" _66905_ A2 $read2_low]
    }
    if {[$block findInst place16059] ne "NULL"} {
        set read6_pin [load_pin "read data bit 6, low" place16059 A $read6_low]
    } else {
        set read6_pin [load_pin "read data bit 6, low" _67072_ A2 $read6_low]
    }
    set word_fired_pins [list [load_pin "fire status, core side" _70666_ A $fired] [load_pin "fire status, core side" _70676_ B $fired]]

    # Clock leaves: nets reached from the root through buffers and pairs of inverters,
    # which clock registers on the rising edge. Nets behind a clock gate are left out, and
    # so are the trunks between tree drivers, which keep their rule.
    proc clock_leaves {root} {
        set queue [list [list $root 0]]
        set seen [dict create]
        set leaves {}
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net inverted
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set clocked 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set kind [family $inst]
                if {[regexp {^(buf|clkbuf|clkdlybuf4s[0-9]+|inv|clkinv)$} $kind]} {
                    set next [[$inst getFirstOutput] getNet]
                    if {$next ne "NULL"} { lappend queue [list $next [expr {[string match *inv $kind] ? !$inverted : $inverted}]] }
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && ![string match *dlclkp $kind]} {
                    set clocked 1
                }
            }
            if {$clocked && !$inverted} { lappend leaves $net }
        }
        if {![llength $leaves]} { error "trigger irq ECO: no clock leaves below [$root getName]" }
        return $leaves
    }

    set pclk_leaves [clock_leaves [[$block findBTerm pclk] getNet]]
    set core_clock_root [$block findInst u_clock_mux.u_or]
    if {$core_clock_root eq "NULL"} { error "trigger irq ECO: no core clock mux output u_clock_mux.u_or" }
    set core_leaves [clock_leaves [[$core_clock_root getFirstOutput] getNet]]
    note "clock leaves: [llength $pclk_leaves] on pclk, [llength $core_leaves] on the core clock"

    # resets and scan enable by name, checked against a register of the domain
    proc reset_root {name register} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { error "trigger irq ECO: no reset net $name" }
        set pin [[register $register] findITerm RESET_B]
        if {[$pin getNet] ni [branches $net]} {
            error "trigger irq ECO: $register is not reset by $name"
        }
        return $net
    }
    set apb_reset [reset_root u_apb.apb_rst_n u_apb.irq_enable]
    set core_reset [reset_root rst_core_n u_trigger.fired]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set pwdata2 [[$block findBTerm apb_pwdata\[2\]] getNet]
    set pwdata6 [[$block findBTerm apb_pwdata\[6\]] getNet]

    # A new flop goes between the two neighbours nearest to it on the given chains, which
    # must be of its clock: it takes the later one's scan input net, and its own Q becomes
    # that one's scan input.
    proc join_chain {flop indices domain} {
        set point [centre $flop]
        set best ""
        foreach index $indices {
            set flops [chain_flops $index]
            for {set i 1} {$i < [llength $flops]} {incr i} {
                # falling-edge flops lead their chains and stay there
                if {[[lindex $flops [expr {$i - 1}]] findITerm CLK] eq "NULL"} continue
                set cost [expr {[distance [lindex $flops [expr {$i - 1}]] $point] + [distance [lindex $flops $i] $point]}]
                if {$best eq "" || $cost < $best} {
                    set best $cost
                    set chain $index
                    set before [lindex $flops [expr {$i - 1}]]
                    set after [lindex $flops $i]
                }
            }
        }
        foreach inst [list $before $after] {
            if {[[$inst findITerm CLK] getNet] ni $domain} {
                error "trigger irq ECO: chain $chain at [$inst getName] is not on the clock of [$flop getName]"
            }
        }
        wire $flop SCD [[$after findITerm SCD] getNet]
        wire $after SCD [[$flop findITerm Q] getNet]
        note [format "scan: %s joins chain %d between %s and %s (links %.0f um)" \
            [$flop getName] $chain [$before getName] [$after getName] $best]
    }

    # core chains and the pclk chain, as the scan stage numbers them
    set core_chains {0 1 2 3}
    set pclk_chain 6
    set domain_kinds {^(buf|clkbuf|clkdlybuf4s[0-9]+|inv|clkinv|sdlclkp|dlclkp)$}
    set pclk_domain [branches_through [[$block findBTerm pclk] getNet] $domain_kinds]
    set core_domain [branches_through [[$core_clock_root getFirstOutput] getNet] $domain_kinds]

    # Editing from here on; the global router follows the changes from its start call.
    # The trunk rule comes off while it routes incrementally (GRT-0183) and goes back on
    # ahead of the detailed route.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3-met4 0.1
    remove_trunk_rule
    global_route -start_incremental
    step_done {setup}

    # flip-flops, named as in the patched netlist
    set flops [dict create]
    foreach {group name net} {
        band101 {u_apb.irq_trigger$_DFFE_PN0P_} u_apb.irq_trigger
        status {u_apb.u_status_sync.dst_update$_DFF_PN0_} u_apb.status_update
        status {u_apb.fire_clear_seen$_DFFE_PN0P_} u_apb.fire_clear_seen
        status {u_apb.trigger_pending$_DFFE_PN0P_} u_apb.trigger_pending
        band091 {u_apb.arm_unreported$_DFFE_PN0P_} u_apb.arm_unreported
    } {
        set flop [take_spare $group sdfrtp]
        note "spare [$flop getName] becomes $name"
        $flop rename $name
        wire $flop Q [new_net $net]
        dict set flops [plain $name] $flop
    }
    set irq_trigger [dict get $flops u_apb.irq_trigger]
    set status_update [dict get $flops u_apb.u_status_sync.dst_update]
    set fire_clear_seen [dict get $flops u_apb.fire_clear_seen]
    set trigger_pending [dict get $flops u_apb.trigger_pending]
    set arm_unreported [dict get $flops u_apb.arm_unreported]
    proc q {flop} { return [[$flop findITerm Q] getNet] }

    # clock, reset and scan enable from the nearest branch
    foreach flop [list $irq_trigger $status_update $fire_clear_seen $trigger_pending $arm_unreported] {
        set point [centre $flop]
        if {$flop eq $arm_unreported} {
            wire $flop CLK [nearest_net $core_leaves $point CLK] RESET_B [nearest_net [branches $core_reset] $point RESET_B]
        } else {
            wire $flop CLK [nearest_net $pclk_leaves $point CLK] RESET_B [nearest_net [branches $apb_reset] $point RESET_B]
        }
        wire $flop SCE [nearest_net [branches $scan_enable] $point SCE]
        note "[plain [$flop getName]]: clock [[[$flop findITerm CLK] getNet] getName], reset [[[$flop findITerm RESET_B] getNet] getName], scan enable [[[$flop findITerm SCE] getNet] getName]"
    }

    # register outputs over long distances, through their group's buffer
    set buffer [take_spare band101 buf]
    wire $buffer A [q $irq_trigger] X [set irq_trigger_far [new_net eco_irq_trigger_far]]
    set buffer [take_spare status buf]
    wire $buffer A [q $trigger_pending] X [set pending_far [new_net eco_irq_pending_far]]

    # read data bit 6: STATUS.trigger_pending
    set inverter [take_spare band090 inv]
    wire $inverter A $read6_low Y [set read6_high [new_net eco_irq_read6_high]]
    set gate [take_spare band090 a21oi]
    wire $gate A1 $status_decode_read A2 $pending_far B1 $read6_high
    wire [$read6_pin getInst] [[$read6_pin getMTerm] getName] [set read6 [new_net eco_irq_read6_low]]
    wire $gate Y $read6

    # Read data bit 2: CTRL.irq_trigger. The CTRL decode is made again in band090 from the
    # inputs of its NOR2, since that NOR2 took 1.00 ns of slew when it drove the 120 um to
    # band090 itself (irq-layout-2). The multiplexer's A0 stays on its group's low tie,
    # which is the value read while the field is selected and set.
    set decode_gate [driver_of $ctrl_decode]
    set decode_inputs {}
    foreach pin {A B} {
        set net [[$decode_gate findITerm $pin] getNet]
        if {$net eq "NULL"} { error "trigger irq ECO: CTRL address decode: [$decode_gate getName]/$pin is open" }
        lappend decode_inputs [near_branch "CTRL address decode, input $pin" $net [at band090]]
    }
    set gate [take_spare band090 nor2]
    wire $gate A [lindex $decode_inputs 0] B [lindex $decode_inputs 1] Y [set ctrl_decode_near [new_net eco_irq_ctrl_decode]]
    set gate [take_spare band090 nand2]
    wire $gate A $ctrl_decode_near B $irq_trigger_far Y [set read2_select [new_net eco_irq_read2_select]]
    set multiplexer [take_spare band090 mux2]
    wire [$read2_pin getInst] [[$read2_pin getMTerm] getName] [set read2 [new_net eco_irq_read2_low]]
    wire $multiplexer A1 $read2_low S $read2_select X $read2

    # CTRL.irq_trigger written
    set multiplexer [take_spare band101 mux2]
    wire $multiplexer A0 [near_branch "apb_pwdata\[2\]" $pwdata2 [at band101]] A1 [q $irq_trigger] \
        S [near_branch "CTRL write, low" $ctrl_write_low [at band101]] X [set trigger_next [new_net eco_irq_trigger_next]]
    wire $irq_trigger D $trigger_next

    # STATUS bit 6 written with 1: h = !(trigger_pending & !clear)
    set gate [take_spare band101 nand2]
    wire $gate A [near_branch "STATUS address decode" $status_decode [at band101]] \
        B [near_branch "apb_pwdata\[6\]" $pwdata6 [at band101]] Y [set clear_low [new_net eco_irq_clear_low]]
    set gate [take_spare band101 o21ai]
    wire $gate A1 [near_branch "write_now inverted" $write_now_low [at band101]] A2 $clear_low B1 [q $trigger_pending] \
        Y [set pending_kept_low [new_net eco_irq_pending_kept_low]]

    # status word arrival, the last word's fire status and the pending bit
    set gate [take_spare status nor2]
    wire $gate A [near_branch "status word arriving, low" $status_arriving_low [at status]] \
        B [near_branch "status crossing cleared" $core_in_reset [at status]] Y [set update_next [new_net eco_irq_update_next]]
    wire $status_update D $update_next
    set seen_fired_near [near_branch "fire status seen on pclk" $seen_fired [at status]]
    set gate [take_spare status nor2]
    wire $gate A [q $status_update] B [q $fire_clear_seen] Y [set quiet [new_net eco_irq_update_or_clear_seen_low]]
    set gate [take_spare status a21oi]
    wire $gate A1 [q $status_update] A2 $seen_fired_near B1 $quiet Y [set clear_seen_next [new_net eco_irq_clear_seen_next]]
    wire $fire_clear_seen D $clear_seen_next
    set gate [take_spare status nand2]
    wire $gate A [q $status_update] B $seen_fired_near Y [set fire_low [new_net eco_irq_fired_seen_low]]
    set inverter [take_spare status inv]
    wire $inverter A [q $fire_clear_seen] Y [set clear_seen_low [new_net eco_irq_clear_seen_low]]
    set gate [take_spare status o21ai]
    wire $gate A1 $fire_low A2 $clear_seen_low B1 $pending_kept_low Y [set pending_next [new_net eco_irq_pending_next]]
    wire $trigger_pending D $pending_next

    # apb_irq: the trigger term beside the event queue's, in place of inverter _66075_,
    # which stays without a load
    set gate [take_spare apb nand2]
    wire $gate A $irq_trigger_far B $pending_far Y [set enabled_low [new_net eco_irq_enabled_pending_low]]
    set inverter [take_spare apb inv]
    wire $inverter A $ready_far Y [set not_ready [new_net eco_irq_not_ready]]
    set gate [take_spare apb o21ai]
    wire $gate A1 $enabled_low A2 $not_ready B1 $queue_term_near Y [set irq_next [new_net eco_irq_irq_next]]
    wire [$irq_d getInst] D $irq_next

    # Core side: the word's fire status is masked from an arm until the status loop is
    # idle. The multiplexer's A1 stays on its group's low tie.
    set multiplexer [take_spare band091 mux2]
    wire $multiplexer A0 [near_branch "fire status, core side" $fired [at band091]] S [q $arm_unreported] \
        X [set word_fired [new_net eco_irq_word_fired]]
    foreach pin $word_fired_pins {
        wire [$pin getInst] [[$pin getMTerm] getName] $word_fired
    }

    # The idle term is inverted in the status group beside its XNOR2, so that an inv_2
    # drives the 120 um to band091 and the XNOR2 keeps its short net.
    set inverter [take_spare status inv]
    wire $inverter A [near_branch "status source idle" $status_idle [at status]] Y [set busy [new_net eco_irq_status_busy]]
    set gate [take_spare band091 nand2]
    wire $gate A [q $arm_unreported] B $busy Y [set arm_kept_low [new_net eco_irq_arm_kept_low]]
    set gate [take_spare band091 o21ai]
    wire $gate A1 [near_branch "APB reset in the core domain" $apb_reset_core [at band091]] A2 $arm_kept_low \
        B1 [near_branch "arm taking effect, low" $arm_low [at band091]] Y [set arm_next [new_net eco_irq_arm_next]]
    wire $arm_unreported D $arm_next

    # scan chains, by their SI and SO nets only
    foreach flop [list $irq_trigger $status_update $fire_clear_seen $trigger_pending] {
        join_chain $flop $pclk_chain $pclk_domain
    }
    join_chain $arm_unreported $core_chains $core_domain
    step_done {edits}

    # Spare outputs that the change leaves open would be floating nets: none may remain.
    foreach inst $taken {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { error "trigger irq ECO: [$inst getName] output left open" }
        }
    }

    # Cells whose output the change leaves without a load (inverter _66075_ is planned so)
    foreach net [dict values $touched] {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] &&
                ![string match spare_* [$driver getName]]} {
            note "[$driver getName] ([family $driver]) is left without a load on [$net getName]"
        }
    }

    # wires of the touched nets go, and the global router routes them again
    set removed [reroute [dict values $touched]]
    note "nets touched: [dict size $touched] ([llength $new_nets] new), wires removed: $removed"
    set unguided [lmap net [dict values $touched] {
        expr {[llength [$net getITerms]] > 1 && ![llength [$net getGuides]] ? [$net getName] : [continue]}
    }]
    if {[llength $unguided]} { error "trigger irq ECO: touched nets without global routes: [lrange $unguided 0 9]" }
    step_done {global route}

    note "nets of the frozen netlist (function, synthesis name, net used, found by):"
    foreach item $found_nets {
        note [format "  %-36s %-24s %-24s %s" {*}$item]
    }
    note "spares used: [join [lmap inst $taken {$inst getName}] {, }]"

    # what the route step needs from this one
    set fh [open $output/edited.tcl w]
    puts $fh [list set touched_names [dict keys $touched]]
    puts $fh [list set new_net_names [lmap net $new_nets {$net getName}]]
    puts $fh [list set placement_before $placement_before]
    close $fh
    close $report
    write_db $output/edited.odb
    exit 0
}

# Route step: detailed route, antenna diodes from the spares, checks and outputs. It may
# end with status 3 and a database to start again from, which make then runs again.
if {$step ne "route"} {
    error "ECO_IRQ_STEP must be edit or route, not $step"
}

source $output/edited.tcl
set touched [dict create]
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trigger irq ECO: touched net $name is gone" }
    dict set touched $name $net
}
set new_nets [lmap name $new_net_names {$block findNet $name}]

# On a routed database a detailed route can stop with DRT-1231 at a pin that crosses the
# edge of the router's window while the net's old wires pass through it (flow/eco.tcl).
# The wires of such pins' nets go, the database is written to ECO_IRQ_RESTART and the
# session ends with status 3, for make to start the step again from there: a second
# detailed route in the stopped session leaves shorts that it cannot take up.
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
    note "detailed route stopped at DRT-1231: wires of [dict size $nets] nets removed ([join [dict keys $nets] { }]); starting again"
    close $::report
    write_db $::env(ECO_IRQ_RESTART)
    exit 3
}

# Detailed route keeps every net with wires and routes the rest, the rule's trunks at
# the rule's width.
assign_trunk_rule
set drc_report $output/route_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -or_seed 1 -verbose 1]
route_or_restart {*}$route_args
step_done {detailed_route}

# A new wire that breaks the antenna rule gets a spare diode of the group nearest the
# gates that the report names (all the net's gates if it names none), connected by metal,
# since repair_antennas would add a cell.
set spare_groups [dict create]
dict for {key items} $spares {
    lassign $key group kind
    if {$kind eq "diode"} { dict set spare_groups $group [lmap item $items { centre [lindex $item 1] }] }
}
set rounds 0
while 1 {
    set violations [check_antennas -report_file $output/antennas.rpt]
    if {!$violations || $rounds == 3} break
    incr rounds
    # violated nets, each with the gates that the report names under it
    set fh [open $output/antennas.rpt]
    set nets {}
    set gates [dict create]
    foreach line [split [read $fh] \n] {
        if {[regexp {^Net\s*[-:]\s*(\S+)} $line -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "trigger irq ECO: the antenna report names an unknown net $name" }
            if {[check_antennas -net $name]} { lappend nets $net }
        } elseif {[regexp {^\s+Pin:\s+(\S+)/[^/\s]+\s} $line -> inst_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
            dict lappend gates $name $inst
        }
    }
    close $fh
    if {![llength $nets]} { error "trigger irq ECO: $violations antenna violations, but no violated net in the report" }
    remove_trunk_rule
    global_route -start_incremental
    foreach net $nets {
        if {[dict exists $gates [$net getName]]} {
            set violated [dict get $gates [$net getName]]
        } else {
            set violated [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        }
        set order {}
        dict for {group points} $spare_groups {
            set best ""
            foreach point $points {
                foreach gate $violated {
                    set gap [distance $gate $point]
                    if {$best eq "" || $gap < $best} { set best $gap }
                }
            }
            lappend order [list $best $group]
        }
        set diode ""
        foreach item [lsort -real -index 0 $order] {
            if {![catch {take_spare [lindex $item 1] diode} diode]} break
            set diode ""
        }
        if {$diode eq ""} { error "trigger irq ECO: no free spare diode for [$net getName]" }
        set changed [dict exists $touched [$net getName]]
        wire $diode DIODE $net
        note "antenna round $rounds: [$net getName] ([expr {$changed ? "touched" : "not touched"}] by the change) gets [$diode getName]"
    }
    reroute $nets
    assign_trunk_rule
    route_or_restart {*}$route_args
    step_done "antenna round $rounds"
}

# checks of the routed result
set drc_count 0
if {[file exists $drc_report]} {
    set fh [open $drc_report]
    set drc_count [regexp -all -line {^violation type} [read $fh]]
    close $fh
}
verdict [expr {!$drc_count}] routing "$drc_count violations after detailed route ($drc_report)"
set diodes {}
dict for {key items} $spares {
    if {[lindex $key 1] ne "diode"} continue
    foreach item $items {
        set net [[[lindex $item 1] findITerm DIODE] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend diodes "[[lindex $item 1] getName] on [$net getName]" }
    }
}
verdict [expr {!$violations}] antennas "$violations violating nets after $rounds diode rounds of this session; spare diodes connected: [llength $diodes] [join $diodes {, }]"
set unrouted [lmap net [dict values $touched] {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" ? [$net getName] : [continue]}
}]
verdict [expr {![llength $unrouted] && [design_is_routed]}] routed "touched nets without wires: [llength $unrouted] [lrange $unrouted 0 4]"

# The base's placement check result stands beside this one: the change moves no cell,
# so a failure found in both is the base's own.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set placement_after [expr {[catch {check_placement -verbose -report_file_name $output/placement.rpt} message] ?
    "failed ($message, see placement.rpt)" : "passed"}]
verdict [expr {$placement_after eq "passed"}] placement "after the change $placement_after; base $placement_before"
global_connect
check_supply_pins
step_done {checks}

# Wire of every new net, summed over the routed paths' segments (dbWire getLength
# comes back as an unusable pointer in Tcl)
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last]} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [um $length]
}
note "new nets, routed wire length:"
foreach net $new_nets {
    note [format "  %-36s %8.1f um, %d pins" [$net getName] [wire_length $net] [llength [$net getITerms]]]
}

# scan chains as now stitched, in the scan stage's format
set chain_clocks {clk_core clk_core clk_core clk_core rxclk_i rxclk_t pclk clk_hi clk_lo}
set fh [open $output/scan_chains.txt w]
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set members [chain_flops $index]
    puts $fh "chain $index [lindex $chain_clocks $index] [llength $members]"
    foreach inst $members { puts $fh [$inst getName] }
}
close $fh

write_db $output/trigger_irq.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(tapvpwrvgnd|decap|fill)_[0-9]+$} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $output/trigger_irq.v
note "layout ECO: $failures checks failed"
close $report
step_done {write}
