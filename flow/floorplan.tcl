# Floorplan: outline, SRAM rows, keep-outs, scan flops, taps, power grid and pins.
source flow/common.tcl

read_views
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set db [ord::get_db]

# outline: 1.5:1, core 10 um inside the die; the height puts the core's top edge
# 1.1 um above a multiple of the 6.9 um routing grid (see macro rows below)
set die_width 2737
set die_height 1812.6
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]]
source $platform/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# scan flops: every flop becomes its scan twin, with the scan enable on scan_en and
# the scan input on its own output until the chains are stitched by location
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "no scan twin for $master ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set output [dict get $connections [expr {[dict exists $connections Q] ? "Q" : "Q_N"}]]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $output
    incr swapped
}
puts "scan flops: $swapped"

# SRAM rows. Each macro is found by its instance name; port 0 (data, address and
# control) lies on its south edge in R0, with the address pins on its west edge.
proc macro_width {inst} { return [um [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [um [[$inst getMaster] getHeight]] }

set frames_i [find_macro *u_frames_i*u_sram]
set frames_t [find_macro *u_frames_t*u_sram]
set table_lo [find_macro *u_table_lo*u_sram]
set table_hi [find_macro *u_table_hi*u_sram]
set queue_lo [find_macro *u_evq*u_ram_lo*u_sram]
set queue_hi [find_macro *u_evq*u_ram_hi*u_sram]

# Global routing works in 6.9 um cells; a macro edge just above a cell boundary
# leaves the cell above it nearly free. Edges facing routing sit at this offset.
set routing_grid 6.9
set grid_offset 1.1
proc below_grid {y} {
    # highest y' <= y with y' = k * grid + offset
    set k [expr {floor(($y - $::grid_offset) / $::routing_grid)}]
    return [expr {round(($k * $::routing_grid + $::grid_offset) * 1000) / 1000.0}]
}
proc above_grid {y} {
    set k [expr {ceil(($y - $::grid_offset) / $::routing_grid)}]
    return [expr {round(($k * $::routing_grid + $::grid_offset) * 1000) / 1000.0}]
}

set channel 60
set window 400
set halo 10

# north row, port 0 facing south: tracker i (mirrored so that its address pins
# face east, into rows), event queue low half, the clock and APB window, high half
set north_top [below_grid $core_top]
set x $core_left
place_macro -macro_name [$frames_i getName] -orientation MY -exact \
    -location [list $x [expr {$north_top - [macro_height $frames_i]}]]
set x [expr {$x + [macro_width $frames_i] + $channel}]
place_macro -macro_name [$queue_lo getName] -orientation R0 -exact \
    -location [list $x [expr {$north_top - [macro_height $queue_lo]}]]
set window_left [expr {$x + [macro_width $queue_lo]}]
set window_right [expr {$window_left + $window}]
place_macro -macro_name [$queue_hi getName] -orientation R0 -exact \
    -location [list $window_right [expr {$north_top - [macro_height $queue_hi]}]]
set north_bottom [expr {$north_top - [macro_height $queue_lo]}]

# south row, port 0 facing north: tracker t (also turned so that its address pins
# face east), connection table pair; the top edges line up on the routing grid
set south_top [above_grid [expr {$core_bottom + [macro_height $table_lo]}]]
set x $core_left
place_macro -macro_name [$frames_t getName] -orientation R180 -exact \
    -location [list $x [expr {$south_top - [macro_height $frames_t]}]]
set frames_t_bottom [expr {$south_top - [macro_height $frames_t]}]
set x [expr {$x + [macro_width $frames_t] + $channel}]
place_macro -macro_name [$table_lo getName] -orientation MX -exact \
    -location [list $x [expr {$south_top - [macro_height $table_lo]}]]
set x [expr {$x + [macro_width $table_lo] + $channel}]
place_macro -macro_name [$table_hi getName] -orientation MX -exact \
    -location [list $x [expr {$south_top - [macro_height $table_hi]}]]
set scan_window_left [expr {$x + [macro_width $table_hi]}]

# channels between macros: logic stays out during global placement, so that the
# mouths stay free for routing; address drivers may still be legalized there
proc channel_blockage {left right bottom top} {
    create_blockage -soft -region [list $left $bottom $right $top]
}
set frames_i_box [$frames_i getBBox]
channel_blockage [um [$frames_i_box xMax]] [um [[$queue_lo getBBox] xMin]] $north_bottom $core_top
channel_blockage [um [[$frames_t getBBox] xMax]] [um [[$table_lo getBBox] xMin]] $core_bottom $south_top
channel_blockage [um [[$table_lo getBBox] xMax]] [um [[$table_hi getBBox] xMin]] $core_bottom $south_top

# the rows under tracker t keep their taps; logic stays out of them all the same
create_blockage -soft -region [list $core_left $core_bottom [um [[$frames_t getBBox] xMax]] $frames_t_bottom]

# taps every 14 um; rows are cut under the macros and their halos
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

source flow/pdn.tcl

constrain_pins
place_pins -hor_layers met3 -ver_layers met2

# every supply pin on the grid before the checkpoint; cell placement is checked
# once the cells are placed
global_connect
check_supply_pins

write_db $build/2_floorplan.odb
