# Finishing: filler and decap cells, supply connections, final database, DEF and netlist
source flow/common.tcl

load_checkpoint $::env(ROUTED_ODB)
set block [ord::get_db_block]
step_done {setup}

# Decap cells take every gap of three sites or more, plain fill the rest. Neither has
# a signal pin, so the routed wires stay as they are. Their only metal is the met1
# rails, and their li1 keeps the cells' usual distance from the cell edge.
set fillers {}
foreach size {12 8 6 4 3} {
    lappend fillers sky130_fd_sc_hd__decap_$size
}
lappend fillers sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
filler_placement $fillers
step_done {filler_placement}

# count what went in, by master
set added {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(decap|fill)_[0-9]+$} $master]} {
        dict incr added $master
    }
}
dict for {master count} $added {
    puts [format "%-28s %7d" $master $count]
}

check_placement -verbose
global_connect
check_supply_pins
step_done {checks}

write_db $build/6_final.odb
write_def $build/6_final.def

# The netlist leaves out cells without a function: taps, decap and fill.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(tapvpwrvgnd|decap|fill)_[0-9]+$} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v
step_done {write}
