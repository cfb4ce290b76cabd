# Netlist for the scan shift check on scan_sample.v with a spare flop whose clock is
# still on the tie cell. The check must pass it and leave the spare out.
/^endmodule/i\
 sky130_fd_sc_hd__sdfrtp_1 spare_apb_sdfrtp_1 (.CLK(tie_low),\
    .D(tie_low),\
    .RESET_B(tie_high),\
    .SCD(tie_low),\
    .SCE(tie_low),\
    .Q());
