# Bad RTL for the reset crossing check's setup rule: the drop count is cleared at once by the
# write side's reset again, which asserts straight from the rx reset pin, so the drop loop's
# held word can load a count that is being cleared at the next rx edge. The check must name
# the drop count's word at the fall of its own rx reset.
/\/\/ drop count/,/^  end/{
s/^  always_ff @(posedge rxclk) begin/  always_ff @(posedge rxclk or negedge write_rst_n) begin/
s/^    dropped <= drop && write_rst_n;/    if (!write_rst_n) begin\n      dropped <= 1'b0;\n      drops   <= '0;\n    end else begin\n      dropped <= drop;/
s/^    drops   <= (count_released ? drops : 32'd0) + 32'(dropped);/      drops   <= drops + 32'(dropped);\n    end/
}
