# Bad switch run log for the bench figures: 49 switches to func_lo, as a run cut short
# would show. The check must fail on it.
s/^PROBE func_lo switches_to .*/PROBE func_lo switches_to 49/
