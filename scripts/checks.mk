# The project's own checks beside signoff: four-state reset, scan shift and the
# testbench's latency and switching figures, each with a test on a bad input.

BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
RESET_NETLIST = $(or $(CHECK_NETLIST),$(BUILD)/1_synth.v)
SCAN_NETLIST = $(or $(CHECK_NETLIST),$(BUILD)/3_scan.v)
CHAINS ?= $(BUILD)/scan_chains.txt
CASES := $(CHECKS_BUILD)/cases

# $(call must_fail,NAME,COMMAND,PATTERN): COMMAND must fail, and its log must hold PATTERN
must_fail = if $(2) > $(CASES)/$(1).log 2>&1; then cat $(CASES)/$(1).log; \
	  echo "$(1): the check passed a bad input" >&2; exit 1; fi; \
	cat $(CASES)/$(1).log; \
	grep -q '$(3)' $(CASES)/$(1).log || { echo "$(1): the check failed, but not with '$(3)'" >&2; exit 1; }

.PHONY: reset-check test-reset-check scan-shift test-scan-shift bench-figures test-bench-figures

# no control output unknown after reset, on the synthesized netlist
reset-check:
	python3 scripts/reset_check.py --netlist $(RESET_NETLIST) --build $(CHECKS_BUILD)/reset_check

test-reset-check:
	@mkdir -p $(CASES)
	sed -f tests/cases/reset_unconnected.sed $(RESET_NETLIST) > $(CASES)/reset_unconnected.v
	@if cmp -s $(RESET_NETLIST) $(CASES)/reset_unconnected.v; then \
	  echo "tests/cases/reset_unconnected.sed changed nothing in $(RESET_NETLIST)" >&2; exit 1; fi
	$(call must_fail,reset_unconnected,python3 scripts/reset_check.py --netlist $(CASES)/reset_unconnected.v \
	  --build $(CHECKS_BUILD)/reset_unconnected,^FAIL  reset_core .*cap_flush\[0\])

# every chain of the stitched netlist shifts a pattern through in exactly its length
scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(CHAINS) --build $(CHECKS_BUILD)/scan_shift

SCAN_SAMPLE := --top scan_sample --build $(CHECKS_BUILD)/scan_sample
test-scan-shift:
	@mkdir -p $(CASES)
	python3 scripts/scan_shift.py $(SCAN_SAMPLE) --netlist tests/cases/scan_sample.v \
	  --chains tests/cases/scan_sample_chains.txt
	sed -f tests/cases/scan_swapped.sed tests/cases/scan_sample_chains.txt > $(CASES)/scan_swapped.txt
	sed -f tests/cases/scan_short_chain.sed tests/cases/scan_sample_chains.txt > $(CASES)/scan_short_chain.txt
	sed -f tests/cases/scan_scd.sed tests/cases/scan_sample.v > $(CASES)/scan_scd.v
	$(call must_fail,scan_swapped,python3 scripts/scan_shift.py $(SCAN_SAMPLE) --netlist tests/cases/scan_sample.v \
	  --chains $(CASES)/scan_swapped.txt,^FAIL  scan_chain_0 .*flop 1 )
	$(call must_fail,scan_short_chain,python3 scripts/scan_shift.py $(SCAN_SAMPLE) --netlist tests/cases/scan_sample.v \
	  --chains $(CASES)/scan_short_chain.txt,^FAIL  scan_chain_0 .*first mismatch)
	$(call must_fail,scan_scd,python3 scripts/scan_shift.py $(SCAN_SAMPLE) --netlist $(CASES)/scan_scd.v \
	  --chains tests/cases/scan_sample_chains.txt,^FAIL  scan_chain_0 .*delay 3 cycles)
	sed -f tests/cases/scan_spare_idle.sed tests/cases/scan_sample.v > $(CASES)/scan_spare_idle.v
	sed -f tests/cases/scan_spare_clocked.sed tests/cases/scan_sample.v > $(CASES)/scan_spare_clocked.v
	python3 scripts/scan_shift.py $(SCAN_SAMPLE) --netlist $(CASES)/scan_spare_idle.v \
	  --chains tests/cases/scan_sample_chains.txt | grep '^PASS  scan_chained .*; 1 spare flops with a tied clock left out'
	$(call must_fail,scan_spare_clocked,python3 scripts/scan_shift.py $(SCAN_SAMPLE) --netlist $(CASES)/scan_spare_clocked.v \
	  --chains tests/cases/scan_sample_chains.txt,^FAIL  scan_chained .*1 scan flops in no chain)

# latency and clock switching from the testbench's own runs
bench-figures:
	python3 scripts/bench_figures.py --build $(CHECKS_BUILD)/bench_figures

# bad copies of the switch run's log that bench-figures just wrote
test-bench-figures: bench-figures
	@mkdir -p $(CASES)
	for name in lost_dword few_switches latency; do \
	  sed -f tests/cases/bench_$$name.sed $(CHECKS_BUILD)/bench_figures/switch.log > $(CASES)/bench_$$name.switch.log; \
	done
	$(call must_fail,bench_lost_dword,python3 scripts/bench_figures.py \
	  --log switch=$(CASES)/bench_lost_dword.switch.log,^FAIL  dwords_lost_after_flush)
	$(call must_fail,bench_few_switches,python3 scripts/bench_figures.py \
	  --log switch=$(CASES)/bench_few_switches.switch.log,^FAIL  switches )
	$(call must_fail,bench_latency,python3 scripts/bench_figures.py \
	  --log switch=$(CASES)/bench_latency.switch.log,^FAIL  latency_s0_func_lo)
