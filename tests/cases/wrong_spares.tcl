# Wrong spare cells for the spare check: the band group nearest the core's centre
# removed, a spare inverter of another group driving a logic cell's input, as a
# metal-only change would leave it, and the rxclk_i group moved to the core's
# south-west corner, away from its anchor registers. The check must fail on all three.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(band[0-9]+)_tie_1$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set group [lindex [split [$inst getName] _] 1]
    }
}
if {$nearest eq ""} { error "no band group of spare cells in $::env(CHECK_SOURCE)" }
set nets {}
foreach net [$block getNets] {
    if {[string match spare_${group}_* [$net getName]]} { lappend nets $net }
}
foreach net $nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {![string match spare_${group}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net $nets { odb::dbNet_destroy $net }
puts "removed group $group"

# the first spare inverter left takes over the input of the first two-input NAND
set inverter ""
set load ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inverter eq "" && [regexp {^spare_[a-z0-9]+_inv_1$} $name]} { set inverter $inst }
    if {$load eq "" && ![string match spare_* $name] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__nand2_1"} {
        set load $inst
    }
}
$inverter setDoNotTouch 0
set net [odb::dbNet_create $block wrong_spare_output]
[$inverter findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
$inverter setDoNotTouch 1
puts "[$inverter getName]/Y drives [$load getName]/A"

# the rxclk_i group, kept in shape, to the core's south-west corner
set moved 0
set low_x ""
set low_y ""
foreach inst [$block getInsts] {
    if {![string match spare_rxi_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$low_x eq "" || $x < $low_x} { set low_x $x }
    if {$low_y eq "" || $y < $low_y} { set low_y $y }
}
if {$low_x eq ""} { error "no rxi group of spare cells in $::env(CHECK_SOURCE)" }
set row_height 2720
set shift_y [expr {(([$core yMin] - $low_y) / $row_height) * $row_height}]
foreach inst [$block getInsts] {
    if {![string match spare_rxi_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $low_x + [$core xMin] + 20000}] [expr {$y + $shift_y}]
    incr moved
}
puts "moved $moved cells of group rxi to the core's south-west corner"

file mkdir $::env(BUILD)/tests
write_db $::env(BUILD)/tests/wrong_spares.odb
