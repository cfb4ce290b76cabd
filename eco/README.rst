Trigger interrupt as a metal-only change of release 1.2
=======================================================

The trigger interrupt is now part of the RTL (Haarbank-LPC interface, section Trigger
interrupt), and the design is laid out with it. The files here are the plan that would
have added it to release 1.2's layout from its spare cells, by metal alone. The new
layout does not need them, and neither make nor CI reads them.

They run at commit 2b242eb, where the Makefile includes eco/eco.mk and the RTL is
release 1.2's: ``make eco-irq-check eco-irq-bench eco-irq-mutants eco-irq-faults
eco-irq-synth`` on the patch, and ``make eco-irq-layout ECO_IRQ_BASE=<routed database>``
on a routed database with spares. haarbank_lpc_eco1.toml is that plan's sign-off
configuration, with its placeholders, which stands in signoff/ at that commit;
trigger_irq.rst is its description. The wrong interrupt rules that it planted
are now faults of the design's own configuration (tests/cases/irq_*.patch).

- trigger_irq.patch: the RTL and testbench change, as applied at that commit.
- trigger_irq_layout.tcl, trigger_irq_timing.tcl, trigger_irq_spares.txt: the layout
  change from spares and its timing budget.
- check_patch.py, cell_difference.py, eco.mk: the patch check, the cell comparison of the
  reference synthesis, and the make rules.
