# Gwadar-CXP flow settings

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef
LINK_BUFFER_MASTER ?= RM_IHPSG13_2P_256x32_c2_bm_bist
BANK_MASTER ?= RM_IHPSG13_1P_512x64_c2_bm_bist
PHY_MASTER ?= cxp_rx_phy
# Coax inputs drawn from their analog pads to the PHY
COAX_ROUTES ?= 4
MACRO_LEFS ?= $(SRAM_DIR)/lef/$(LINK_BUFFER_MASTER).lef \
  $(SRAM_DIR)/lef/$(BANK_MASTER).lef \
  $(PHY_LEF)
PHY_LEF ?= views/cxp_rx_phy.lef
PHY_LIB_SLOW ?= views/cxp_rx_phy_slow.lib
PHY_LIB_FAST ?= views/cxp_rx_phy_fast.lib
# Only the kit's pad library without corners holds the analog pad. The flow
# reads that one cell from a copy, because the whole library would replace
# the other pads' corner views with its flat delays.
ANALOG_PAD_SOURCE ?= $(PLATFORM_DIR)/lib/sg13g2_io_dummy.lib
ANALOG_PAD_LIB ?= $(BUILD_DIR)/libs/sg13g2_IOPadAnalog.lib
LIBS_SLOW ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM_DIR)/lib/$(LINK_BUFFER_MASTER)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(BANK_MASTER)_slow_1p08V_125C.lib \
  $(PHY_LIB_SLOW) \
  $(ANALOG_PAD_LIB)
LIBS_FAST ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(SRAM_DIR)/lib/$(LINK_BUFFER_MASTER)_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/$(BANK_MASTER)_fast_1p32V_m55C.lib \
  $(PHY_LIB_FAST) \
  $(ANALOG_PAD_LIB)
TIEHI_CELL ?= sg13g2_tiehi L_HI
TIELO_CELL ?= sg13g2_tielo L_LO

# Cells that no step may choose. The clock gates stay usable where the RTL
# instantiates them, and the pads only where the chip top places them.
DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*

# Synthesis
TOP ?= gwadar_chip
RTL_DIR ?= rtl
RTL_PACKAGE ?= $(RTL_DIR)/gwadar_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/*.sv)))
NUM_CONTEXTS ?= 4
CLOCK_PERIOD_PS ?= 8695
ABC_SCRIPT ?= flow/abc.script
ABC_DRIVER_CELL ?= sg13g2_buf_4
ABC_LOAD_FF ?= 6

# Floorplan: die and ring. The die gives 52% core utilization with the tree
# and repair cells still to come: 1.11 mm2 of placed cells and 1.85 mm2 of
# macros need a core of 2.39 mm, and 0.08 mm more leaves room for about 15%
# growth of the cell area. The ring adds 0.68 mm (run r02).
DIE_SIZE_UM ?= 3150
IO_OFFSET_UM ?= 140
IO_DEPTH_UM ?= 180
CORE_MARGIN_UM ?= 20
IO_FILLER_CELLS ?= sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
IO_SEGMENT_GAP_UM ?= 20

# Floorplan: macros, keep-out and tracks
MACRO_HALO_UM ?= 40
PHY_KEEPOUT_UM ?= 40
LINK_CHANNEL_UM ?= 220
LINK_EDGE_UM ?= 60
LINK_STAGGER_UM ?= 300
LINK_REGION_REACH_UM ?= 200
# Side of the SPI target's square region
SPI_REGION_UM ?= 250
# The channel that each facing pair of banks shares. At 150 um its Metal5
# was full along its length, and two core clock nets in the channel of banks
# 0 and 1 were routed at 1.5 and 1.6 times their spanning tree (run r31);
# at 200 um the global routes held no core clock detour (run r32a)
BANK_CHANNEL_UM ?= 200
BANK_COLUMN_GAP_UM ?= 240
BANK_MARGIN_UM ?= 70
TRACK_PITCH_X ?= 0.48
TRACK_PITCH_Y ?= 0.42
SIGNAL_LAYERS ?= Metal2-Metal5
# Clock nets take Metal4 and Metal5, the signal layers with the lowest
# resistance and the most free tracks. On all four layers, two trunk wires
# in the crowded passages beside the banks were routed at 1.8 and 3.5 times
# their length (run r16).
CLOCK_LAYERS ?= Metal4-Metal5
SUPPLY_LAYERS ?= Metal5 TopMetal1 TopMetal2
ROUTING_ADJUSTMENT ?= 0.3

# Scan
SCAN_CHAINS ?= 2

# Power grid
PDN_RING_WIDTH_UM ?= 5
PDN_STRAP_PITCH_UM ?= 75.6
# PHY supply: current and the drop allowed on each of VDDA and VSSA
PDN_ANALOG_CURRENT_MA ?= 80
PDN_ANALOG_DROP_MV ?= 6
# Channels through the keep-out to the PHY's signal pins
PDN_PIN_CHANNEL_UM ?= 5
PDN_PIN_ACCESS_UM ?= 2
PDN_PIN_CHANNEL_LAYERS ?= Metal2 Metal3 Metal4 Metal5

# Placement
PLACE_DENSITY ?= 0.62
TIMING_DRIVEN ?= 1
FUNC_SDC ?= constraints/gwadar_func.sdc
SHIFT_SDC ?= constraints/gwadar_shift.sdc
DERATE_PCT ?= 5

# Clock trees and repair. The kit's fanout limit of 8 binds clock buffers
# too, so leaves are clustered in eights.
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER_UM ?= 60
CTS_BUF_DISTANCE_UM ?= 200
# Clock nets of the tree builder with more loads than this, or with three
# or more loads and one farther than the reach, are split (flow/clock_leaves.tcl)
CTS_MAX_FANOUT ?= 8
CLOCK_LEAF_REACH_UM ?= 400
CTS_BUF_LIST ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
SETUP_MARGIN_NS ?= 0.05
HOLD_MARGIN_NS ?= 0.05
PORT_SETUP_TIGHTEN_NS ?= 0.8
# Test clock muxes' feeds: with 1, a trunk buffer counts as within reach
# of a mux only if no macro stands between them (flow/cts.tcl); 0 is the
# rule of run r31
TEST_CLOCK_FEED_CLEAR ?= 1
# Core clock trunk: taps are delayed to the latest in steps of about one
# buffer's delay at the slow corner
TRUNK_BUFFER_DELAY_NS ?= 0.12
# Repeater spacing on the trunk: a clock wire's delay grows with the square
# of its length, and at this spacing it stays well under a buffer's
TRUNK_SEGMENT_UM ?= 500
# The trunk counts a path through a strip narrower than two halos four
# times its length, and takes one through a link region only where no
# other way exists
TRUNK_REGION_WEIGHT ?= 100
TRUNK_NARROW_WEIGHT ?= 4

# Routing
DIODE_CELL ?= sg13g2_antennanp
LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
GRT_ITERATIONS ?= 50
GRT_OVERFLOW_LIMIT ?= 0
# A clock net detours when its global route is over this ratio to its pins'
# spanning tree and at least the excess longer. A wire taken round the
# narrowest macro, a link buffer 137 um across with its two halos, gains far
# more than the excess, while leaf nets in crowded rows read up to about
# 80 um long on the router's grid (run r16).
CLOCK_DETOUR_RATIO ?= 1.5
CLOCK_DETOUR_EXCESS_UM ?= 100
# Detailed routing starts only with no more core and SPI clock detours than this
CLOCK_DETOURS_ALLOWED ?= 0
DROUTE_END_ITER ?= 64
DROUTE_THREADS ?= 8
FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
DECAP_CELLS ?= sg13g2_decap_8
# ECO: decaps are taken out within this reach of each gate of a net that
# breaks an antenna rule after detailed routing
ECO_DECAP_REACH_UM ?= 10
# ECO: repair timing and electrical limits on the extracted routes after the
# antenna rounds. Run r20's routing of it left 21 shorts on a net whose new
# buffer legalization had put across a memory from its pin; with the new
# buffers taken to the rows beside their pins first, the same repair on run
# r20's database routed with no violation (run r21's probe).
ECO_TIMING ?= 1
# ECO: capacitance of the slow and the fast corner against the nominal
# extraction, as the sign-off's SPEF at each corner carries it (run r11)
EXTRACT_CAP_SCALE ?= slow 1.12 fast 0.88
# ECO: effort of the timing repair on the routed database. Setup repair stops
# after this many passes or this share of the failing endpoints, and hold
# repair may add buffers up to this percentage of the cells.
ECO_SETUP_PASSES ?= 3
ECO_SETUP_TNS_PCT ?= 100
# ECO: setup margin of its timing repair, which sees the nets that it
# changes only as placement estimates. In run r28 the second round's repair
# read +0.084 ns on its estimate and -0.008 ns on the extraction of its own
# routes (0.092 ns apart) at the flow's margin of 0.05 ns; on r28's final
# database 12 endpoints lie under 0.15 ns at the slow corner, so the wider
# margin adds little work.
ECO_SETUP_MARGIN_NS ?= 0.15
# ECO: rounds of timing repair and routing, each on the extraction of the
# round before (run r20's database: one round reached -0.939 ns of setup on
# its own extraction, against the -0.214 ns that its estimate read)
ECO_TIMING_ROUNDS ?= 2
# ECO: further rounds, each only while the last one's extraction still shows
# a setup or hold miss (about 30 minutes each at 8 threads); one by
# default, since run r26's two rounds left a miss that a third round's
# detour step took out on its estimate (run r27)
ECO_EXTRA_ROUNDS ?= 1
# ECO: take the antenna session's database of an earlier try of the stage
# (1) instead of running the session again (0); a departure to be recorded
ECO_REUSE_ANTENNA ?= 0
# ECO: with ECO_REUSE_ANTENNA, take the routed databases of this many timing
# rounds of an earlier try (0: none)
ECO_REUSE_ROUNDS ?= 0
# ECO: slew and capacitance margin of its electrical repair, in percent
ECO_DESIGN_MARGIN_PCT ?= 10
# ECO: keep nets that are over the Liberty fanout limit only with their
# antenna diodes from the electrical repair (1), since sign-off counts no
# diode, or let it buffer them (0)
ECO_HOLD_DIODE_FANOUT ?= 1
ECO_MAX_FANOUT ?= 8
# ECO: buffer at a memory output or a cell with no larger size over a limit
ECO_LIMIT_BUFFER ?= sg13g2_buf_4
# ECO: longest piece of route that a net over a limit keeps; longer routes
# get buffers on the route (run r22: 0.26 fF/um on its detoured nets, so
# 600 um is about 155 fF against 300 fF)
ECO_SPLIT_UM ?= 600
# Buffer runs on a path that setup repair leaves failing, taken out where
# they go ECO_DETOUR_RATIO times as far as their ends lie apart and
# ECO_DETOUR_EXCESS_UM further (the worst ECO_DETOUR_PATHS endpoints)
ECO_DETOUR_RATIO ?= 2
ECO_DETOUR_EXCESS_UM ?= 300
ECO_DETOUR_PATHS ?= 50
ECO_HOLD_BUFFER_PCT ?= 5
# ECO: where the last round meets timing and leaves pins over a limit, one
# more session mends those pins alone, and its result is kept if it ranks
# better
ECO_LIMIT_MEND ?= 1

# GDS
GDS_THREADS ?= 2

# Floorplan check: room kept for the clock tree and repair cells before the tree
CELL_GROWTH_PCT ?= 20
