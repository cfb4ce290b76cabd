# 6: fill, final database and GDS; 7: hand-off views. Included by the Makefile.

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: finish gds views

# 6: filler and decap cells, final database, DEF and netlist
ROUTED_ODB ?= $(BUILD)/5_5_eco.odb
$(BUILD)/6_final.inputs: FORCE $(ROUTED_ODB)
	@$(call stamp,$@,flow/common.tcl flow/finish.tcl $(ROUTED_ODB),$(ROUTED_ODB))
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/6_final.inputs
	@mkdir -p $(LOGS)
	BUILD=$(BUILD) ROUTED_ODB=$(ROUTED_ODB) $(OPENROAD) -log $(LOGS)/6_finish.log flow/finish.tcl

finish: $(BUILD)/6_final.odb

# GDS from the DEF, with the kit's cell and SRAM layouts
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_KIT)/gds/%.gds)

$(BUILD)/6_gds.inputs: FORCE $(BUILD)/6_final.def
	@$(call stamp,$@,flow/gds.py $(BUILD)/6_final.def $(PLATFORM_DIR)/sky130hd.lyt $(GDS_LEFS) $(GDS_CELLS),$(DESIGN_TOP))
$(BUILD)/6_final.gds: $(BUILD)/6_gds.inputs
	$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/6_final.def --top $(DESIGN_TOP) \
	  --lyt $(PLATFORM_DIR)/sky130hd.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@ \
	  | tee $(LOGS)/6_gds.log

gds: $(BUILD)/6_final.gds

# 7: hand-off views
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func_hi func_lo scan_shift
MODEL_MODES := func_hi func_lo
TIMING_CORNERS := ss_100C_1v60 ff_n40C_1v95
EXTRACTION_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SPEFS := $(EXTRACTION_CORNERS:%=$(HANDOFF)/$(DESIGN_TOP)_%.spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(TIMING_CORNERS:%=$(HANDOFF)/$(DESIGN_TOP)_$(mode)_%.sdc))
HANDOFF_LIBS := $(foreach mode,$(MODEL_MODES),$(TIMING_CORNERS:%=$(HANDOFF)/$(DESIGN_TOP)_$(mode)_%.lib))
SDC_CHECKS := $(HANDOFF_SDCS:$(HANDOFF)/$(DESIGN_TOP)_%.sdc=$(LOGS)/7_sdc_check_%.txt)
LIB_CHECKS := $(HANDOFF_LIBS:$(HANDOFF)/$(DESIGN_TOP)_%.lib=$(LOGS)/7_lib_check_%.txt)
KIT_SRAM_LIBS := $(SRAMS:%=$(SRAM_KIT)/lib/%_TT_1p8V_25C.lib)

# words of a view's name: mode and corner
mode_of = $(firstword $(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
corner_of = $(subst $(call mode_of,$(1))_,,$(1))

# Parasitics and netlist are sign-off's own, from a run of its parasitics check on a copy
# of the configuration that names $(BUILD)/6_final.odb. The copy of the results checks
# that sign-off read that very file.
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
SIGNOFF_ARGS ?=
HANDOFF_SIGNOFF := $(BUILD)/handoff_signoff
HANDOFF_CONFIG := $(BUILD)/handoff_config/$(DESIGN_TOP).toml
$(BUILD)/7_parasitics.inputs: FORCE $(BUILD)/6_final.odb
	@$(call stamp,$@,flow/handoff_parasitics.py $(SIGNOFF_CONFIG) $(BUILD)/6_final.odb,$(SIGNOFF_ARGS) $(EXTRACTION_CORNERS))
$(HANDOFF_SPEFS) $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP).pg.v &: $(BUILD)/7_parasitics.inputs
	@mkdir -p $(LOGS) $(dir $(HANDOFF_CONFIG))
	sed 's|^odb = .*|odb = "$(BUILD)/6_final.odb"|' $(SIGNOFF_CONFIG) > $(HANDOFF_CONFIG)
	grep -qx 'odb = "$(BUILD)/6_final.odb"' $(HANDOFF_CONFIG)
	signoff run $(HANDOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --only parasitics --out $(HANDOFF_SIGNOFF) \
	  | tee $(LOGS)/7_parasitics.log
	python3 flow/handoff_parasitics.py --signoff $(HANDOFF_SIGNOFF) --odb $(BUILD)/6_final.odb \
	  --handoff $(HANDOFF) --top $(DESIGN_TOP) --corners $(EXTRACTION_CORNERS)

# abstract and pin map
$(BUILD)/7_abstract.inputs: FORCE $(BUILD)/6_final.odb
	@$(call stamp,$@,flow/common.tcl flow/handoff.tcl $(BUILD)/6_final.odb $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef,)
$(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP)_pins.txt &: $(BUILD)/7_abstract.inputs
	@mkdir -p $(LOGS)
	BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/7_abstract.log flow/handoff.tcl

# constraints of each mode at each timing corner, flattened on the extracted layout
$(BUILD)/7_sdc_%.inputs: FORCE $(BUILD)/6_final.odb $(HANDOFF_SPEFS)
	@$(call stamp,$@,flow/common.tcl flow/handoff_sdc.tcl $(SDC_DIR)/*.sdc /opt/signoff/sdc.tcl $(BUILD)/6_final.odb \
	  $(HANDOFF)/$(DESIGN_TOP)_$(call corner_of,$*).spef $(SRAM_LIBS),$*)
$(HANDOFF)/$(DESIGN_TOP)_%.sdc: $(BUILD)/7_sdc_%.inputs
	BUILD=$(BUILD) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) CORNER_LIB=$(SC_LIB_DIR)/sky130_fd_sc_hd__$(call corner_of,$*).lib \
	  $(OPENROAD) -log $(LOGS)/7_sdc_$*.log flow/handoff_sdc.tcl

# each hand-off SDC read alone in OpenSTA, with the kit's views and the hand-off netlist
$(LOGS)/7_sdc_check_%.txt: $(HANDOFF)/$(DESIGN_TOP)_%.sdc $(HANDOFF)/$(DESIGN_TOP).v flow/handoff_check.tcl
	TOP=$(DESIGN_TOP) SDC=$< NETLIST=$(HANDOFF)/$(DESIGN_TOP).v SPEF=$(HANDOFF)/$(DESIGN_TOP)_$(call corner_of,$*).spef \
	  LIBS="$(SC_LIB_DIR)/sky130_fd_sc_hd__$(call corner_of,$*).lib $(KIT_SRAM_LIBS)" REPORT=$@.new \
	  sta -no_init -no_splash -exit flow/handoff_check.tcl > $(LOGS)/7_sdc_check_$*.log 2>&1 \
	  || { tail -n 20 $(LOGS)/7_sdc_check_$*.log; exit 1; }
	mv $@.new $@
	@cat $@

# timing models, one corner per session
$(BUILD)/7_lib_%.inputs: FORCE $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN_TOP)_%.sdc
	@$(call stamp,$@,flow/common.tcl flow/handoff_liberty.tcl $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN_TOP)_$*.sdc \
	  $(HANDOFF)/$(DESIGN_TOP)_$(call corner_of,$*).spef $(SRAM_LIBS),$*)
$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(BUILD)/7_lib_%.inputs
	BUILD=$(BUILD) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) CORNER_LIB=$(SC_LIB_DIR)/sky130_fd_sc_hd__$(call corner_of,$*).lib \
	  $(OPENROAD) -log $(LOGS)/7_lib_$*.log flow/handoff_liberty.tcl

# each timing model read alone in OpenSTA
$(LOGS)/7_lib_check_%.txt: $(HANDOFF)/$(DESIGN_TOP)_%.lib flow/handoff_check.tcl
	TOP=$(DESIGN_TOP) MODEL=$< REPORT=$@.new sta -no_init -no_splash -exit flow/handoff_check.tcl \
	  > $(LOGS)/7_lib_check_$*.log 2>&1 || { tail -n 20 $(LOGS)/7_lib_check_$*.log; exit 1; }
	mv $@.new $@
	@cat $@

# the stamps above are made by pattern rules, and make would delete them as
# intermediate files after each run
.SECONDARY: $(HANDOFF_SDCS:$(HANDOFF)/$(DESIGN_TOP)_%.sdc=$(BUILD)/7_sdc_%.inputs) \
    $(HANDOFF_LIBS:$(HANDOFF)/$(DESIGN_TOP)_%.lib=$(BUILD)/7_lib_%.inputs)

# layout as it left the finishing stage
$(HANDOFF)/$(DESIGN_TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Chain order for the tester's patterns. The scan stage wrote it, and no later stage
# restitches, so it goes with the final database.
$(HANDOFF)/$(DESIGN_TOP)_scan_chains.txt: $(BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/scan_chains.txt $@

views: $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).v \
    $(HANDOFF)/$(DESIGN_TOP)_scan_chains.txt $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(SDC_CHECKS) $(LIB_CHECKS)
	@ls -l $(HANDOFF)
