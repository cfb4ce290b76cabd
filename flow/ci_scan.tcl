# CI's scan stage: the chains of flow/scan.tcl on the first global placement. Its
# electrical repair is left to the full flow, since on a placement that was never
# repaired it runs for over ten minutes.
proc repair_design {args} {
    puts "repair_design left to the full flow"
}
source flow/scan.tcl
