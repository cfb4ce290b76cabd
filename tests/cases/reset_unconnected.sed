# Bad netlist for the reset check: the reset pin of the cap_flush[0] output flop is tied
# inactive, so the pin stays unknown while rst_n is asserted. The check must fail on it.
/^ *sky130_fd_sc_hd__s\{0,1\}dfrtp_[0-9]* *\\u_out\.cap_flush\[0\]/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
