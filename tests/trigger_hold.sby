# lpc_trigger alone, with the clock gate's latch (make trigger-hold)
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv -formal lpc_pkg.sv trigger_hold.sv
read_slang -G STAGES=2 --top lpc_trigger lpc_pkg.sv lpc_clock_gate.sv lpc_trigger_stage.sv lpc_trigger.sv
prep -top trigger_hold

[files]
rtl/lpc_pkg.sv
rtl/lpc_clock_gate.sv
rtl/lpc_trigger_stage.sv
rtl/lpc_trigger.sv
tests/trigger_hold.sv
