# Haarbank-LPC implementation flow: Yosys and OpenROAD, one script per stage.
# Each stage reads the previous checkpoint in $(BUILD) and writes its own. A stage is
# redone when the content of its inputs changes: every stage has a .inputs file with
# the hash of its scripts, checkpoints and settings, rewritten only when that hash moves.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN_TOP := haarbank_lpc
BUILD ?= build/flow
THREADS ?= 8

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# sources: design.json once it exists, else rtl/ with the package first
DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
else
RTL_FILES ?= $(wildcard rtl/lpc_pkg.sv) $(filter-out rtl/lpc_pkg.sv,$(wildcard rtl/*.sv))
endif

# trigger stages: the top's own default unless given on the command line
TOP_FILE := $(filter %/$(DESIGN_TOP).sv,$(RTL_FILES))
TRIGGER_STAGES ?= $(shell sed -n 's/.*parameter[^=]*TRIGGER_STAGES *= *\([0-9]*\).*/\1/p' $(TOP_FILE) /dev/null | head -1)

# kit views
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(BUILD)/views
SRAM_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
SRAM_LIBS := $(SRAMS:%=$(VIEWS)/%_TT_1p8V_25C.lib)

DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# timing mode that the flow repairs; the other functional mode is reported beside it
FLOW_MODE ?= func_hi
REPORT_MODES ?= func_hi func_lo
SDC_DIR ?= constraints

export DESIGN_TOP THREADS LIB_SLOW LIB_FAST SRAM_LEFS SRAM_LIBS DONT_USE_CELLS RTL_FILES TRIGGER_STAGES
# PLACE_OPTIMIZE=0 leaves out timing-driven placement and repair (CI's quick run)
PLACE_OPTIMIZE ?= 1
export FLOW_MODE SDC_DIR PLACE_OPTIMIZE
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads $(THREADS)
LOGS := $(BUILD)/logs

# $(call stamp,FILE,INPUT FILES,SETTINGS): FILE keeps the hash of the inputs' content
# and the settings, and is rewritten only when that hash changes
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: all signoff route-picture synth counts floorplan global-place global-scan place spares test-spares scan cts eco eco-round2 eco-round3 eco-parasitics power-sources clock-report test-clock-report test-trunk-opens grt route check-floorplan test-check-floorplan clean FORCE
all: place

# run-time copies of the SRAM views
$(BUILD)/0_views.inputs: FORCE
	@$(call stamp,$@,flow/views.py $(foreach s,$(SRAMS),$(SRAM_KIT)/lef/$(s).lef $(SRAM_KIT)/lib/$(s)_TT_1p8V_25C.lib),$(SRAMS))
$(SRAM_LEFS) $(SRAM_LIBS) &: $(BUILD)/0_views.inputs
	python3 flow/views.py $(SRAM_KIT) $(VIEWS) $(SRAMS)

# 1: synthesis
SYNTH_PERIOD_NS ?= 12.8
export SYNTH_PERIOD_NS
$(BUILD)/1_synth.inputs: FORCE $(SRAM_LIBS)
	@$(call stamp,$@,flow/synth.tcl $(RTL_FILES) $(SRAM_LIBS) $(LIB_SLOW),$(TRIGGER_STAGES) $(SYNTH_PERIOD_NS) $(RTL_FILES) $(DONT_USE_CELLS))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	@mkdir -p $(LOGS)
	SYNTH_NETLIST=$@ SYNTH_CELLS=$(BUILD)/cells_$(TRIGGER_STAGES).txt \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@tail -n 3 $(BUILD)/1_synth.stat

synth: $(BUILD)/1_synth.v

# cell counts per unit at 2, 4 and 6 trigger stages, apart from the flow's netlist
counts: $(SRAM_LIBS)
	@mkdir -p $(LOGS) $(BUILD)/counts
	for stages in 2 4 6; do \
	  TRIGGER_STAGES=$$stages SYNTH_NETLIST=$(BUILD)/counts/1_synth_$$stages.v SYNTH_CELLS=$(BUILD)/cells_$$stages.txt \
	    yosys -q -l $(LOGS)/1_synth_$$stages.log -c flow/synth.tcl > /dev/null & \
	done; wait
	@grep -h "^total" $(BUILD)/cells_2.txt $(BUILD)/cells_4.txt $(BUILD)/cells_6.txt

# 2: floorplan, pins, macros, power grid, taps, scan flops
$(BUILD)/2_floorplan.inputs: FORCE $(BUILD)/1_synth.v
	@$(call stamp,$@,flow/common.tcl flow/floorplan.tcl flow/pdn.tcl $(SDC_DIR)/*.sdc $(BUILD)/1_synth.v $(SRAM_LEFS),$(THREADS))
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	@mkdir -p $(LOGS)
	BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

floorplan: $(BUILD)/2_floorplan.odb

# 3: global placement, repair, timing-driven placement, detailed placement
$(BUILD)/3_place.inputs: FORCE $(BUILD)/2_floorplan.odb
	@$(call stamp,$@,flow/common.tcl flow/place.tcl flow/spares.tcl $(SDC_DIR)/*.sdc $(BUILD)/2_floorplan.odb,$(THREADS) $(PLACE_OPTIMIZE))
$(BUILD)/3_place.odb: $(BUILD)/3_place.inputs
	BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl

# CI's placement: the first global placement, made legal, without timing-driven
# placement or repair
$(BUILD)/3_global_place.odb: $(BUILD)/3_place.inputs
	BUILD=$(BUILD) PLACE_GLOBAL_ONLY=1 $(OPENROAD) -log $(LOGS)/3_global_place.log flow/place.tcl

global-place: $(BUILD)/3_global_place.odb

# CI's chains: the scan stage on the first global placement, in a folder of its own
GLOBAL_SCAN := $(BUILD)/global_scan
$(GLOBAL_SCAN)/3_scan.inputs: FORCE $(BUILD)/3_global_place.odb
	@$(call stamp,$@,flow/common.tcl flow/scan.tcl flow/ci_scan.tcl $(SDC_DIR)/*.sdc $(BUILD)/3_global_place.odb,$(THREADS))
$(GLOBAL_SCAN)/3_scan.odb: $(GLOBAL_SCAN)/3_scan.inputs
	@mkdir -p $(GLOBAL_SCAN)/logs
	cp $(BUILD)/3_global_place.odb $(GLOBAL_SCAN)/3_place.odb
	BUILD=$(GLOBAL_SCAN) $(OPENROAD) -log $(GLOBAL_SCAN)/logs/3_scan.log flow/ci_scan.tcl

global-scan: $(GLOBAL_SCAN)/3_scan.odb

# timing of each functional mode on the placed design, and a picture of it
PLACE_REPORTS := $(REPORT_MODES:%=$(BUILD)/reports/3_place_%.txt)
$(BUILD)/reports/3_place_%.txt: $(BUILD)/3_place.odb flow/report.tcl $(SDC_DIR)/%.sdc
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) MODE=$* REPORT=$@ $(OPENROAD) -log $(LOGS)/3_place_report_$*.log flow/report.tcl

$(BUILD)/place.png: $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py
	BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/picture.log flow/picture.tcl
	python3 flow/picture.py $(BUILD)/3_place_boxes.txt $@

place: $(BUILD)/3_place.odb $(PLACE_REPORTS) $(BUILD)/place.png
	@grep -h "^mode\|^wns\|^tns\|^utilization" $(PLACE_REPORTS)

# the floorplan check reads the timing-driven placement, or CI's global one with PLACED=global
PLACED ?= place
PLACED_ODB := $(if $(filter global,$(PLACED)),$(BUILD)/3_global_place.odb,$(BUILD)/3_place.odb)
check-floorplan: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# spare cell groups on a placed database (SPARES_ODB, default the placed one)
SPARES_ODB ?= $(PLACED_ODB)
spares: $(SPARES_ODB)
	CHECK_ODB=$(SPARES_ODB) BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/check_spares.log scripts/check_spares.tcl

# the spare check must fail with a group removed, a spare output connected and a domain group moved off its anchors
test-spares: $(SPARES_ODB)
	CHECK_SOURCE=$(SPARES_ODB) BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/wrong_spares.log tests/cases/wrong_spares.tcl
	if CHECK_ODB=$(BUILD)/tests/wrong_spares.odb BUILD=$(BUILD) $(OPENROAD) \
	    -log $(LOGS)/check_wrong_spares.log scripts/check_spares.tcl; then \
	  echo "the spare check passed a wrong database" >&2; exit 1; fi
	grep "^FAIL  reach" $(LOGS)/check_wrong_spares.log
	grep "^FAIL  connections" $(LOGS)/check_wrong_spares.log
	grep "^FAIL  anchors" $(LOGS)/check_wrong_spares.log

# 3b: scan chains stitched by location, one clock tree per chain
$(BUILD)/3_scan.inputs: FORCE $(BUILD)/3_place.odb
	@$(call stamp,$@,flow/common.tcl flow/scan.tcl $(SDC_DIR)/*.sdc $(BUILD)/3_place.odb,$(THREADS))
$(BUILD)/3_scan.odb $(BUILD)/scan_chains.txt &: $(BUILD)/3_scan.inputs
	BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/3_scan.log flow/scan.tcl

scan: $(BUILD)/3_scan.odb

# 4: clock trees, the SDC read again with propagated clocks, setup and hold repair
$(BUILD)/4_cts.inputs: FORCE $(BUILD)/3_scan.odb
	@$(call stamp,$@,flow/common.tcl flow/clock_trunk.tcl flow/cts.tcl $(SDC_DIR)/*.sdc $(BUILD)/3_scan.odb,$(THREADS))
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.inputs
	BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl

cts: $(BUILD)/4_cts.odb

# insertion delay and skew per clock at the slow corner, against the specification's limits:
# on the tree stage's database with placement estimates, or on another database with its
# extracted parasitics (CLOCK_ODB, CLOCK_SPEF), as the signoff target does on the final one
CLOCK_ODB ?= $(BUILD)/4_cts.odb
CLOCK_SPEF ?=
clock-report: $(CLOCK_ODB)
	CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(CLOCK_SPEF) BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/clock_report.log scripts/clock_report.tcl

# the clock report must fail on a database without trees
test-clock-report: $(BUILD)/3_place.odb
	if CHECK_ODB=$(BUILD)/3_place.odb BUILD=$(BUILD) $(OPENROAD) \
	    -log $(LOGS)/clock_report_untreed.log scripts/clock_report.tcl; then \
	  echo "the clock report passed a database without clock trees" >&2; exit 1; fi
	grep -c "^FAIL" $(LOGS)/clock_report_untreed.log

# the clock report must fail where a net between tree drivers lost the trunk rule, and
# pass it on the tree stage's own database
test-clock-rule: $(BUILD)/4_cts.odb
	CHECK_ODB=$< BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/clock_report_trunk_rule_kept.log scripts/clock_report.tcl || true
	grep "^PASS  trunk rule" $(LOGS)/clock_report_trunk_rule_kept.log
	CHECK_SOURCE=$< BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/trunk_rule_removed.log tests/cases/trunk_rule_removed.tcl
	if CHECK_ODB=$(BUILD)/tests/trunk_rule_removed.odb BUILD=$(BUILD) $(OPENROAD) \
	    -log $(LOGS)/clock_report_trunk_rule.log scripts/clock_report.tcl; then \
	  echo "the clock report passed a tree net without the trunk rule" >&2; exit 1; fi
	grep "^FAIL  trunk rule" $(LOGS)/clock_report_trunk_rule.log

# 5.1: global route on met1 to met4, timing on its parasitics, antenna repair
$(BUILD)/5_1_grt.inputs: FORCE $(BUILD)/4_cts.odb
	@$(call stamp,$@,flow/common.tcl flow/clock_trunk.tcl flow/global_route.tcl $(SDC_DIR)/*.sdc $(BUILD)/4_cts.odb,$(THREADS))
$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.inputs
	BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/5_1_grt.log flow/global_route.tcl

grt: $(BUILD)/5_1_grt.odb

# 5.2: detailed route on met1 to met4, antenna rounds, routed checks
$(BUILD)/5_2_route.inputs: FORCE $(BUILD)/5_1_grt.odb
	@$(call stamp,$@,flow/common.tcl flow/route.tcl $(SDC_DIR)/*.sdc $(BUILD)/5_1_grt.odb,$(THREADS))
$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.inputs
	BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/5_2_route.log flow/route.tcl

route: $(BUILD)/5_2_route.odb

# 5.3: timing ECO on the routed database, with sign-off's own parasitics of it. Sign-off
# extracts from a final database: the routed one is filled in a folder of its own (eco_pre),
# and the sign-off configuration, with that database in place of files.odb, runs the
# parasitics check there. Its slow and fast SPEFs are the ECO's. ECO_INPUT and ECO_SPEF_DIR
# point the ECO at another routed database and its SPEFs (ss_100C_1v60.spef, ff_n40C_1v95.spef).
# The route step starts again in a fresh session each time the router stops at DRT-1231, with
# the wires of that pin's net removed: release-4 stopped four times before its fifth start
# routed clean, so a start limit of 16 leaves room.
# the clock report must fail where a pin of a routed net between tree drivers is off its
# wire, and pass the final database's trunks
test-trunk-opens: $(BUILD)/6_final.odb
	CHECK_ODB=$< BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/clock_report_trunk_opens_kept.log scripts/clock_report.tcl || true
	grep "^PASS  trunk opens" $(LOGS)/clock_report_trunk_opens_kept.log
	CHECK_SOURCE=$< BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/trunk_pin_moved.log tests/cases/trunk_pin_moved.tcl
	if CHECK_ODB=$(BUILD)/tests/trunk_pin_moved.odb BUILD=$(BUILD) $(OPENROAD) \
	    -log $(LOGS)/clock_report_trunk_opens.log scripts/clock_report.tcl; then \
	  echo "the clock report passed a net between tree drivers with a pin off its wire" >&2; exit 1; fi
	grep "^FAIL  trunk opens" $(LOGS)/clock_report_trunk_opens.log

ECO_PRE := $(BUILD)/eco_pre
ECO_SIGNOFF := signoff/haarbank_lpc.toml
ECO_INPUT ?= $(BUILD)/5_2_route.odb
ECO_SPEF_DIR ?= $(ECO_PRE)/signoff/parasitics
ECO_SPEFS := $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(ECO_SPEF_DIR)/ff_n40C_1v95.spef
# one session a mode and pass, until a pass changes nothing; setup is repaired in the
# functional modes, hold in every mode
ECO_MODES ?= func_hi func_lo scan_shift
ECO_SETUP_MODES ?= func_hi func_lo
ECO_PASSES ?= 3
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.03
ECO_MAX_PASSES ?= 50
# the first session levels the clock trees' leaves on sign-off's parasitics (ECO_BALANCE=0: not)
ECO_BALANCE ?= 1
ECO_SETTINGS = $(ECO_MODES) / $(ECO_SETUP_MODES) / $(ECO_PASSES) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MAX_PASSES) $(ECO_BALANCE)

$(ECO_PRE)/6_final.inputs: FORCE $(ECO_INPUT) $(SRAM_LEFS) $(SRAM_LIBS)
	@$(call stamp,$@,flow/common.tcl flow/finish.tcl $(ECO_INPUT),)
$(ECO_PRE)/6_final.odb: $(ECO_PRE)/6_final.inputs
	@mkdir -p $(LOGS) $(ECO_PRE)/logs
	BUILD=$(ECO_PRE) ROUTED_ODB=$(ECO_INPUT) $(OPENROAD) -log $(LOGS)/5_3_eco_pre_finish.log flow/finish.tcl

$(ECO_PRE)/signoff.inputs: FORCE $(ECO_PRE)/6_final.odb
	@$(call stamp,$@,$(ECO_PRE)/6_final.odb $(ECO_SIGNOFF) signoff/haarbank_lpc.limits.toml,)
$(ECO_PRE)/signoff/parasitics/ss_100C_1v60.spef $(ECO_PRE)/signoff/parasitics/ff_n40C_1v95.spef &: $(ECO_PRE)/signoff.inputs
	sed 's|^odb = .*|odb = "$(ECO_PRE)/6_final.odb"|' $(ECO_SIGNOFF) > $(ECO_PRE)/haarbank_lpc.toml
	grep -qx 'odb = "$(ECO_PRE)/6_final.odb"' $(ECO_PRE)/haarbank_lpc.toml
	signoff run $(ECO_PRE)/haarbank_lpc.toml --only parasitics --out $(ECO_PRE)/signoff -j $(THREADS)

eco-parasitics: $(ECO_PRE)/signoff/parasitics/ss_100C_1v60.spef

$(BUILD)/5_3_eco.inputs: FORCE $(ECO_INPUT) $(ECO_SPEFS) $(SRAM_LIBS)
	@$(call stamp,$@,flow/common.tcl flow/clock_trunk.tcl flow/trunk_opens.tcl flow/eco.tcl $(SDC_DIR)/*.sdc $(ECO_INPUT) $(ECO_SPEFS) $(SRAM_LIBS),$(THREADS) $(ECO_SETTINGS))
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.inputs
	@mkdir -p $(LOGS) $(BUILD)/eco $(BUILD)/reports
	rm -f $(BUILD)/eco/*.odb $(BUILD)/eco/unruled_trunks.txt $(BUILD)/reports/5_3_eco.tsv
	export BUILD=$(BUILD) ECO_REPORT=$(BUILD)/reports/5_3_eco.tsv ECO_SETUP_MODES="$(ECO_SETUP_MODES)" \
	  ECO_SPEF_SLOW=$(word 1,$(ECO_SPEFS)) ECO_SPEF_FAST=$(word 2,$(ECO_SPEFS)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_PASSES=$(ECO_MAX_PASSES); \
	input=$(ECO_INPUT); round=0; total=0; \
	for pass in $$(seq $(ECO_PASSES)); do \
	  changed=0; \
	  for mode in $(ECO_MODES); do \
	    round=$$((round + 1)); output=$(BUILD)/eco/$${round}_$$mode.odb; \
	    ECO_STEP=repair ECO_LABEL=$$pass.$$round ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$$output \
	      ECO_BALANCE=$$([ $$round -eq 1 ] && echo $(ECO_BALANCE) || echo 0) \
	      $(OPENROAD) -log $(LOGS)/5_3_eco_$${round}_$$mode.log flow/eco.tcl; \
	    input=$$output; \
	    changed=$$((changed + $$(awk -F'\t' -v label=$$pass.$$round '$$1 == label && $$3 == "cells" { print $$4 + $$5 }' $$ECO_REPORT))); \
	  done; \
	  echo "ECO pass $$pass: $$changed cells added, changed or removed"; \
	  total=$$((total + changed)); \
	  if [ $$changed -eq 0 ]; then break; fi; \
	done; \
	if [ $$total -eq 0 ]; then \
	  echo "ECO: no cell changed in any session, so the round's database is its input"; \
	  cp $(ECO_INPUT) $@; rm -f $(BUILD)/eco/*.odb; exit 0; \
	fi; \
	for start in $$(seq 16); do \
	  status=0; \
	  ECO_STEP=route ECO_PASS_CHANGED=$$changed ECO_INPUT=$$input ECO_OUTPUT=$@ \
	    ECO_RESTART=$(BUILD)/eco/route_$$start.odb \
	    $(OPENROAD) -log $(LOGS)/5_3_eco_route_$$start.log flow/eco.tcl || status=$$?; \
	  if [ $$status -ne 3 ]; then break; fi; \
	  input=$(BUILD)/eco/route_$$start.odb; \
	done; \
	test $$status -eq 0
	rm -f $(BUILD)/eco/*.odb

eco: $(BUILD)/5_3_eco.odb

# 5.4: a second ECO round on the first one's database, with sign-off's parasitics of it.
# The first round repairs on placement estimates for the nets it routes again, and
# sign-off's extraction of eco-2 found some of those nets slower (setup -0.268 ns, 56 slew
# pins); the second round sees them as routed. It runs as the same rules in a folder of
# its own, without levelling the clock leaves again. Its database is the final one's source
# (eco-3 closed setup on the second round; the drivers that it left over the slew and load
# limits are now sized from sign-off's parasitics in each round).
ECO_ROUND2 := $(BUILD)/eco_round2
$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_eco.odb FORCE
	$(MAKE) eco BUILD=$(ECO_ROUND2) VIEWS=$(VIEWS) ECO_INPUT=$(BUILD)/5_3_eco.odb \
	  ECO_SPEF_DIR=$(ECO_ROUND2)/eco_pre/signoff/parasitics ECO_BALANCE=0
	if ! cmp -s $(ECO_ROUND2)/5_3_eco.odb $@; then cp $(ECO_ROUND2)/5_3_eco.odb $@; fi

eco-round2: $(BUILD)/5_4_eco.odb

# 5.5: a third round on the second one's database, with sign-off's parasitics of it. Each
# round's repairs route the nets that they touch again under incremental global routing,
# and nothing times those routes before the next round's extraction. In spares-4 the second
# round's global route took a 30 um net of a ring result flop round a congested patch to
# 300 um of wire, and sign-off found 6 pins over the slew limit (up to 1.018 ns) on the
# final database. The third round sizes or buffers such drivers on sign-off's parasitics.
# Where no session changes a cell, the round ends with its input as its database and routes
# nothing.
ECO_ROUND3 := $(BUILD)/eco_round3
$(BUILD)/5_5_eco.odb: $(BUILD)/5_4_eco.odb FORCE
	$(MAKE) eco BUILD=$(ECO_ROUND3) VIEWS=$(VIEWS) ECO_INPUT=$(BUILD)/5_4_eco.odb \
	  ECO_SPEF_DIR=$(ECO_ROUND3)/eco_pre/signoff/parasitics ECO_BALANCE=0
	if ! cmp -s $(ECO_ROUND3)/5_3_eco.odb $@; then cp $(ECO_ROUND3)/5_3_eco.odb $@; fi

eco-round3: $(BUILD)/5_5_eco.odb

# 6 and 7: fill, final database, GDS and hand-off views, from the third ECO round's
# database. The first round's is taken with ROUTED_ODB=$(BUILD)/5_3_eco.odb, the detailed
# route's with ROUTED_ODB=$(BUILD)/5_2_route.odb.
ROUTED_ODB ?= $(BUILD)/5_5_eco.odb
include flow/finish.mk

# picture of the routed layout from the GDS
$(BUILD)/route.png: $(BUILD)/6_final.gds flow/layout_picture.py
	$(KLAYOUT_PYTHON) flow/layout_picture.py $< $@

route-picture: $(BUILD)/route.png

# the project's own checks beside sign-off
include scripts/checks.mk
include scripts/release.mk

# sign-off's supply feed points, at the met5 strap ends of the floorplan
power-sources: $(BUILD)/2_floorplan.odb
	CHECK_ODB=$< OUTPUT=signoff/power.toml $(OPENROAD) -log $(LOGS)/power_sources.log scripts/power_sources.tcl

clean:
	rm -rf $(BUILD)

# the floorplan check must fail on a deliberately wrong floorplan
test-check-floorplan: $(PLACED_ODB)
	CHECK_SOURCE=$(PLACED_ODB) BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/wrong_floorplan.log tests/cases/wrong_floorplan.tcl
	if CHECK_ODB=$(BUILD)/tests/wrong_floorplan.odb BUILD=$(BUILD) $(OPENROAD) \
	    -log $(LOGS)/check_wrong_floorplan.log scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a wrong floorplan" >&2; exit 1; fi
	grep -c "^FAIL" $(LOGS)/check_wrong_floorplan.log

# Every result from a clean checkout, then the full sign-off and the project's own
# checks on the final netlist. Every check runs, and the target fails if any failed.
OWN_CHECKS := check-floorplan test-check-floorplan spares test-spares test-clock-report test-clock-rule test-trunk-opens \
	reset-check test-reset-check reset-crossing test-reset-crossing test-scan-shift bench-figures test-bench-figures
SIGNOFF_OUT := build/signoff/$(DESIGN_TOP)
signoff: $(BUILD)/6_final.gds views
	status=0; \
	signoff run signoff/haarbank_lpc.toml --record || status=1; \
	$(MAKE) clock-report CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) scan-shift CHECK_NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) reset-check CHECK_NETLIST=$(BUILD)/6_final.v || status=1; \
	exit $$status
