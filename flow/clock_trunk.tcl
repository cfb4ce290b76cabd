# Trunk rule of the clock trees: twice the default width and spacing on met3 and met4

# tree drivers and clock gates by cell name
proc tree_driver_master {master} {
    return [regexp {__(clkinv|clkbuf|clkdlybuf4s[0-9]+|inv|buf)_} [$master getName]]
}

proc clock_gate_master {master} {
    return [regexp {__s?dlclkp_} [$master getName]]
}

# Nets between tree drivers: driven by a tree driver, with every load another tree driver
# or a clock gate (antenna diodes aside), and no port. The trees are walked from the clock pins through every
# cell that is no register or macro, so that nets which an ECO adds in front of a leaf
# driver are found as well as the tree stage's own.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach name {clk_hi clk_lo rxclk_i rxclk_t pclk} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock pin $name has no net"
        }
        lappend queue [$bterm getNet]
    }
    set seen [dict create]
    set trunk {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set tree_driver 0
        set tree_loads 1
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal]} {
                set tree_driver [tree_driver_master $master]
                continue
            }
            if {![$iterm isInputSignal]} continue
            # antenna diodes that the router's repair hangs on a net leave it a trunk
            if {[regexp {__diode_} [$master getName]]} continue
            incr loads
            if {![tree_driver_master $master] && ![clock_gate_master $master]} { set tree_loads 0 }
            if {[$master isBlock] || ([$master isSequential] && ![clock_gate_master $master])} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
        if {$tree_driver && $tree_loads && $loads && [llength [$net getBTerms]] == 0} {
            lappend trunk $net
        }
    }
    return $trunk
}

# the rule, made once per database
proc trunk_rule {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        create_ndr -name clock_trunk -width {met3:met4 0.6} -spacing {met3:met4 0.6}
        set rule [$block findNonDefaultRule clock_trunk]
    }
    return $rule
}

proc assign_trunk_rule {} {
    set rule [trunk_rule]
    set nets [clock_trunk_nets]
    foreach net $nets {
        $net setNonDefaultRule $rule
    }
    puts "clock nets under the trunk rule: [llength $nets]"
    return [llength $nets]
}

# Incremental global routing stops with GRT-0183 on a net that carries the rule, so the
# rule comes off every net while a repair routes incrementally.
proc remove_trunk_rule {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr count
        }
    }
    puts "non-default rules removed: $count nets"
    return $count
}

# Routed segments of a net on met3 and met4, drawn under a non-default rule and not. The
# wire's encoding marks each path that the router drew under the net's rule.
proc trunk_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {0 0} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ruled 0
    set plain 0
    set rule 0
    set points 0
    set layer ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set rule 0
            set points 0
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set rule 1
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set points 0
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            incr points
            if {$points > 1 && $layer in {met3 met4}} {
                if {$rule} { incr ruled } else { incr plain }
            }
        }
    }
    return [list $ruled $plain]
}
