# The project's own checks beside signoff: four-state reset, reset crossings, scan shift,
# the testbench's latency and switching figures and the trigger's stage copies, each with a
# test on a bad input.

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

# Registers change only at their own clock's edge while their own reset is released, a
# crossing's held word only while its loop is idle, and no register loads a word that a
# reset changed off its edge within the setup window before it, with each reset asserted
# alone in traffic (Verilator). RESET_CROSSING_ROOT names another tree, whose design.json
# gives the RTL.
.PHONY: reset-crossing test-reset-crossing

RESET_CROSSING_ROOT ?= .
RESET_CROSSING_BUILD ?= $(CHECKS_BUILD)/reset_crossing
RESET_CROSSING_SEED ?= 1
RESET_CROSSING_ROUNDS ?= 30
RESET_CROSSING_SECONDS ?= 300
RESET_CROSSING_JOBS ?= 4
RESET_CROSSING_FILES = $(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(RESET_CROSSING_ROOT)/design.json'))['files']))")
RESET_CROSSING_RTL = $(addprefix $(RESET_CROSSING_ROOT)/,$(RESET_CROSSING_FILES))
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

reset-crossing:
	@mkdir -p $(RESET_CROSSING_BUILD)
	@test -n "$(RESET_CROSSING_RTL)" || { echo "FAIL  reset_crossing  no RTL in $(RESET_CROSSING_ROOT)/design.json"; exit 1; }
	@# run-time copies of the kit's SRAM models with their access messages off
	@for name in $(SRAMS); do \
	  sed 's/^\( *parameter VERBOSE *= *\)1/\10/' $(SRAM_KIT)/verilog/$$name.v > $(RESET_CROSSING_BUILD)/$$name.v; \
	  grep -q '^ *parameter VERBOSE *= *0' $(RESET_CROSSING_BUILD)/$$name.v || \
	    { echo "FAIL  reset_crossing  $$name has no VERBOSE parameter to turn off"; exit 1; }; \
	done
	@# the watchers' evaluation is split into small functions, so that the C++ compiles in parallel
	verilator --binary --timing -j $(RESET_CROSSING_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module reset_crossing_tb --Mdir $(RESET_CROSSING_BUILD)/obj \
	  --output-split-cfuncs 500 \
	  $(RESET_CROSSING_RTL) tb/lpc_tb_pkg.sv tests/reset_crossing_tb.sv $(SRAMS:%=$(RESET_CROSSING_BUILD)/%.v) \
	  $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v > $(RESET_CROSSING_BUILD)/build.log 2>&1 || \
	  { grep '%Error' $(RESET_CROSSING_BUILD)/build.log | head -n 20; \
	    echo "FAIL  reset_crossing  the testbench did not build ($(RESET_CROSSING_BUILD)/build.log)"; exit 1; }
	@status=0; \
	timeout $(RESET_CROSSING_SECONDS) $(RESET_CROSSING_BUILD)/obj/Vreset_crossing_tb +seed=$(RESET_CROSSING_SEED) \
	  +rounds=$(RESET_CROSSING_ROUNDS) > $(RESET_CROSSING_BUILD)/run.log 2>&1 || status=$$?; \
	cat $(RESET_CROSSING_BUILD)/run.log; \
	if [ $$status -eq 124 ]; then echo "FAIL  reset_crossing  no verdict within $(RESET_CROSSING_SECONDS) s"; exit 1; fi; \
	if [ $$status -eq 0 ] && grep -q '^PASS  reset_crossing ' $(RESET_CROSSING_BUILD)/run.log; then exit 0; fi; \
	grep -q '^FAIL  reset_crossing ' $(RESET_CROSSING_BUILD)/run.log || \
	  echo "FAIL  reset_crossing  the run ended with status $$status and no verdict"; \
	exit 1

# $(call reset_crossing_case,CASE,FILE,LINES): a copy of the RTL in which tests/cases/CASE.sed
# has changed exactly LINES lines of rtl/FILE
reset_crossing_case = rm -rf $(CASES)/$(1)/rtl; mkdir -p $(CASES)/$(1); \
	cp $(RESET_CROSSING_ROOT)/design.json $(CASES)/$(1)/; \
	tar -c -C $(RESET_CROSSING_ROOT) $(RESET_CROSSING_FILES) | tar -x -C $(CASES)/$(1); \
	sed -f tests/cases/$(1).sed $(RESET_CROSSING_ROOT)/rtl/$(2) > $(CASES)/$(1)/rtl/$(2); \
	changed=$$(diff $(RESET_CROSSING_ROOT)/rtl/$(2) $(CASES)/$(1)/rtl/$(2) | grep -c '^>' || true); \
	if [ "$$changed" -ne $(3) ]; then \
	  echo "tests/cases/$(1).sed changed $$changed lines of rtl/$(2), not $(3)" >&2; exit 1; fi

# reset-crossing on such a copy
reset_crossing_on = $(MAKE) --no-print-directory reset-crossing \
	RESET_CROSSING_ROOT=$(CASES)/$(1) RESET_CROSSING_BUILD=$(CASES)/$(1)/build

# The check must fail on copies of the RTL in which:
# - S0 is cleared by the rx reset pin again and the rx write side by the core reset, naming
#   S0 (by both rules) and the write pointer;
# - presetn clears the APB side's held words, naming one of them;
# - the rx reset clears the drop count at once, naming the drop count's word by the setup rule;
# - presetn asserts the APB side's reset at once, naming a configuration or command word by
#   the setup rule.
test-reset-crossing:
	@mkdir -p $(CASES)
	$(call reset_crossing_case,reset_crossing_planted,lpc_rx_fifo.sv,4)
	$(call must_fail,reset_crossing_planted,$(call reset_crossing_on,reset_crossing_planted),^FAIL  dut.u_fifo_i.s0_data .*at the fall of rxrst_i_n)
	grep -q '^FAIL  dut.u_fifo_[it].write_pointer .*at the fall of rst_n' $(CASES)/reset_crossing_planted.log || \
	  { echo "reset_crossing_planted: the rx write side cleared by rst_n was not named" >&2; exit 1; }
	grep -q '^FAIL  dut.u_fifo_\([it]\).S0  .* loads of dut.u_link_\1.u_decode.S1 .*at the fall of rxrst_\1_n' \
	  $(CASES)/reset_crossing_planted.log || \
	  { echo "reset_crossing_planted: S1 taking an S0 that the rx reset pin cleared was not named" >&2; exit 1; }
	$(call reset_crossing_case,reset_crossing_held,lpc_apb_regs.sv,6)
	$(call must_fail,reset_crossing_held,$(call reset_crossing_on,reset_crossing_held),^FAIL  dut.u_apb.u_.*sync.held .*while presetn was asserted)
	$(call reset_crossing_case,reset_crossing_drops,lpc_rx_fifo.sv,8)
	$(call must_fail,reset_crossing_drops,$(call reset_crossing_on,reset_crossing_drops),^FAIL  dut.u_fifo_\([it]\).u_drop_sync.src_data  .* loads of dut.u_fifo_\1.u_drop_sync.held .*at the fall of rxrst_\1_n)
	$(call reset_crossing_case,reset_crossing_apb_reset,lpc_apb_regs.sv,1)
	$(call must_fail,reset_crossing_apb_reset,$(call reset_crossing_on,reset_crossing_apb_reset),^FAIL  dut.u_apb.*_sync.src_data  .* loads of dut.u_apb.*_sync.held at a pclk edge .*at the fall of presetn)

# The trigger sequencer, proved on lpc_trigger alone with SymbiYosys (abc pdr) against a
# reference walk on the stage copies that each arm takes from cfg_value: fires, their
# count, armed and fired follow it at every edge, with any legal last, rearm and APB reset.
# TRIGGER_HOLD_SBY names another configuration.
.PHONY: trigger-hold test-trigger-hold

TRIGGER_HOLD_SBY ?= tests/trigger_hold.sby
TRIGGER_HOLD_BUILD ?= $(CHECKS_BUILD)/trigger_hold
TRIGGER_HOLD_SECONDS ?= 600
TRIGGER_HOLD_ASSERTS := lane_0 lane_1 lane_2 lane_3 armed_walk fired_state fire_total stage_one_hot last_one_hot

trigger-hold:
	@mkdir -p $(dir $(TRIGGER_HOLD_BUILD))
	@status=0; \
	timeout $(TRIGGER_HOLD_SECONDS) sby -f -d $(TRIGGER_HOLD_BUILD) $(TRIGGER_HOLD_SBY) \
	  > $(TRIGGER_HOLD_BUILD).log 2>&1 || status=$$?; \
	grep -E 'Assert failed|summary: engine_[0-9]+ .* returned|DONE \(' $(TRIGGER_HOLD_BUILD).log; \
	if [ $$status -eq 124 ]; then echo "FAIL  trigger_hold  no verdict within $(TRIGGER_HOLD_SECONDS) s"; exit 1; fi; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(TRIGGER_HOLD_BUILD).log; then \
	  names=$$(python3 -c "import json; print(' '.join(a[-1].lstrip('\\\\') for a in \
	    json.load(open('$(TRIGGER_HOLD_BUILD)/model/design_aiger.ywa'))['asserts']))"); \
	  for name in $(TRIGGER_HOLD_ASSERTS); do \
	    case " $$names " in *" $$name "*) ;; \
	      *) echo "FAIL  trigger_hold  the proof holds no assertion $$name (proved: $$names)"; exit 1;; esac; \
	  done; \
	  echo "PASS  trigger_hold  proved: $$names"; \
	  exit 0; fi; \
	echo "FAIL  trigger_hold  sby ended with status $$status ($(TRIGGER_HOLD_BUILD).log)"; \
	exit 1

# $(call trigger_hold_case,CASE): a copy of rtl/lpc_trigger.sv in which tests/cases/CASE.sed
# has changed exactly one line, and a copy of the proof's configuration that reads it
trigger_hold_case = mkdir -p $(CASES)/$(1); \
	sed -f tests/cases/$(1).sed rtl/lpc_trigger.sv > $(CASES)/$(1)/lpc_trigger.sv; \
	changed=$$(diff rtl/lpc_trigger.sv $(CASES)/$(1)/lpc_trigger.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then \
	  echo "tests/cases/$(1).sed changed $$changed lines of rtl/lpc_trigger.sv, not 1" >&2; exit 1; fi; \
	sed 's\#^rtl/lpc_trigger\.sv$$\#lpc_trigger.sv $(CASES)/$(1)/lpc_trigger.sv\#' $(TRIGGER_HOLD_SBY) \
	  > $(CASES)/$(1)/trigger_hold.sby; \
	grep -q '^lpc_trigger.sv $(CASES)/$(1)/' $(CASES)/$(1)/trigger_hold.sby || \
	  { echo "$(TRIGGER_HOLD_SBY) names no rtl/lpc_trigger.sv to replace" >&2; exit 1; }

# trigger-hold on such a copy
trigger_hold_on = $(MAKE) --no-print-directory trigger-hold \
	TRIGGER_HOLD_SBY=$(CASES)/$(1)/trigger_hold.sby TRIGGER_HOLD_BUILD=$(CASES)/$(1)/proof

# The check must fail, on one of the bench's assertions, on copies of the trigger in which:
# - the copies no longer hold between an arm's load and its command;
# - a command no longer takes last;
# - the APB reset no longer disarms the walk.
# The last two pass the proof with last and the APB reset tied to 0. The assertion named
# varies from run to run, because the solver's trace can end after the first cycle that
# differs.
test-trigger-hold:
	@mkdir -p $(CASES)
	$(call trigger_hold_case,trigger_hold_removed)
	$(call must_fail,trigger_hold_removed,$(call trigger_hold_on,trigger_hold_removed),Assert failed in trigger_hold: )
	$(call trigger_hold_case,trigger_last_ignored)
	$(call must_fail,trigger_last_ignored,$(call trigger_hold_on,trigger_last_ignored),Assert failed in trigger_hold: )
	$(call trigger_hold_case,trigger_reset_kept)
	$(call must_fail,trigger_reset_kept,$(call trigger_hold_on,trigger_reset_kept),Assert failed in trigger_hold: )
