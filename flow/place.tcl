# Placement: global placement, pins by cell positions, timing-driven global
# placement, electrical repair, detailed placement, setup repair on estimated wires.
source flow/common.tcl

load_checkpoint $build/2_floorplan.odb
set block [ord::get_db_block]

read_mode_sdc $::env(FLOW_MODE)
set_wire_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained
step_done {setup}

# a buffer at every port; buffer_ports skips inputs under case analysis
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en scan_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}
step_done {port buffers}

# cells gather at this density inside the band; the core as a whole stays near 45%
set density 0.55

# first pass without pins, so that the pins can follow their cells
global_placement -skip_io -density $density
step_done {global placement without pins}
constrain_pins
place_pins -hor_layers met3 -ver_layers met2
step_done {pins}

# CI stops here: the first global placement, made legal, is enough to hold the
# constraints, macros, taps and supplies to their rules in a few minutes
if {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY)} {
    place_sram_drivers
    source flow/spares.tcl
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    check_placement -verbose
    step_done {legalization}
    global_connect
    check_supply_pins
    write_db $build/3_global_place.odb
    exit
}

# PLACE_OPTIMIZE=0 (CI) skips the timing-driven pass and the repairs, which take most
# of the stage's time; placement, pins, drivers and checks stay the same
set optimize [expr {![info exists ::env(PLACE_OPTIMIZE)] || $::env(PLACE_OPTIMIZE)}]

# routability mode is off: with six SRAMs its congestion estimate stayed at a third of
# the tiles overflowing and it never converged; the channel blockages do that job
if {$optimize} {
    global_placement -timing_driven -density $density
} else {
    global_placement -density $density
}
step_done {timing-driven global placement}

# slew, capacitance and fanout; conb_1 beside some cells breaks npc.2
if {$optimize} {
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20
}
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
step_done {repair_design}

place_sram_drivers

source flow/spares.tcl
step_done {spare cells}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
step_done {detailed placement}

# setup on estimated wires, then legal again
if {$optimize} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.1 -max_passes 10
    step_done {repair_timing}
    detailed_placement
}
check_placement -verbose
step_done {legalization}

global_connect
check_supply_pins

write_db $build/3_place.odb
