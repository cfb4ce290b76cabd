# Scan chains stitched by location, one clock tree per chain
source flow/common.tcl

load_checkpoint $build/3_place.odb
set block [ord::get_db_block]

read_mode_sdc $::env(FLOW_MODE)
set_wire_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
step_done {setup}

# chains per clock tree, in scan port order
set chain_plan {clk_core 4 rxclk_i 1 rxclk_t 1 pclk 1 clk_hi 1 clk_lo 1}

# The root of a flop's clock: a clock port, or the core clock mux's OR. Buffers and
# clock gates are passed through towards their clock input.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *u_clock_mux?u_or [$inst getName]]} { return clk_core }
        if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# a scan port by bus bit
proc scan_port {name index} {
    set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} { error "no port $name\[$index\]" }
    return $bterm
}

# the net that a port reaches past its port buffer
proc port_inner_net {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
    return $net
}

# the pin that an output port's value enters: its port buffer's input, or the port
proc port_entry {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

# scan flops by clock root
set flops [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    set root [clock_root $clock_pin]
    # a spare flop joins a chain only once an ECO has clocked it
    if {$root eq "" && [string match spare_* [$inst getName]]} continue
    if {![dict exists $chain_plan $root]} {
        lappend unknown "[$inst getName] ($root)"
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $falling $x $y]
}
if {[llength $unknown]} {
    puts [join [lrange $unknown 0 19] \n]
    error "[llength $unknown] scan flops with no known clock root"
}

# Serpentine order in bands of 40 um, bottom to top, since the scan pins lie on the
# south edge. Falling-edge flops lead their chain so that each shift moves a bit
# exactly one place.
set band_height 40000
proc serpentine {entries} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst falling x y
        set band [expr {$y / $::band_height}]
        set along [expr {$band % 2 ? 10000000 - $x : $x}]
        lappend keyed [list [expr {(1 - $falling) * 1000000000000 + $band * 100000000 + $along}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] { lappend order [lindex $item 1] }
    return $order
}

# A chain ends on a flop that reset clears, so that scan_out is known in the
# functional modes, and never on a synchronizer's first stage, whose output must not
# reach the tester directly. The nearest such flop moves to the end.
proc chain_end_allowed {inst} {
    if {[string match *stage1* [$inst getName]]} { return 0 }
    return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

proc fix_chain_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i]
        if {[chain_end_allowed $inst] && [$inst findITerm CLK] ne "NULL"} {
            set order [lreplace $order $i $i]
            return [linsert $order end $inst]
        }
    }
    error "no flop in the chain may end it"
}

set chain 0
set chains {}
foreach {root count} $chain_plan {
    if {![dict exists $flops $root]} { error "no scan flops on $root" }
    set entries [lsort -integer -index 2 [dict get $flops $root]]
    set size [expr {int(ceil([llength $entries] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set stripe [lrange $entries [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        lappend chains $chain $root [fix_chain_end [serpentine $stripe]]
        incr chain
    }
}

# stitching: each scan input takes the previous flop's Q; the chain's last Q drives
# scan_out in place of the RTL's tie
set chain_file [open $build/scan_chains.txt w]
set new_nets 0
foreach {chain root order} $chains {
    set previous [port_inner_net [scan_port scan_in $chain]]
    puts $chain_file "chain $chain $root [llength $order]"
    foreach inst $order {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[incr new_nets]"]
            $output connect $previous
        }
        puts $chain_file [$inst getName]
    }
    set entry [port_entry [scan_port scan_out $chain]]
    set tie_net [$entry getNet]
    $entry disconnect
    $entry connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }
    puts "chain $chain: $root, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $chain_file
step_done {stitching}

# new loads and the long return wires
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
step_done {repair_design}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
step_done {legalization}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_constrained
global_connect
check_supply_pins

write_db $build/3_scan.odb
write_verilog $build/3_scan.v
