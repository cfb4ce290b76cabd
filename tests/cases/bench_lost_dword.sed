# Bad switch run log for the bench figures: one pair lost after a flush mark. The check
# must fail on it.
s/^BENCH PASS$/BENCH FAIL at 90000.000 ns: direction 0 lost 1 pairs (from pair 4000) with no flush allowed\
BENCH FAIL: 1 errors/
