# Global routing on met1 to met4, timing on routed wires, antenna repair
source flow/common.tcl

load_checkpoint $build/4_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_MODE)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
step_done {setup}

# insert_buffer gives a buffer and its net the same name when both are asked for with
# one base name, and a netlist cannot hold a wire and an instance of one name
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "nets renamed apart from their instances: $renamed"

# Most of met1 and met2 is left to pin access. The router already counts the met4
# straps as obstructions, so met4 keeps nearly all of its tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

# The repairs below route incrementally, where the router stopped with GRT-0183 on a
# clock net under the trunk rule; the rule comes back after them.
source flow/clock_trunk.tcl
remove_trunk_rule

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# global route
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_1_congestion.rpt \
    -congestion_iterations 50 -allow_congestion -verbose
step_done {global_route}

proc report_routed_slack {stage} {
    puts "$stage:"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f ns" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# timing on global routes
estimate_parasitics -global_routing
report_routed_slack {global route}
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $build/reports/5_1_setup_before_repair.rpt
step_done {timing}

# Repair on the routed parasitics. Placement-based estimates missed long detours in
# the tracker's rings by over a nanosecond, so slew, setup and hold are repaired
# again here, and the moved cells routed incrementally.
# Nets that scan_mode holds constant in this mode still toggle in scan_shift, and
# sign-off judges their slew in every mode, so repair_design sees them with scan_mode
# free.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.1 -max_passes 10 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

# Shift mode times the crossings' first stages between the rx and core trees and the
# ports against the shift clock, so its hold is repaired too. Setup in both functional
# modes is then checked and repaired again.
use_mode scan_shift global_routing
report_routed_slack {scan_shift before hold repair}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
report_routed_slack {scan_shift after hold repair}
use_mode func_lo global_routing
report_routed_slack {func_lo after shift hold repair}
repair_timing -setup -setup_margin 0.1 -max_passes 5
use_mode $::env(FLOW_MODE) global_routing
repair_timing -setup -setup_margin 0.1 -max_passes 10 -repair_tns 100

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt -allow_congestion
step_done {repair on global routes}

# Trunk rule back on, and every net routed again from scratch, so that the trunks'
# guides hold their wider tracks. A plain global route with the rule passed where the
# incremental one did not.
assign_trunk_rule
global_route -congestion_report_file $build/reports/5_1_congestion_trunk.rpt \
    -congestion_iterations 50 -allow_congestion -verbose
step_done {global route with the trunk rule}

estimate_parasitics -global_routing
report_routed_slack {after repair}
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $build/reports/5_1_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $build/reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_1_electrical.rpt
step_done {timing after repair}

# Antennas. The SRAM views carry an antenna gate area on their inputs, so nets into
# the macros are repaired here as well.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $build/reports/5_1_antennas.rpt
step_done {repair_antennas}

# Diodes end the router's incremental session, so timing after them waits for
# the extracted layout.
check_placement -verbose
step_done {checks}

global_connect
check_supply_pins
write_db $build/5_1_grt.odb
