# Timing of one functional mode on the placed design, at the slow corner for setup
# and the fast corner for hold, with wires estimated from the placement.
source flow/common.tcl

set mode $::env(MODE)
load_checkpoint $build/3_place.odb
read_mode_sdc $mode 0
set_wire_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set fh [open $::env(REPORT) w]
puts $fh "mode $mode"
puts $fh [format "wns %s %.3f ns" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $fh [format "tns %s %.3f ns" $mode [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $fh [format "hold %s %.3f ns" $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $fh [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
close $fh

report_checks -path_delay max -group_path_count 20 -format end -corner slow >> $::env(REPORT)
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end -corner fast >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
