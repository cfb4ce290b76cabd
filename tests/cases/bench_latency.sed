# Bad switch run log for the bench figures: in func_lo the pins follow S0 after 9 cycles
# instead of 8. The check must fail on it.
s/^PROBE func_lo delay 8 mismatches 0$/PROBE func_lo delay 8 mismatches 977/
s/^PROBE func_lo delay 9 mismatches .*/PROBE func_lo delay 9 mismatches 0/
