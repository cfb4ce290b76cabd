# Hand-off views of the final layout: parasitics and the abstract
source flow/common.tcl

load_checkpoint $build/6_final.odb
set handoff $build/handoff
file mkdir $handoff
step_done {setup}

# abstract: every layer that the block uses is blocked over the whole outline, and only
# the pins are open
write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef
step_done {abstract}

# The database is not written after this point, because extraction drops the
# router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $handoff/$design_top.spef
write_spef $handoff/$design_top.spef
if {![file exists $handoff/$design_top.spef]} {
    error "no parasitics were extracted"
}
step_done {extraction}
