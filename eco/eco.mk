# Release 1.3's trigger interrupt. The frozen RTL and testbench stay as they are; the
# change is eco/trigger_irq.patch, applied to a copy of the committed project under
# $(BUILD)/eco_trigger_irq/src. The ECO's configuration, bench, mutants and reference
# synthesis run from that copy's root, where design.json names the patched files.

ECO_IRQ := $(abspath $(BUILD))/eco_trigger_irq
ECO_IRQ_SRC := $(ECO_IRQ)/src
ECO_IRQ_PATCH := eco/trigger_irq.patch
ECO_IRQ_FILES := rtl/lpc_apb_regs.sv rtl/lpc_bus_sync.sv tb/haarbank_lpc_tb.sv tb/lpc_ref_model.sv
ECO_IRQ_CONFIG := signoff/haarbank_lpc_eco1.toml

.PHONY: eco-irq-check test-eco-irq-check eco-irq-copy eco-irq-bench eco-irq-mutants eco-irq-faults eco-irq-synth

# the patch applies exactly to the committed files and changes only its own
eco-irq-check:
	python3 eco/check_patch.py --patch $(ECO_IRQ_PATCH) --files $(ECO_IRQ_FILES) --work $(ECO_IRQ)/check

# the patch check must fail on a patch that also changes another file, and on one
# that no longer applies
test-eco-irq-check:
	@mkdir -p $(ECO_IRQ)/cases
	for name in stray_file stale_context; do \
	  sed -f tests/cases/eco_patch_$$name.sed $(ECO_IRQ_PATCH) > $(ECO_IRQ)/cases/$$name.patch; \
	  if cmp -s $(ECO_IRQ_PATCH) $(ECO_IRQ)/cases/$$name.patch; then \
	    echo "tests/cases/eco_patch_$$name.sed changed nothing" >&2; exit 1; fi; \
	  if python3 eco/check_patch.py --patch $(ECO_IRQ)/cases/$$name.patch --files $(ECO_IRQ_FILES) \
	      --work $(ECO_IRQ)/cases/$$name > $(ECO_IRQ)/cases/$$name.log 2>&1; then \
	    cat $(ECO_IRQ)/cases/$$name.log; echo "the patch check passed $$name" >&2; exit 1; fi; \
	  cat $(ECO_IRQ)/cases/$$name.log; \
	done
	grep -q '^FAIL  files' $(ECO_IRQ)/cases/stray_file.log
	grep -q '^FAIL  apply' $(ECO_IRQ)/cases/stale_context.log

# The copy is the committed tree with the ECO's own files from the working tree, so that
# work in progress elsewhere in the tree stays out of it. It is made again only when the
# commit or those files change, and its build folder is kept.
ECO_IRQ_OWN := $(wildcard eco/*) $(ECO_IRQ_CONFIG) $(wildcard tests/cases/eco_patch_*)
$(ECO_IRQ)/copy.inputs: FORCE
	@$(call stamp,$@,$(ECO_IRQ_OWN),$(shell git rev-parse HEAD))
$(ECO_IRQ_SRC)/.applied: $(ECO_IRQ)/copy.inputs
	python3 eco/check_patch.py --patch $(ECO_IRQ_PATCH) --files $(ECO_IRQ_FILES) --work $(ECO_IRQ)/check
	mkdir -p $(ECO_IRQ_SRC)
	find $(ECO_IRQ_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive HEAD | tar -x -C $(ECO_IRQ_SRC)
	tar -c $(ECO_IRQ_OWN) | tar -x -C $(ECO_IRQ_SRC)
	cd $(ECO_IRQ_SRC) && GIT_CEILING_DIRECTORIES=$(ECO_IRQ) git apply --whitespace=error-all $(abspath $(ECO_IRQ_PATCH))
	touch $@

eco-irq-copy: $(ECO_IRQ_SRC)/.applied

# every bench run on the patched RTL; the trigger run holds the interrupt's directed test
eco-irq-bench: $(ECO_IRQ_SRC)/.applied
	cd $(ECO_IRQ_SRC) && signoff run $(ECO_IRQ_CONFIG) --only design,bench -j $(THREADS) --out $(ECO_IRQ)/signoff/bench

eco-irq-mutants: $(ECO_IRQ_SRC)/.applied
	cd $(ECO_IRQ_SRC) && signoff run $(ECO_IRQ_CONFIG) --only coverage,mutants -j $(THREADS) --out $(ECO_IRQ)/signoff/mutants

# the wrong interrupt rules of the configuration's [[fault]] list, each planted in a copy
eco-irq-faults: $(ECO_IRQ_SRC)/.applied
	cd $(ECO_IRQ_SRC) && signoff run $(ECO_IRQ_CONFIG) --only faults -j $(THREADS) --out $(ECO_IRQ)/signoff/faults

# The ECO's reference netlist, by the flow's synthesis in the copy, against this build's
# netlist of the frozen RTL. The sources come from the copy's design.json, not from the
# list that this make exports.
eco-irq-synth: $(ECO_IRQ_SRC)/.applied $(BUILD)/1_synth.v
	unset RTL_FILES TRIGGER_STAGES; $(MAKE) -C $(ECO_IRQ_SRC) synth BUILD=build/flow THREADS=$(THREADS)
	python3 eco/cell_difference.py $(BUILD)/1_synth.stat $(ECO_IRQ_SRC)/build/flow/1_synth.stat \
	  | tee $(ECO_IRQ)/cell_difference.txt

# The change in a routed database, from its spare cells and by metal only. The base is
# release 1.2's final database, or another routed database with spares (ECO_IRQ_BASE).
ECO_IRQ_BASE ?= $(BUILD)/6_final.odb
ECO_IRQ_LAYOUT := $(ECO_IRQ)/layout
.PHONY: eco-irq-layout

$(ECO_IRQ_LAYOUT)/layout.inputs: FORCE $(ECO_IRQ_BASE) $(SRAM_LEFS) $(SRAM_LIBS)
	@$(call stamp,$@,flow/common.tcl flow/clock_trunk.tcl eco/trigger_irq_layout.tcl $(ECO_IRQ_BASE),$(THREADS))
$(ECO_IRQ_LAYOUT)/trigger_irq.odb: $(ECO_IRQ_LAYOUT)/layout.inputs
	rm -f $(ECO_IRQ_LAYOUT)/edited.odb $(ECO_IRQ_LAYOUT)/restart_*.odb
	export BUILD=$(BUILD) ECO_IRQ_OUTPUT=$(ECO_IRQ_LAYOUT); \
	ECO_IRQ_STEP=edit ECO_IRQ_INPUT=$(ECO_IRQ_BASE) \
	  $(OPENROAD) -log $(ECO_IRQ_LAYOUT)/edit.log eco/trigger_irq_layout.tcl; \
	input=$(ECO_IRQ_LAYOUT)/edited.odb; \
	for start in 1 2 3 4 5 6 7 8; do \
	  status=0; \
	  ECO_IRQ_STEP=route ECO_IRQ_INPUT=$$input ECO_IRQ_RESTART=$(ECO_IRQ_LAYOUT)/restart_$$start.odb \
	    $(OPENROAD) -log $(ECO_IRQ_LAYOUT)/route_$$start.log eco/trigger_irq_layout.tcl || status=$$?; \
	  if [ $$status -ne 3 ]; then break; fi; \
	  input=$(ECO_IRQ_LAYOUT)/restart_$$start.odb; \
	done; \
	test $$status -eq 0
	rm -f $(ECO_IRQ_LAYOUT)/restart_*.odb

# the layout's own checks (routing, antennas, placement) must all pass
eco-irq-layout: $(ECO_IRQ_LAYOUT)/trigger_irq.odb
	cat $(ECO_IRQ_LAYOUT)/report.txt
	grep -q '^layout ECO: 0 checks failed' $(ECO_IRQ_LAYOUT)/report.txt

# used spares exactly as listed and wired, every other spare still tied
ECO_IRQ_SPARES := eco/trigger_irq_spares.txt
.PHONY: eco-irq-spares test-eco-irq-spares
eco-irq-spares: $(ECO_IRQ_LAYOUT)/trigger_irq.odb
	CHECK_ODB=$< USED_SPARES=$(ECO_IRQ_SPARES) $(OPENROAD) -log $(ECO_IRQ_LAYOUT)/check_used_spares.log \
	  scripts/check_used_spares.tcl

# the used spare check must fail with one used spare back on its tie
test-eco-irq-spares: $(ECO_IRQ_LAYOUT)/trigger_irq.odb
	@mkdir -p $(ECO_IRQ)/cases
	CHECK_SOURCE=$< CHECK_OUTPUT=$(ECO_IRQ)/cases/used_spare_on_tie.odb $(OPENROAD) \
	  -log $(ECO_IRQ)/cases/used_spare_on_tie.log tests/cases/used_spare_on_tie.tcl
	if CHECK_ODB=$(ECO_IRQ)/cases/used_spare_on_tie.odb USED_SPARES=$(ECO_IRQ_SPARES) $(OPENROAD) \
	    -log $(ECO_IRQ)/cases/check_used_spare_on_tie.log scripts/check_used_spares.tcl; then \
	  echo "the used spare check passed a used spare left on its tie" >&2; exit 1; fi
	grep '^FAIL  connections .*spare_band101_nand2_1/B is on spare_band101_low' $(ECO_IRQ)/cases/check_used_spare_on_tie.log

# Paths of the timing budgets at the slow corner in func_hi, on parasitics that OpenRCX
# extracts from the base and from the changed database, each path against its budget,
# no pin over a slew or load limit that the base did not have, and hold in scan_shift
# at the fast corner on the new scan links
.PHONY: eco-irq-timing
eco-irq-timing: $(ECO_IRQ_LAYOUT)/trigger_irq.odb
	@mkdir -p $(ECO_IRQ)/timing
	BUILD=$(BUILD) TIMING_ODB=$(ECO_IRQ_BASE) TIMING_OUTPUT=$(ECO_IRQ)/timing TIMING_LABEL=base \
	  $(OPENROAD) -log $(ECO_IRQ)/timing/base.log eco/trigger_irq_timing.tcl
	BUILD=$(BUILD) TIMING_ODB=$< TIMING_OUTPUT=$(ECO_IRQ)/timing TIMING_LABEL=eco TIMING_BEFORE=$(ECO_IRQ)/timing/base.tsv \
	  $(OPENROAD) -log $(ECO_IRQ)/timing/eco.log eco/trigger_irq_timing.tcl
	BUILD=$(BUILD) TIMING_ODB=$< TIMING_OUTPUT=$(ECO_IRQ)/timing TIMING_LABEL=eco TIMING_MODE=scan_shift \
	  $(OPENROAD) -log $(ECO_IRQ)/timing/eco_scan.log eco/trigger_irq_timing.tcl
	grep -q '^scan links: [0-9]*, 0 below zero' $(ECO_IRQ)/timing/eco_scan_hold.txt
	grep -q '^timing budgets: 0 of' $(ECO_IRQ)/timing/budgets.txt
	grep -q '^new slew or load violations: 0$$' $(ECO_IRQ)/timing/budgets.txt
