# Timing ECO on the routed database: extracted parasitics, repair, incremental routing
source flow/common.tcl

set mode $::env(ECO_MODE)
load_checkpoint $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_mode_sdc $mode 0
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
step_done {setup}

# Parasitics of the routed wires. Sign-off's own SPEF of each corner is read where it
# is given (ECO_SPEF_SLOW, ECO_SPEF_FAST), because our extraction read setup 0.3 ns
# better than sign-off's on the same layout.
proc extract {name} {
    if {[info exists ::env(ECO_SPEF_SLOW)] && $name ne "eco_${::mode}_after"} {
        read_spef -corner slow $::env(ECO_SPEF_SLOW)
        read_spef -corner fast $::env(ECO_SPEF_FAST)
        return
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    read_spef -corner slow $::build/$name.spef
    read_spef -corner fast $::build/$name.spef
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

extract eco_${mode}_before
report_slack {before the ECO}
step_done {extraction}

# cells as they stand, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
if {$mode ne "scan_shift"} { unset_case_analysis [get_ports scan_mode] }
repair_design -slew_margin 10 -cap_margin 10
if {$mode ne "scan_shift"} { set_case_analysis 0 [get_ports scan_mode] }
if {$mode ne "scan_shift"} {
    repair_timing -setup -setup_margin 0.05 -max_passes 10
}
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0

# Only new and changed cells move in legalization; the rest stay as routed.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && \
            ![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "ECO cells added or changed: [llength $changed]"
step_done {repair}

# wires of every net on a changed cell are routed again
set touched 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "nets rerouted: $touched"
global_route -end_incremental -allow_congestion
detailed_route \
    -output_drc $build/reports/eco_${mode}_drc.rpt -or_seed 1 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
    detailed_route \
        -output_drc $build/reports/eco_${mode}_drc.rpt -or_seed 1 -verbose 1
    incr rounds
}
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}
step_done {routing}

extract eco_${mode}_after
report_slack {after the ECO}

global_connect
check_supply_pins
write_db $::env(ECO_OUTPUT)
