# Detailed routing on met1 to met4, antenna repair, routed checks
source flow/common.tcl

load_checkpoint $build/5_1_grt.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_MODE)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
step_done {setup}

if {![grt::have_routes]} {
    error "the global route checkpoint holds no routes"
}

# detailed route
file mkdir $build/reports
set route_args [list \
    -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 5 \
    -or_seed 1 -verbose 1]
detailed_route {*}$route_args
step_done {detailed_route}

# Antennas left by the router, repaired with diodes and routed again; each round
# reruns the router's first passes.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
    step_done "antenna round $rounds"
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

# routed checks
if {![design_is_routed]} {
    error "unrouted nets remain"
}
set drc_count 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
    set fh [open $build/reports/5_2_route_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $fh]]
    close $fh
}
puts "routing violations: $drc_count"
step_done {checks}

global_connect
check_supply_pins
write_db $build/5_2_route.odb
