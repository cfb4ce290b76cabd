# Clock insertion delay and skew at the slow corner, against the specification's limits.
# Usage: CHECK_ODB=build/flow/4_cts.odb [CHECK_SPEF=file.spef] [MODE=func_hi] openroad -no_init -exit scripts/clock_report.tcl
# Prints one line per figure and exits 1 if any misses its limit.

set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_hi"}]
source flow/common.tcl

# one corner only, so that no latency mixes the slow and fast views
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
file mkdir $build/logs

# extracted parasitics of a routed database when given, else placement estimates
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} {
        puts "FAIL  parasitics $::env(CHECK_SPEF) cannot be read"
        exit 1
    }
    # Sign-off writes '*DIVIDER |' into a SPEF whose flat names hold a slash, and reads
    # the file with that divider; so does this report.
    set fh [open $::env(CHECK_SPEF)]
    set divider /
    while {[gets $fh line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*NAME_MAP*} $line]} break
    }
    close $fh
    sta::set_path_divider $divider
    read_spef $::env(CHECK_SPEF)
    sta::set_path_divider /
    puts "parasitics from $::env(CHECK_SPEF)"

    # A SPEF of another database leaves loaded nets without parasitics, and they would
    # time as bare pins, so any such net fails the report. The timer also lists drivers
    # that drive nothing: an open output (a tie cell's other pin, an unused SRAM port), a
    # net of the driver alone, an unread input. Sign-off's parasitics check leaves those
    # out, and so does this one; they are counted apart.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set found [regexp -all -inline {Found (\d+) (?:partially )?unannotated} $annotation]
    if {[llength $found] != 4} {
        puts "FAIL  parasitics: cannot read report_parasitic_annotation"
        exit 1
    }
    set bare {}
    # drivers stand one space in; a partly annotated driver's bare loads follow it, two in
    foreach line [split $annotation \n] {
        if {[regexp {^ (\S.*?)\s*$} $line -> pin]} { dict set bare [string map {\\ {}} $pin] 1 }
    }
    set loaded 0
    set clock_nets 0
    set missing {}
    set missing_clock 0
    set on_loaded 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set pins [concat [lmap pin [$net getITerms] { $pin getName }] [lmap pin [$net getBTerms] { $pin getName }]]
        if {[llength $pins] < 2} continue
        incr loaded
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        incr clock_nets $clock
        set hit 0
        foreach pin $pins {
            if {[dict exists $bare [string map {\\ {}} $pin]]} { incr hit }
        }
        if {$hit} {
            incr on_loaded $hit
            lappend missing [$net getName]
            incr missing_clock $clock
        }
    }
    set drivers [expr {[lindex $found 1] + [lindex $found 3]}]
    puts [format "parasitics: %d of %d loaded nets not or partly annotated (%d of %d clock-tree nets); %d drivers without a load left out" \
        [llength $missing] $loaded $missing_clock $clock_nets [expr {$drivers - $on_loaded}]]
    if {[llength $missing]} {
        puts "nets without parasitics: [join [lrange $missing 0 19] { }]"
        set spef_misses [llength $missing]
    }
} else {
    set_wire_parasitics
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

# insertion and skew limits (ns); pclk has no insertion limit, and its skew is held
# to the rx clocks' figure
set limits {
    clk_core {3.5 0.6}
    rxclk_i  {3.0 0.5}
    rxclk_t  {3.0 0.5}
    pclk     {{} 0.5}
}
set failures 0
if {[info exists spef_misses]} {
    puts "FAIL  parasitics: $spef_misses loaded nets not or partly annotated by the SPEF"
    incr failures
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

proc figure {verdict clock name value limit where} {
    set shown [expr {$limit eq "" ? "" : [format "limit %.2f" $limit]}]
    puts [format "%-5s %-9s %-18s %6.3f ns  %-11s %s" $verdict $clock $name $value $shown $where]
    if {$verdict eq "FAIL"} { incr ::failures }
}

# no limit: the figure alone
proc check {clock name value limit where} {
    if {$limit eq ""} {
        figure "" $clock $name $value "" $where
        return
    }
    figure [expr {$value <= $limit ? "PASS" : "FAIL"}] $clock $name $value $limit $where
}

# Late arrival of the pin's active edge, counted from that edge at the clock's source.
proc insertion {pin clock edge} {
    set arrival [get_property $pin arrival_max_$edge]
    return [expr {$arrival - [sta::time_sta_ui [$clock time $edge]]}]
}

# The timer starts clk_core at the mux output, with no path from its master (STA-1062),
# so the delay from the master's pin through the gate to that output is added here.
proc source_delay {clock} {
    if {![get_property $clock is_generated]} { return 0.0 }
    set source [get_property $clock sources]
    if {[get_property $source arrival_max_rise] > 0.0} { return 0.0 }
    set delay 0.0
    foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
        if {![llength [get_property $input clocks]]} continue
        foreach arc [get_timing_edges -from $input -to $source] {
            set through [expr {[get_property $input arrival_max_rise] + [get_property $arc delay_max_rise]}]
            set delay [expr {max($delay, $through)}]
        }
    }
    return $delay
}

proc reaches {clock pin} {
    foreach other [get_property $pin clocks] {
        if {[get_name $other] eq [get_name $clock]} { return 1 }
    }
    return 0
}

# SRAM clock pins reached by a clock
proc macro_clock_pins {clock} {
    set pins {}
    foreach name $::macros {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {[reaches $clock $pin]} { lappend pins $pin }
        }
    }
    return $pins
}

# nearest and farthest of {time pin} pairs
proc extremes {times} {
    set sorted [lsort -real -index 0 $times]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

foreach {name limit} $limits {
    lassign $limit insertion_limit skew_limit
    set clock [get_clocks $name]
    set offset [source_delay $clock]
    if {$offset > 0.0} {
        figure "" $name "through the mux" $offset "" "[get_full_name [get_property $clock sources]]"
    }

    set times {}
    set slews {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
            if {[get_full_name [get_cells -of_objects $pin]] in $macros || ![reaches $clock $pin]} continue
            lappend times [list [expr {$offset + [insertion $pin $clock $edge]}] [get_full_name $pin]]
            lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        }
    }
    if {![llength $times]} {
        figure FAIL $name "registers" 0.0 "" "no register clock pin reached"
        continue
    }
    lassign [extremes $times] nearest farthest
    check $name "farthest register" [lindex $farthest 0] $insertion_limit [lindex $farthest 1]
    figure "" $name "nearest register" [lindex $nearest 0] "" [lindex $nearest 1]
    set skew [expr {[lindex $farthest 0] - [lindex $nearest 0]}]
    check $name "register skew" $skew $skew_limit "[llength $times] register clock pins"
    set slowest [lindex [extremes $slews] 1]
    figure "" $name "clock pin slew" [lindex $slowest 0] "" [lindex $slowest 1]

    set times {}
    foreach pin [macro_clock_pins $clock] {
        lappend times [list [expr {$offset + [insertion $pin $clock rise]}] [get_full_name $pin]]
    }
    if {[llength $times]} {
        lassign [extremes $times] nearest farthest
        check $name "farthest SRAM" [lindex $farthest 0] $insertion_limit [lindex $farthest 1]
        figure "" $name "nearest SRAM" [lindex $nearest 0] "" [lindex $nearest 1]
    }
}

# trunk rule on every net between tree drivers
source flow/clock_trunk.tcl
source flow/trunk_opens.tcl
set trunk [clock_trunk_nets]
set default_rule [lmap net $trunk { expr {[$net getNonDefaultRule] eq "NULL" ? [$net getName] : [continue]} }]
set other_rule [lmap net $trunk {
    set rule [$net getNonDefaultRule]
    expr {$rule eq "NULL" || [$rule getName] eq "clock_trunk" ? [continue] : [$net getName]}
}]
if {![llength $trunk]} {
    puts "FAIL  trunk rule: no net between clock tree drivers"
    incr failures
} elseif {[llength $default_rule] || [llength $other_rule]} {
    puts "FAIL  trunk rule: [llength $default_rule] of [llength $trunk] nets between tree drivers have the default rule, [llength $other_rule] another rule ([join [lrange [concat $default_rule $other_rule] 0 4] { }])"
    incr failures
} else {
    puts "PASS  trunk rule: all [llength $trunk] nets between tree drivers under clock_trunk"
}

# and their met3 and met4 wires drawn at the rule, where the database is routed
set ruled 0
set plain {}
foreach net $trunk {
    lassign [trunk_segments $net] with without
    incr ruled $with
    if {$without} { lappend plain "[$net getName] ($without)" }
}
if {[llength $plain]} {
    puts "FAIL  trunk wires: [llength $plain] nets between tree drivers have met3 or met4 segments at the default width ([join [lrange $plain 0 4] { }])"
    incr failures
} else {
    puts "PASS  trunk wires: $ruled met3 and met4 segments, all at the rule's width"
}

# and every pin of those nets joined by its wire, where the database is routed: the
# detailed router left such opens without a violation (spares-3), and only an extraction
# showed them
set wired [lmap net $trunk { expr {[$net getWire] eq "NULL" ? [continue] : $net} }]
if {[llength $wired]} {
    set open [trunk_open_nets $trunk]
    if {[llength $open]} {
        puts "FAIL  trunk opens: [llength $open] of [llength $trunk] nets between tree drivers leave a pin off their wire ([join [lrange $open 0 2] {; }])"
        incr failures
    } else {
        puts "PASS  trunk opens: every pin of all [llength $trunk] nets between tree drivers joined by its wire"
    }
} elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "FAIL  trunk opens: no net between tree drivers has a wire, in a database read with extracted parasitics"
    incr failures
} else {
    puts "NOTE  trunk opens: not checked, no net between tree drivers has a wire in this unrouted database"
}

if {$failures} {
    puts "clock report: $failures failed"
    exit 1
}
puts "clock report: all passed"
