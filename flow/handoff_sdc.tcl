# Hand-off constraints of one mode, with the port budgets tied to this layout's registers
source flow/common.tcl

set mode $::env(MODE)
set handoff $build/handoff
load_checkpoint $build/6_final.odb
read_spef $handoff/$design_top.spef

# The mode's SDC measures the clock arrival at the port registers on the extracted
# layout and writes it as a reference pin. Scan enable stays as the mode holds it.
set ::clock_tree_built 1
read_mode_sdc $mode 0
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $handoff/${design_top}_$mode.sdc
