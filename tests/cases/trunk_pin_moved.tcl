# Routed database with one load of a net between tree drivers moved 20 um off its wire, so
# that its pin hangs as the levelling cell's input did in spares-3's first ECO round. The
# clock report must fail its trunk opens item on it.
read_db $::env(CHECK_SOURCE)
source flow/clock_trunk.tcl
source flow/trunk_opens.tcl

set moved ""
foreach net [clock_trunk_nets] {
    if {[$net getWire] eq "NULL" || [llength [net_unreached_pins $net]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 20000}] $y
        set moved "[$inst getName] of [$net getName]"
        break
    }
    if {$moved ne ""} break
}
if {$moved eq ""} {
    error "no routed net between tree drivers with all pins joined in $::env(CHECK_SOURCE)"
}
puts "moved 20 um east: $moved"

file mkdir $::env(BUILD)/tests
write_db $::env(BUILD)/tests/trunk_pin_moved.odb
