# Project sign-off scripts

# Inputs and outputs
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_CHECKS_DIR ?= build/signoff_checks
SIGNOFF_ODB ?= $(BUILD_DIR)/final.odb
SIGNOFF_CORNERS ?= slow fast typ
SIGNOFF_THREADS ?= 2

# Typical corner, as the flow lists the other two
PHY_LIB_TYP ?= views/cxp_rx_phy_typ.lib
LIBS_TYP ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/$(LINK_BUFFER_MASTER)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(BANK_MASTER)_typ_1p20V_25C.lib \
  $(PHY_LIB_TYP) \
  $(ANALOG_PAD_LIB)

SIGNOFF_CHECK_ENV = ODB=$(SIGNOFF_ODB) SIGNOFF_OUT=$(SIGNOFF_OUT) OUT_DIR=$(SIGNOFF_CHECKS_DIR) \
  CORNERS="$(SIGNOFF_CORNERS)" NUM_THREADS=$(SIGNOFF_THREADS) SDC=$(FUNC_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) PHY_MASTER=$(PHY_MASTER) \
  LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" LIBS_TYP="$(LIBS_TYP)"

# Each target reads the SPEF and ir tables that the signoff command left in
# its output folder, so the command must have run on the same database.
.PHONY: signoff-checks signoff-port-window signoff-clock-tree signoff-utilization signoff-vdda-loop

# Every script runs, and the target fails if any of them failed
signoff-checks: $(ANALOG_PAD_LIB)
	@failed=0; \
	for script in port_window.sh clock_tree.sh utilization.sh vdda_loop.py; do \
	  echo tests/signoff/$$script; \
	  $(SIGNOFF_CHECK_ENV) tests/signoff/$$script || failed=$$((failed + 1)); \
	done; \
	echo tests/signoff/signal_layers.py; \
	tests/signoff/signal_layers.py $(BUILD_DIR)/final.def Metal5 || failed=$$((failed + 1)); \
	echo tests/signoff/bond_wires.py; \
	$(PYTHON) tests/signoff/bond_wires.py $(BOND_CSV) $(BUILD_DIR)/final.def --lef $(BOND_LEF) || failed=$$((failed + 1)); \
	echo tests/signoff/coax_routes.py; \
	$(PYTHON) tests/signoff/coax_routes.py $(BUILD_DIR)/final.def $(TECH_LEF) || failed=$$((failed + 1)); \
	echo "signoff checks: $$failed of 7 failed"; \
	test $$failed -eq 0

signoff-port-window: $(ANALOG_PAD_LIB)
	@echo tests/signoff/port_window.sh
	@$(SIGNOFF_CHECK_ENV) tests/signoff/port_window.sh

signoff-clock-tree: $(ANALOG_PAD_LIB)
	@echo tests/signoff/clock_tree.sh
	@$(SIGNOFF_CHECK_ENV) tests/signoff/clock_tree.sh

signoff-utilization:
	@echo tests/signoff/utilization.sh
	@$(SIGNOFF_CHECK_ENV) tests/signoff/utilization.sh

signoff-vdda-loop:
	@echo tests/signoff/vdda_loop.py
	@$(SIGNOFF_CHECK_ENV) tests/signoff/vdda_loop.py
