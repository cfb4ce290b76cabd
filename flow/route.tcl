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

# Antennas left by the router get diodes, and only the nets that gained one are
# routed again: their wires are taken off inside an incremental global route, so the
# router keeps every other net as it stands.
proc diode_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict lappend nets [$net getName] $net }
        }
    }
    return $nets
}

# One repair iteration a round, as in the ECO: on a detailed route the repair's own
# further iterations route the diodes' nets globally, and in rel9 that route stopped at
# GRT-0232 on congestion after the 38-minute detailed route.
# The diodes are legalized by the detailed placer inside repair_antennas, which keeps the
# tie cells' padding only when it is set in this session: without it a diode landed
# against a tie cell, and the next ECO session's placement check failed (spares-2).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    set before [diode_nets]
    global_route -start_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    set touched 0
    dict for {name diodes} [diode_nets] {
        if {[dict exists $before $name] && [llength [dict get $before $name]] == [llength $diodes]} continue
        set net [lindex $diodes 0]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    global_route -end_incremental -allow_congestion
    puts "antenna round [expr {$rounds + 1}]: $touched nets rerouted"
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
check_placement -verbose
step_done {checks}

global_connect
check_supply_pins
write_db $build/5_2_route.odb
