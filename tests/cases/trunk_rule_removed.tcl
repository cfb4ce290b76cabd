# Tree database with the trunk rule taken off one net between tree drivers. The clock
# report must fail on it.
read_db $::env(CHECK_SOURCE)
source flow/clock_trunk.tcl

set ruled [lmap net [clock_trunk_nets] { expr {[$net getNonDefaultRule] eq "NULL" ? [continue] : $net} }]
if {![llength $ruled]} {
    error "no net between tree drivers carries the trunk rule in $::env(CHECK_SOURCE)"
}
set net [lindex $ruled 0]
$net setNonDefaultRule NULL
puts "trunk rule removed from [$net getName]"

file mkdir $::env(BUILD)/tests
write_db $::env(BUILD)/tests/trunk_rule_removed.odb
