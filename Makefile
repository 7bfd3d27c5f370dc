# Gwadar-CXP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := gwadar
BUILD_DIR := build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
NUM_THREADS ?= 4

include flow/settings.mk

SYNTH_VARS := TOP RTL_FILES ABC_SCRIPT NUM_CONTEXTS CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF \
  DONT_USE_CELLS TIEHI_CELL TIELO_CELL LIBS_SLOW PHY_MASTER
FLOORPLAN_VARS := TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SLOW LIBS_FAST DONT_USE_CELLS \
  LINK_BUFFER_MASTER BANK_MASTER PHY_MASTER DIE_SIZE_UM IO_OFFSET_UM IO_DEPTH_UM \
  CORE_MARGIN_UM IO_FILLER_CELLS IO_SEGMENT_GAP_UM MACRO_HALO_UM PHY_KEEPOUT_UM \
  LINK_CHANNEL_UM LINK_EDGE_UM LINK_STAGGER_UM LINK_REGION_REACH_UM SPI_REGION_UM BANK_CHANNEL_UM BANK_COLUMN_GAP_UM BANK_MARGIN_UM TRACK_PITCH_X TRACK_PITCH_Y SIGNAL_LAYERS CLOCK_LAYERS \
  ROUTING_ADJUSTMENT TIEHI_CELL TIELO_CELL NUM_THREADS
SCAN_VARS := LIBS_SLOW LIBS_FAST SHIFT_SDC SCAN_CHAINS NUM_THREADS
PDN_VARS := PHY_MASTER LINK_BUFFER_MASTER BANK_MASTER SUPPLY_LAYERS SIGNAL_LAYERS PDN_RING_WIDTH_UM PDN_STRAP_PITCH_UM \
  PDN_ANALOG_CURRENT_MA PDN_ANALOG_DROP_MV PDN_PIN_CHANNEL_UM PDN_PIN_ACCESS_UM PDN_PIN_CHANNEL_LAYERS TECH_LEF \
  PHY_KEEPOUT_UM MACRO_HALO_UM NUM_THREADS
PLACE_VARS := LIBS_SLOW LIBS_FAST DONT_USE_CELLS PLACE_DENSITY TIMING_DRIVEN SCAN_CHAINS TIEHI_CELL MACRO_HALO_UM \
  SIGNAL_LAYERS CLOCK_LAYERS ROUTING_ADJUSTMENT DERATE_PCT NUM_THREADS
REPORT_VARS := LIBS_SLOW LIBS_FAST DERATE_PCT NUM_THREADS
CTS_VARS := LIBS_SLOW LIBS_FAST DONT_USE_CELLS BANK_MASTER TEST_CLOCK_FEED_CLEAR TRUNK_BUFFER_DELAY_NS TRUNK_SEGMENT_UM TRUNK_REGION_WEIGHT TRUNK_NARROW_WEIGHT SIGNAL_LAYERS CLOCK_LAYERS ROUTING_ADJUSTMENT MACRO_HALO_UM PORT_SETUP_TIGHTEN_NS \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM CTS_MAX_FANOUT CLOCK_LEAF_REACH_UM CTS_BUF_DISTANCE_UM CTS_BUF_LIST SETUP_MARGIN_NS \
  HOLD_MARGIN_NS NUM_THREADS
GROUTE_VARS := LIBS_SLOW LIBS_FAST DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS MACRO_HALO_UM PHY_MASTER DIODE_CELL \
  LAYER_ADJUSTMENTS GRT_ITERATIONS GRT_OVERFLOW_LIMIT CLOCK_DETOUR_RATIO CLOCK_DETOUR_EXCESS_UM CLOCK_DETOURS_ALLOWED SETUP_MARGIN_NS HOLD_MARGIN_NS NUM_THREADS
DROUTE_VARS := LIBS_SLOW LIBS_FAST SIGNAL_LAYERS CLOCK_LAYERS DROUTE_END_ITER DROUTE_THREADS DECAP_CELLS
ECO_VARS := LIBS_SLOW LIBS_FAST DONT_USE_CELLS DIODE_CELL SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENTS DROUTE_END_ITER DROUTE_THREADS \
  ECO_DECAP_REACH_UM ECO_TIMING EXTRACT_CAP_SCALE ECO_SETUP_MARGIN_NS HOLD_MARGIN_NS ECO_SETUP_TNS_PCT ECO_SETUP_PASSES ECO_TIMING_ROUNDS ECO_EXTRA_ROUNDS ECO_REUSE_ANTENNA ECO_REUSE_ROUNDS ECO_DESIGN_MARGIN_PCT ECO_HOLD_DIODE_FANOUT ECO_MAX_FANOUT ECO_LIMIT_BUFFER ECO_SPLIT_UM ECO_DETOUR_RATIO ECO_DETOUR_EXCESS_UM ECO_DETOUR_PATHS \
  ECO_HOLD_BUFFER_PCT ECO_LIMIT_MEND NUM_THREADS
FINISH_VARS := LIBS_SLOW LIBS_FAST FILL_CELLS PHY_MASTER COAX_ROUTES NUM_THREADS
GDS_VARS := TOP TECH_LEF CELL_LEFS MACRO_LEFS LINK_BUFFER_MASTER BANK_MASTER PHY_MASTER DIE_SIZE_UM \
  PHY_KEEPOUT_UM GDS_THREADS

export $(sort $(SYNTH_VARS) $(FLOORPLAN_VARS) $(SCAN_VARS) $(PDN_VARS) $(PLACE_VARS) \
  $(CTS_VARS) $(GROUTE_VARS) $(DROUTE_VARS) $(ECO_VARS) $(FINISH_VARS) $(GDS_VARS) \
  PLATFORM_DIR FUNC_SDC SHIFT_SDC CELL_GROWTH_PCT BUILD_DIR)

settings = $(foreach name,$(1),$(name)=$($(name)))
stamp = flow/stamp.sh $@ "$(call settings,$(1))" $(2)
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)

.PHONY: all synth floorplan scan pdn place cts groute droute eco finish gds signoff check-floorplan clean FORCE
all: gds

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
timing_reports = $(foreach mode,func shift,$(foreach corner,slow fast,\
  $(BUILD_DIR)/reports/$(1)_timing_$(mode)_$(corner).txt))
TIMING_STAGES := 5_place 6_hold 7_groute final
place: $(BUILD_DIR)/5_place.odb $(call timing_reports,5_place) $(BUILD_DIR)/place.png

$(LOG_DIR):
	mkdir -p $@

# Analog pad view
$(ANALOG_PAD_LIB): $(ANALOG_PAD_SOURCE) flow/liberty_cell.tcl
	tclsh flow/liberty_cell.tcl $< sg13g2_IOPadAnalog $@

# Synthesis
$(BUILD_DIR)/1_synth.stamp: $(ANALOG_PAD_LIB) FORCE | $(LOG_DIR)
	@$(call stamp,$(SYNTH_VARS),$(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) $(LIBS_SLOW))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	@echo "synth: yosys, log in $(LOG_DIR)/1_synth.log"
	time OUTPUT=$@.tmp TMPDIR=/tmp yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	mv $@.tmp $@

# Floorplan, pads, macros, keep-outs and regions
$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE | $(LOG_DIR)
	@$(call stamp,$(FLOORPLAN_VARS),$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.hierarchy \
	  flow/floorplan.tcl flow/libraries.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIBS_SLOW) $(LIBS_FAST))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	time OUTPUT=$@.tmp $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log
	mv $@.tmp $@

# Scan flops, before the grid
$(BUILD_DIR)/3_scan.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(SCAN_VARS),$(BUILD_DIR)/2_floorplan.odb flow/scan.tcl flow/libraries.tcl $(SHIFT_SDC))

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.stamp
	time OUTPUT=$@.tmp $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/3_scan.log
	mv $@.tmp $@

# Power grid
$(BUILD_DIR)/4_pdn.stamp: $(BUILD_DIR)/3_scan.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(PDN_VARS),$(BUILD_DIR)/3_scan.odb flow/pdn.tcl flow/phy_routes.tcl flow/libraries.tcl)

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.stamp
	time OUTPUT=$@.tmp $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/4_pdn.log
	mv $@.tmp $@

# Global placement and repair
$(BUILD_DIR)/5_place.stamp: $(BUILD_DIR)/4_pdn.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(PLACE_VARS),$(BUILD_DIR)/4_pdn.odb flow/place.tcl flow/regions.tcl flow/libraries.tcl \
	  $(FUNC_SDC))

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.stamp
	time OUTPUT=$@.tmp $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/5_place.log
	mv $@.tmp $@

# Timing after a stage at both corners, one mode and corner a session
define timing_rules
$(BUILD_DIR)/reports/$(1)_timing_%.stamp: $(BUILD_DIR)/$(1).odb FORCE | $(LOG_DIR)
	@$$(call stamp,$(REPORT_VARS),$(BUILD_DIR)/$(1).odb flow/report_timing.tcl \
	  flow/libraries.tcl $$(if $$(filter func_%,$$*),$(FUNC_SDC),$(SHIFT_SDC)))

$(BUILD_DIR)/reports/$(1)_timing_%.txt: $(BUILD_DIR)/reports/$(1)_timing_%.stamp
	time STAGE=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  SDC=$$(if $$(filter func_%,$$*),$(FUNC_SDC),$(SHIFT_SDC)) OUTPUT=$$@.tmp \
	  $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOG_DIR)/$(1)_timing_$$*.log
	mv $$@.tmp $$@
endef
$(foreach stage,$(TIMING_STAGES),$(eval $(call timing_rules,$(stage))))

# Picture of the placed chip
$(BUILD_DIR)/place.png: $(BUILD_DIR)/5_place.odb flow/image.tcl
	time OUTPUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOG_DIR)/5_image.log

# Clock trees with setup and hold repair in functional mode
cts: $(BUILD_DIR)/6_hold.odb $(call timing_reports,6_hold)

$(BUILD_DIR)/6_cts.stamp: $(BUILD_DIR)/5_place.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(CTS_VARS),$(BUILD_DIR)/5_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_leaves.tcl flow/regions.tcl \
	  flow/libraries.tcl $(FUNC_SDC))

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_cts.stamp
	time OUTPUT=$@.tmp $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/6_cts.log
	mv $@.tmp $@

# Setup repair of the output port, one corner
$(BUILD_DIR)/6_port.stamp: $(BUILD_DIR)/6_cts.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(CTS_VARS),$(BUILD_DIR)/6_cts.odb flow/port_repair.tcl flow/regions.tcl \
	  flow/libraries.tcl $(FUNC_SDC))

$(BUILD_DIR)/6_port.odb: $(BUILD_DIR)/6_port.stamp
	time CORNER=slow OUTPUT=$@.tmp $(OPENROAD) flow/port_repair.tcl 2>&1 | tee $(LOG_DIR)/6_port.log
	mv $@.tmp $@

# Hold repair of the shift paths
$(BUILD_DIR)/6_hold.stamp: $(BUILD_DIR)/6_port.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(CTS_VARS),$(BUILD_DIR)/6_port.odb flow/hold_shift.tcl flow/regions.tcl \
	  flow/libraries.tcl $(SHIFT_SDC))

$(BUILD_DIR)/6_hold.odb: $(BUILD_DIR)/6_hold.stamp
	time OUTPUT=$@.tmp $(OPENROAD) flow/hold_shift.tcl 2>&1 | tee $(LOG_DIR)/6_hold.log
	mv $@.tmp $@

# Global routing, repair on its estimate, antennas
groute: $(BUILD_DIR)/7_groute.odb $(call timing_reports,7_groute)

$(BUILD_DIR)/7_groute.stamp: $(BUILD_DIR)/6_hold.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(GROUTE_VARS),$(BUILD_DIR)/6_hold.odb flow/route_global.tcl flow/clock_trunk.tcl flow/regions.tcl \
	  flow/libraries.tcl $(FUNC_SDC))

$(BUILD_DIR)/7_groute.odb: $(BUILD_DIR)/7_groute.stamp
	mkdir -p $(BUILD_DIR)/reports
	time OUTPUT=$@.tmp $(OPENROAD) flow/route_global.tcl 2>&1 | tee $(LOG_DIR)/7_groute.log
	mv $@.tmp $@

# Detailed routing
droute: $(BUILD_DIR)/8_droute.odb

$(BUILD_DIR)/8_droute.stamp: $(BUILD_DIR)/7_groute.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(DROUTE_VARS),$(BUILD_DIR)/7_groute.odb flow/route_detail.tcl flow/libraries.tcl)

$(BUILD_DIR)/8_droute.odb: $(BUILD_DIR)/8_droute.stamp
	time OUTPUT=$@.tmp $(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(LOG_DIR)/8_droute.log
	mv $@.tmp $@

# ECO on the routed database: antenna diodes, then timing and electrical
# repair on extracted parasitics in both modes, routed again
eco: $(BUILD_DIR)/8_eco.odb

$(BUILD_DIR)/8_eco.stamp: $(BUILD_DIR)/8_droute.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(ECO_VARS),$(BUILD_DIR)/8_droute.odb flow/eco.tcl flow/eco_common.tcl flow/eco_diodes.tcl flow/eco_antenna.tcl flow/eco_extract.tcl \
	  flow/eco_timing.tcl flow/eco_route.tcl flow/eco_antenna_round.tcl flow/libraries.tcl $(TECH_LEF) $(FUNC_SDC) $(SHIFT_SDC))

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/8_eco.stamp
	time OUTPUT=$@.tmp $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/8_eco.log
	mv $@.tmp $@

# Filler, final database, DEF and netlist
finish: $(BUILD_DIR)/final.odb $(call timing_reports,final)

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/8_eco.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(FINISH_VARS),$(BUILD_DIR)/8_eco.odb flow/finish.tcl flow/coax_wires.tcl flow/libraries.tcl)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	time OUTPUT=$@.tmp $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/9_finish.log
	mv $@.tmp $@

# Netlist of the placed chip, for the scan shift simulation before routing
$(BUILD_DIR)/5_place.v: $(BUILD_DIR)/5_place.odb flow/netlist.tcl
	STAGE=5_place OUTPUT=$@.tmp $(OPENROAD) flow/netlist.tcl > $(LOG_DIR)/5_netlist.log 2>&1
	mv $@.tmp $@

# GDS: the kit's cells merged into the routed DEF, the seal ring and fill
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final_gds.stamp: $(BUILD_DIR)/final.odb FORCE | $(LOG_DIR)
	@$(call stamp,$(GDS_VARS),$(BUILD_DIR)/final.def flow/gds.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final_gds.stamp
	time NUM_THREADS=$(GDS_THREADS) klayout -zz -n sg13g2 -r flow/gds.py \
	  -rd def_file=$(BUILD_DIR)/final.def -rd output=$(BUILD_DIR)/final.tmp.gds 2>&1 | tee $(LOG_DIR)/10_gds.log
	mv $(BUILD_DIR)/final.tmp.gds $@

# Sign-off: the command on the routed database and the GDS, then the
# project's own checks. Every part runs, and the target fails if any failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff: views $(BUILD_DIR)/final.gds $(call timing_reports,final)
	@status=0; \
	signoff run signoff/gwadar.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(LOG_DIR)/signoff.log || status=1; \
	tests/scan/run.sh $(BUILD_DIR)/final.v 2>&1 | tee $(LOG_DIR)/scan_shift.log || status=1; \
	tests/xprop/run.sh $(BUILD_DIR)/final.v 2>&1 | tee $(LOG_DIR)/xprop_final.log || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	echo "signoff: command and project checks done, status $$status"; \
	exit $$status

include tests/signoff/signoff.mk
include flow/bond.mk
include flow/phy.mk
include flow/handoff.mk

# Picture of the routed chip, reduced to 1200 pixels and 128 colours for
# doc/images/gwadar_routed.png
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.odb flow/image.tcl
	time STAGE=final OUTPUT=$@.full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOG_DIR)/9_image.log
	convert $@.full.png -resize 1200x1200 -colors 128 $@

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/5_place.odb flow/check_floorplan.tcl
	time $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

clean:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.v $(BUILD_DIR)/*.stamp $(BUILD_DIR)/reports $(BUILD_DIR)/eco $(LOG_DIR)

.SECONDARY: $(foreach stage,$(TIMING_STAGES),$(patsubst %.txt,%.stamp,$(call timing_reports,$(stage))))

FORCE:

# Project checks beside the flow
.PHONY: ci model views check-views bench

# Landing checks, the test command of the README
ci:
	tests/ci.sh

# Murphi models of the reassembly protocol, outside the landing checks
model:
	$(MAKE) -C model model

# PHY views rebuilt from their generator, for comparison with the committed ones
views:
	tclsh views/make_phy_views.tcl build/views

check-views:
	tests/phy_views/run.sh

# The bench on the RTL, every run
bench:
	tb/run.sh
