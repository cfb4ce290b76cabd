# func_lo: the core runs on clk_lo through the clock mux

# clocks at the pins
create_clock -name clk_hi -period 12.8 [get_ports clk_hi]
create_clock -name clk_lo -period 25.6 [get_ports clk_lo]
create_clock -name rxclk_i -period 26.67 [get_ports rxclk_i]
create_clock -name rxclk_t -period 26.67 [get_ports rxclk_t]
create_clock -name pclk -period 20.0 [get_ports pclk]

# functional mode: scan shift and the scan bypasses are off
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The clock mux's gate enables are left free, so that each enable register is timed
# to its gate's latch against its own clock: a glitch-free switch needs the enable to
# settle in the half period before the latch closes. Past the mux only clk_core runs.

# core clock at the mux output, so that its latency counts from here and not
# through the enable registers
set mux_output [get_pins -hierarchical *u_clock_mux?u_or/X]
create_generated_clock -name clk_core -combinational -source [get_ports clk_lo] -master_clock clk_lo $mux_output

# past the mux only clk_core runs; the timer would otherwise carry both inputs on
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_hi clk_lo}] $mux_output

# forwarded core clock to the capture buffer
create_generated_clock -name clk_core_o -combinational -source $mux_output -master_clock clk_core [get_ports clk_core_o]

set_clock_uncertainty -setup 0.7 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# west: rx lanes, each on its own rx clock
set outside [at_mean_arrival rxclk_i]
set_input_delay {*}$outside -max 12.0 [get_ports rx_i_*]
set_input_delay {*}$outside -min 0.0 [get_ports rx_i_*]
set outside [at_mean_arrival rxclk_t]
set_input_delay {*}$outside -max 12.0 [get_ports rx_t_*]
set_input_delay {*}$outside -min 0.0 [get_ports rx_t_*]

# east: tagged stream to the capture buffer
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 10.2 [get_ports cap_*]
set_output_delay {*}$outside -min 0.0 [get_ports cap_*]

# south: scan outputs carry the chains' last bits, which the tester reads in
# scan_shift only; in this mode they are no interface
set_output_delay {*}$outside -max 0.0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# scan inputs feed each chain's first flop, timed to that chain's clock
set chain 0
foreach clock {clk_core clk_core clk_core clk_core rxclk_i rxclk_t pclk clk_hi clk_lo} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 2.0 [get_ports [format {scan_in[%d]} $chain]]
    set_input_delay {*}$outside -min 0.0 [get_ports [format {scan_in[%d]} $chain]]
    incr chain
}

# north: APB
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# resets: released through synchronizers, and bounded to the fastest clock that they
# reach; presetn is taken as data at falling pclk edges, and each rx reset pin is also
# data into its drop count's synchronizer
set_max_delay 12.8 -from [get_ports {rst_n presetn rxrst_i_n rxrst_t_n}]
set_false_path -hold -from [get_ports {rst_n presetn rxrst_i_n rxrst_t_n}]

# a clock on each of these pins makes the synchronizers' first stages timed endpoints,
# and the bound above decides their paths
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_input_delay 0.0 -clock rxclk_i [get_ports rxrst_i_n]
set_input_delay 0.0 -clock rxclk_t [get_ports rxrst_t_n]

# rx FIFOs: data and Gray write pointers into the core, read pointers back
set_max_delay 25.6 -ignore_clock_latency -from [get_clocks {rxclk_i rxclk_t}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {rxclk_i rxclk_t}] -to [get_clocks clk_core]
set_max_delay 25.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {rxclk_i rxclk_t}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {rxclk_i rxclk_t}]

# APB and core: bus synchronizers both ways
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# clock mux: each side's enable synchronizer takes the select and the other side's
# enable, and the switch sequencer takes both enables back into the core; the clk_lo
# side runs with the core in this mode, so only the clk_hi side crosses
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks {clk_core clk_lo}] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks {clk_core clk_lo}] -to [get_clocks clk_hi]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks {clk_lo clk_core}]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks {clk_lo clk_core}]
