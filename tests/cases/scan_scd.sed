# Bad netlist for the scan shift check on scan_sample.v: the scan input of state[1] is
# taken from data[0], so the chain skips state[0]. The check must fail on it.
/u_core\.state\[1\]\$_DFF_PN0_/,/;/s/\.SCD([^)]*)/.SCD(\\data[0] )/
