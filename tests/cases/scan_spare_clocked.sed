# Bad netlist for the scan shift check on scan_sample.v: a spare flop that an ECO has
# clocked from pclk but put in no chain. The check must fail on it.
/^endmodule/i\
 sky130_fd_sc_hd__sdfrtp_1 spare_apb_sdfrtp_1 (.CLK(pclk_root),\
    .D(tie_low),\
    .RESET_B(tie_high),\
    .SCD(tie_low),\
    .SCE(tie_low),\
    .Q());
