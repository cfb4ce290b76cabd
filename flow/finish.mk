# 6: fill, final database and GDS; 7: hand-off views. Included by the Makefile.

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: finish gds views

# 6: filler and decap cells, final database, DEF and netlist
ROUTED_ODB ?= $(BUILD)/5_2_route.odb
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
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF)/$(DESIGN_TOP)_%.sdc)
HANDOFF_LIBS := $(foreach mode,$(MODEL_MODES),$(HANDOFF)/$(DESIGN_TOP)_$(mode)_slow.lib $(HANDOFF)/$(DESIGN_TOP)_$(mode)_fast.lib)

# parasitics and abstract
$(BUILD)/7_handoff.inputs: FORCE $(BUILD)/6_final.odb
	@$(call stamp,$@,flow/common.tcl flow/handoff.tcl $(BUILD)/6_final.odb $(PLATFORM_DIR)/rcx_patterns.rules,)
$(HANDOFF)/$(DESIGN_TOP).spef $(HANDOFF)/$(DESIGN_TOP).lef &: $(BUILD)/7_handoff.inputs
	BUILD=$(BUILD) $(OPENROAD) -log $(LOGS)/7_handoff.log flow/handoff.tcl

# constraints of each mode, measured on the extracted layout
$(BUILD)/7_sdc_%.inputs: FORCE $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN_TOP).spef
	@$(call stamp,$@,flow/common.tcl flow/handoff_sdc.tcl $(SDC_DIR)/*.sdc $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN_TOP).spef,$*)
$(HANDOFF)/$(DESIGN_TOP)_%.sdc: $(BUILD)/7_sdc_%.inputs
	BUILD=$(BUILD) MODE=$* $(OPENROAD) -log $(LOGS)/7_handoff_sdc_$*.log flow/handoff_sdc.tcl

# timing models, one corner per session
$(BUILD)/7_lib_%_slow.inputs: FORCE $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN_TOP)_%.sdc
	@$(call stamp,$@,flow/common.tcl flow/handoff_liberty.tcl $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN_TOP).spef $(HANDOFF)/$(DESIGN_TOP)_$*.sdc $(LIB_SLOW) $(SRAM_LIBS),$*)
$(BUILD)/7_lib_%_fast.inputs: FORCE $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN_TOP)_%.sdc
	@$(call stamp,$@,flow/common.tcl flow/handoff_liberty.tcl $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN_TOP).spef $(HANDOFF)/$(DESIGN_TOP)_$*.sdc $(LIB_FAST) $(SRAM_LIBS),$*)
$(HANDOFF)/$(DESIGN_TOP)_%_slow.lib: $(BUILD)/7_lib_%_slow.inputs
	BUILD=$(BUILD) MODE=$* CORNER=slow $(OPENROAD) -log $(LOGS)/7_handoff_lib_$*_slow.log flow/handoff_liberty.tcl
$(HANDOFF)/$(DESIGN_TOP)_%_fast.lib: $(BUILD)/7_lib_%_fast.inputs
	BUILD=$(BUILD) MODE=$* CORNER=fast $(OPENROAD) -log $(LOGS)/7_handoff_lib_$*_fast.log flow/handoff_liberty.tcl

# the stamps above are made by pattern rules, and make would delete them as
# intermediate files after each run
.SECONDARY: $(HANDOFF_MODES:%=$(BUILD)/7_sdc_%.inputs) $(HANDOFF_LIBS:$(HANDOFF)/$(DESIGN_TOP)_%.lib=$(BUILD)/7_lib_%.inputs)

# layout and netlist as they left the finishing stage
$(HANDOFF)/$(DESIGN_TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/$(DESIGN_TOP).v: $(BUILD)/6_final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

views: $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP).lef \
    $(HANDOFF)/$(DESIGN_TOP).spef $(HANDOFF_SDCS) $(HANDOFF_LIBS)
	@ls -l $(HANDOFF)
