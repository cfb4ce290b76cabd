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
