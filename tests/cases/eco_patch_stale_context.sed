# Bad ECO patch: a context line that the frozen RTL does not have, so it no longer
# applies. The patch check must fail on it.
0,/^ module lpc_apb_regs$/s// module lpc_apb_registers/
