# Paths of the trigger interrupt's timing budgets on a routed database
source flow/common.tcl

load_checkpoint $::env(TIMING_ODB)
set block [ord::get_db_block]
set output $::env(TIMING_OUTPUT)
set label $::env(TIMING_LABEL)
file mkdir $output $build/logs

# Extraction by the kit's OpenRCX rules, one process corner for the slow library:
# the figures are for comparing the database before and after the change, not sign-off.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/$label.spef
read_spef -corner slow $output/$label.spef
step_done {extraction}

set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func_hi"}]
set ::clock_tree_built 1
read_mode_sdc $mode 0
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
step_done {constraints}

# Shift mode: hold at the fast corner on the scan links into and out of the change's
# flip-flops, which no repair has seen. The fast corner takes the same extraction.
if {$mode eq "scan_shift"} {
    read_spef -corner fast $output/$label.spef
    set links {}
    foreach name {u_apb.irq_trigger u_apb.u_status_sync.dst_update u_apb.fire_clear_seen u_apb.trigger_pending u_apb.arm_unreported} {
        set inst [$block findInst [lindex [lmap item [$block getInsts] {
            expr {[string match "$name\$_*" [$item getName]] ? [$item getName] : [continue]} }] 0]]
        if {$inst eq "NULL"} { error "no register $name" }
        dict set links [$inst getName] [get_pins [$inst getName]/SCD]
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                dict set links [[$iterm getInst] getName] [get_pins [[$iterm getInst] getName]/SCD]
            }
        }
    }
    set fh [open $output/${label}_scan_hold.txt w]
    set short 0
    foreach pin [dict values $links] {
        set path [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
        set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        if {![string is double -strict $slack] || $slack < 0} { incr short }
        puts $fh [format "  %-56s %8s" [get_full_name $pin] $slack]
    }
    puts $fh "scan links: [dict size $links], $short below zero or untimed (hold, fast corner, scan_shift)"
    close $fh
    puts [exec cat $output/${label}_scan_hold.txt]
    exit 0
}

# registers by RTL name, and the register behind an output port
proc register {name} {
    foreach inst [$::block getInsts] {
        regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} plain
        if {$plain eq $name} { return [$inst getName] }
    }
    return ""
}

proc port_register {port} {
    set net [[$::block findBTerm $port] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "no driver behind $port" }
        if {[[$driver getMaster] isSequential]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    error "no register behind $port"
}

# worst setup path of each budget line, slack and endpoint, and the path in full
set lines {}
set fh [open $output/${label}_paths.rpt w]
proc budget_path {name args} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        lappend ::lines [list $name none ""]
        return
    }
    set path [lindex $paths 0]
    set end [get_full_name [get_property $path endpoint]]
    lappend ::lines [list $name [format %.3f [get_property $path slack]] $end]
    puts $::fh "### $name"
    close $::fh
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 {*}$args >> $::output/${::label}_paths.rpt
    set ::fh [open $::output/${::label}_paths.rpt a]
}

set paddr [get_ports apb_paddr*]
set read_bits {}
foreach bit {0 1 3 4 5 7 8} {
    lappend read_bits [get_pins [port_register apb_prdata\[$bit\]]/D]
}
budget_path "apb_paddr to apb_prdata\[2\]" -from $paddr -to [get_pins [port_register apb_prdata\[2\]]/D]
budget_path "apb_paddr to apb_prdata\[6\]" -from $paddr -to [get_pins [port_register apb_prdata\[6\]]/D]
budget_path "apb_paddr to the other read bits" -from $paddr -to $read_bits
foreach {name register} {
    "CTRL write to irq_enable D" u_apb.irq_enable
    "CTRL write to irq_trigger D" u_apb.irq_trigger
    "STATUS write to trigger_pending D" u_apb.trigger_pending
    "apb_irq D" u_apb.apb_irq
    "arm_unreported D" u_apb.arm_unreported
} {
    set inst [register $register]
    if {$inst eq ""} {
        lappend lines [list $name absent ""]
        continue
    }
    budget_path $name -to [get_pins $inst/D]
}
budget_path "fired to the status source" -from [get_pins [register u_trigger.fired]/CLK] \
    -through [get_pins {_70666_/A _70676_/B}]
close $fh

# slew and load limits on the pins of the change's cells
set limits {}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set fh [open $output/${label}_limits.rpt w]
puts $fh $text
close $fh
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] &&
            [regexp {^(spare_|u_apb\.(irq_trigger|trigger_pending|fire_clear_seen|arm_unreported|u_status_sync\.dst_update)\$)} $pin]} {
        lappend limits [string trim $line]
    }
}

# worst slew on each logic net into a used spare or a new flip-flop
set reached [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_|u_apb\.(irq_trigger|trigger_pending|fire_clear_seen|arm_unreported|u_status_sync\.dst_update)\$)} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match spare_* [$net getName]] ||
                [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} continue
        dict set reached [$net getName] $net
    }
}
set net_slews {}
dict for {name net} $reached {
    set worst 0.0
    set at ""
    set driver ""
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])" }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
            set at [get_full_name $pin]
        }
    }
    lappend net_slews [list $name $driver [format %.3f $worst] $at]
}
set net_slews [lsort -real -decreasing -index 2 $net_slews]

set fh [open $output/$label.tsv w]
foreach line $lines {
    puts $fh [join $line \t]
}
close $fh
set fh [open $output/$label.txt w]
puts $fh "$::env(TIMING_ODB): func_hi, slow corner, OpenRCX parasitics"
foreach line $lines {
    puts $fh [format "  %-36s %8s  %s" {*}$line]
}
puts $fh "pins of spare or new cells over a slew or load limit: [llength $limits]"
foreach line $limits {
    puts $fh "  $line"
}
puts $fh "worst slew on the nets into used spares and new flip-flops ([llength $net_slews] nets, worst 12):"
foreach item [lrange $net_slews 0 11] {
    puts $fh [format "  %-32s %6s ns at %-36s from %s" [lindex $item 0] [lindex $item 2] [lindex $item 3] [lindex $item 1]]
}
puts $fh "design: setup wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, [regexp -all -line {VIOLATED} $text] slew or load violations"
close $fh
puts [exec cat $output/$label.txt]

# Against the database before the change: each path may lose at most its budget. A path
# that the change creates is held to the slack that it had before the gates were added
# (STATUS write) or to the margin the budget names (arm_unreported, 5 ns).
if {[info exists ::env(TIMING_BEFORE)]} {
    set before [dict create]
    set fh [open $::env(TIMING_BEFORE)]
    foreach line [split [string trim [read $fh]] \n] {
        lassign [split $line \t] name slack
        dict set before $name $slack
    }
    close $fh
    set budgets {
        "apb_paddr to apb_prdata[2]" "apb_paddr to apb_prdata[2]" 1.0
        "apb_paddr to apb_prdata[6]" "apb_paddr to apb_prdata[6]" 1.0
        "apb_paddr to the other read bits" "apb_paddr to the other read bits" 0.3
        "CTRL write to irq_trigger D" "CTRL write to irq_enable D" 1.0
        "STATUS write to trigger_pending D" 2.9 1.5
        "apb_irq D" "apb_irq D" 5.0
        "fired to the status source" "fired to the status source" 1.5
        "arm_unreported D" 5.0 0.0
    }
    set fh [open $output/budgets.txt w]
    set failed 0
    foreach {name reference budget} $budgets {
        set start [expr {[string is double -strict $reference] ? $reference : [dict get $before $reference]}]
        set slack [lindex [lsearch -exact -inline -index 0 $lines $name] 1]
        set ok [expr {[string is double -strict $slack] && [string is double -strict $start] && $slack >= $start - $budget}]
        if {!$ok} { incr failed }
        puts $fh [format "%-5s %-36s before %7s  after %7s  change %7s  budget %4.1f" [expr {$ok ? "PASS" : "FAIL"}] $name \
            $start $slack [expr {[string is double -strict $slack] && [string is double -strict $start] ? [format %.3f [expr {$slack - $start}]] : "-"}] $budget]
    }
    puts $fh "timing budgets: $failed of [expr {[llength $budgets] / 3}] paths over"

    # pins over a slew or load limit that the base did not have
    set fh_base [open [file rootname $::env(TIMING_BEFORE)]_limits.rpt]
    set old_pins [regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\))} [read $fh_base]]
    close $fh_base
    set new_pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && $pin ni $old_pins} { lappend new_pins [string trim $line] }
    }
    puts $fh "new slew or load violations: [llength $new_pins]"
    foreach line $new_pins {
        puts $fh "  $line"
    }
    close $fh
    puts [exec cat $output/budgets.txt]
}
