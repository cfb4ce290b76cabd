# Bad RTL for the trigger's formal check: the APB reset no longer disarms the walk, so a
# sequence armed before presetn goes on after it.
/^      if (apb_reset) begin$/,/^      end else if (command) begin$/s/^\(        stage      <= \)'0;/\1walk[4];/
