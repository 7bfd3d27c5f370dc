# Gwadar-CXP hand-off views

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typ fast
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_CONFIG ?= signoff/gwadar.toml
# The run's name for the manifest, as its record in runs/ gives it
HANDOFF_RUN ?=

# Typical corner, as the flow lists the other two
PHY_LIB_TYP ?= views/cxp_rx_phy_typ.lib
LIBS_TYP ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/$(LINK_BUFFER_MASTER)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(BANK_MASTER)_typ_1p20V_25C.lib \
  $(PHY_LIB_TYP) \
  $(ANALOG_PAD_LIB)

# The sign-off corner's name for each hand-off corner
signoff_corner = $(shell sed -n 's/^name = "\($(1)[^"]*\)"/\1/p' $(SIGNOFF_CONFIG))

HANDOFF_PHY_VIEWS := $(PHY_LEF) $(PHY_LIB_SLOW) $(PHY_LIB_TYP) $(PHY_LIB_FAST)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .lef .v .pg.v _func.sdc _shift.sdc _func_ports.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib)) \
  $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_PHY_VIEWS)))
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(BUILD_DIR)/handoff_check TOP=$(TOP) \
  CORNERS="$(HANDOFF_CORNERS)" DIE_SIZE_UM=$(DIE_SIZE_UM) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  LIBS_SLOW="$(LIBS_SLOW)" LIBS_TYP="$(LIBS_TYP)" LIBS_FAST="$(LIBS_FAST)" \
  tests/handoff/run.sh 2>&1 | tee $(LOG_DIR)/handoff_check.log

.PHONY: handoff handoff-check

# Views, manifest, then the read-back checks
handoff: $(HANDOFF_DIR)/manifest.csv | $(LOG_DIR)
	time $(HANDOFF_CHECK)

handoff-check: $(ANALOG_PAD_LIB) | $(LOG_DIR)
	time $(HANDOFF_CHECK)

$(HANDOFF_DIR):
	mkdir -p $@

# Routed GDS with seal ring and fill
$(HANDOFF_DIR)/$(TOP).gds: $(BUILD_DIR)/final.gds | $(HANDOFF_DIR)
	cp $< $@.tmp
	mv $@.tmp $@

# Abstract and the netlist with supply pins, from the final database
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).pg.v &: $(BUILD_DIR)/final.odb flow/handoff_layout.tcl \
  | $(HANDOFF_DIR) $(LOG_DIR)
	time LEF_OUTPUT=$(HANDOFF_DIR)/$(TOP).lef NETLIST_OUTPUT=$(HANDOFF_DIR)/$(TOP).pg.v \
	  $(OPENROAD) flow/handoff_layout.tcl 2>&1 | tee $(LOG_DIR)/handoff_layout.log

# Netlist as the flow wrote it with the final database
$(HANDOFF_DIR)/$(TOP).v: $(BUILD_DIR)/final.odb | $(HANDOFF_DIR)
	cp $(BUILD_DIR)/final.v $@.tmp
	mv $@.tmp $@

# Constraints of each mode as signed off, with propagated clocks
$(HANDOFF_DIR)/$(TOP)_func.sdc: $(FUNC_SDC) flow/handoff_sdc.tcl | $(HANDOFF_DIR)
	tclsh flow/handoff_sdc.tcl $< $@

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(SHIFT_SDC) flow/handoff_sdc.tcl | $(HANDOFF_DIR)
	tclsh flow/handoff_sdc.tcl $< $@

# Port constraints of the functional mode for the timing models
$(HANDOFF_DIR)/$(TOP)_func_ports.sdc: $(HANDOFF_DIR)/$(TOP)_func.sdc $(BUILD_DIR)/final.odb \
  flow/handoff_ports.tcl flow/libraries.tcl $(ANALOG_PAD_LIB) | $(LOG_DIR)
	time CORNER=slow SDC=$< OUTPUT=$@.tmp $(OPENROAD) flow/handoff_ports.tcl 2>&1 \
	  | tee $(LOG_DIR)/handoff_ports.log
	mv $@.tmp $@

# Parasitics and timing model of one corner. The parasitics are those of
# the sign-off command's run, which extracts the final database afresh for
# each corner. They are taken only when that run read this database.
define handoff_corner_rules
$(HANDOFF_DIR)/$(TOP)_$(1).spef: $(BUILD_DIR)/final.odb $(SIGNOFF_OUT)/parasitics/$(call signoff_corner,$(1)).spef \
  | $(HANDOFF_DIR)
	@cmp -s $(SIGNOFF_OUT)/layout/final.odb $(BUILD_DIR)/final.odb || { \
	  echo "handoff: FAIL, the sign-off run in $(SIGNOFF_OUT) did not read $(BUILD_DIR)/final.odb"; exit 1; }
	cp $(SIGNOFF_OUT)/parasitics/$(call signoff_corner,$(1)).spef $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(BUILD_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)_$(1).spef \
  $(HANDOFF_DIR)/$(TOP)_func.sdc flow/handoff_model.tcl flow/libraries.tcl $(ANALOG_PAD_LIB) | $(LOG_DIR)
	time CORNER=$(1) LIBS_TYP="$(LIBS_TYP)" SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc \
	  SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef OUTPUT=$$@.tmp \
	  $(OPENROAD) flow/handoff_model.tcl 2>&1 | tee $(LOG_DIR)/handoff_model_$(1).log
	mv $$@.tmp $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(corner))))

# The PHY's views as the project wrote them
$(HANDOFF_DIR)/cxp_rx_phy%: views/cxp_rx_phy% | $(HANDOFF_DIR)
	cp $< $@

# Manifest of every file with the run and commit that made it
$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_FILES) flow/handoff_manifest.py
	SIGNOFF_OUT=$(SIGNOFF_OUT) HANDOFF_RUN="$(HANDOFF_RUN)" python3 flow/handoff_manifest.py $(BUILD_DIR) $(HANDOFF_DIR) $@
