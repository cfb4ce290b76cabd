# Bad RTL for the reset crossing check's held-word rule: the APB side's bus synchronizers
# clear their held words at pclk edges while presetn is low, as well as while the core is
# in reset, so that a word can change while the core is taking it. The check must name
# such a word while presetn was asserted.
s/\.src_clear\( *\)(core_in_reset),/.src_clear\1(core_in_reset || !apb_rst_n),/
