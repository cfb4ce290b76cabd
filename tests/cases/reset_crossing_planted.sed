# Bad RTL for the reset crossing check: S0 is cleared straight from the rx reset pin again,
# and the write side's pointers and counters also from the core reset. The check must name
# S0 at the fall of rxrst_x_n and the write pointer at the fall of rst_n.
/\/\/ S0 register/,/if (!/{
s/always_ff @(posedge clk or negedge \([a-z_]*\))/always_ff @(posedge clk or negedge \1 or negedge rxrst_n)/
s/if (!\([a-z_]*\)) begin/if (!\1 || !rxrst_n) begin/
}
/\/\/ write control/,/if (!write_rst_n)/{
s/always_ff @(posedge rxclk or negedge write_rst_n)/always_ff @(posedge rxclk or negedge write_rst_n or negedge rst_n)/
s/if (!write_rst_n) begin/if (!write_rst_n || !rst_n) begin/
}
