# Bad chain file for the scan shift check on scan_sample.v: chain 0 loses its last flop and
# its header is shortened to match, so only the shift itself can show the fault.
1s/ 5$/ 4/
/^_0412_$/d
