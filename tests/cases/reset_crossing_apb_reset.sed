# Bad RTL for the reset crossing check's setup rule: the APB side's reset asserts at once from
# presetn again, so CTRL, TRIG_k, MODE and TRIG_CTRL can clear just before a rising pclk edge
# at which a crossing's held word samples them. The check must name one of those words at the
# fall of presetn.
s/^\(    \.SYNCHRONOUS *\)(1'b1)/\1(1'b0)/
