# Gwadar-CXP chip, implementation settings
include = "signoff/gwadar.limits.toml"
design = "design.json"
# Time-outs are doubled from 4: on run r26's final database the rtl check
# failed inside the full run (494 registers, 3,415 s) and passed when run
# alone (858 s), with nothing else changed
patience = 8

[files]
synth = "build/gwadar/1_synth.v"
odb = "build/gwadar/final.odb"
gds = "build/gwadar/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gwadar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gwadar_shift.sdc"]

# Corners, with the kit's I/O cells at the matching core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories and the receive PHY
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "cxp_rx_phy"
lef = "views/cxp_rx_phy.lef"
lib = { slow = "views/cxp_rx_phy_slow.lib", typical = "views/cxp_rx_phy_typ.lib", fast = "views/cxp_rx_phy_fast.lib" }
model = ["tb/phy_stim_pkg.sv", "tb/cxp_rx_phy.sv"]

# Pins without timing, and board loads beyond a pad's own limit
[[timing.analog_port]]
name = ["cxp_in*", "phy_refclk"]
reason = "the coax inputs and the PHY reference clock go from their pads straight to the PHY, which times them itself"

[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board's 10 pF load lies beyond the output pad's 2.63 pF capacitance limit but inside its delay tables"

# The PHY views are generated; the committed ones must equal a fresh build
[[rebuilt]]
committed = "views/cxp_rx_phy*"
built = "build/views/cxp_rx_phy*"

# A PHY view that loses the 1.0 ns minimum or the 3.6 ns maximum must fail its check
[[fault]]
name = "phy_window"
build = "sed -i '0,/3.6000/s//3.4000/' views/cxp_rx_phy_fast.lib"
command = "tests/phy_views/run.sh"
says = "PHY VIEWS FAIL"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1) where a chain passes from one clock tree to the next"

# Scan, stitched in placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_en", "test_mode"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches both chains in placement, with their ends on the out_data[1:0] muxes"

# Clock domain crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in test mode rst_n reaches every register's reset through the reset synchronizers' bypass"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.*reset_sync.u_sync.stage1_q", "u_core.*reset_sync.release_n", "u_core.gen_link[*].u_link_rx.u_run_sync.stage1_q"]
reason = "rst_n is released through two-flop reset synchronizers, and starts each receiver through its run synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi_slave.*", "u_core.spi_req_*", "spi_miso_c2p"]
reason = "the SPI target takes rst_n raw, because spi_cs_n is high when rst_n rises and SCLK runs only inside a frame"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["phy_rst_n"]
reason = "phy_rst_n clears the PHY's lock outputs, which only the lock synchronizers read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.control_q"]
to = ["u_core.gen_link[*].u_link_rx.u_lock_sync.stage1_q"]
reason = "link_en drives rxN_en, and the PHY drops its lock level while the channel is disabled"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.control_q"]
to = ["u_core.gen_link[*].u_link_rx.u_run_sync.stage1_q"]
gated_by = ["u_core.u_reg_file.reset_q"]
reason = "link_en starts the receiver as a level, which link_reset clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_reg_file.control_q", "u_core.u_reg_file.reset_q"]
to = ["u_core.gen_link[*].u_link_rx.stop_release_q"]
reason = "the run level clears each receiver's stop flag at once, and the flag reaches the receiver through its own two-flop synchronizer, so that a stop is kept while the PHY holds rxN_clk still"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core.u_reg_file.control_q", "u_core.restart_hold_q"]
to = ["u_core.gen_link[*].u_link_rx.u_restart_sync.stage1_q", "u_core.gen_link[*].u_link_rx.restart_released"]
reason = "a link disabled for 16 core cycles clears its receiver's restart synchronizer, whose release holds the receiver idle for two edges after rxN_clk runs again"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.reset_q"]
to = ["u_core.gen_link[*].u_link_rx.u_run_sync.stage1_q"]
reason = "link_reset clears the receiver's run level, and is written apart from link_en, so the level changes once"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.reset_q"]
to = ["u_core.u_out_reset_level_sync.stage1_q"]
reason = "out_reset level from the register file"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.gen_link[*].u_link_buffer.u_commit_crossing.req_q", "u_core.gen_link[*].u_link_buffer.u_commit_crossing.ack_q", "u_core.gen_link[*].u_link_buffer.u_read_crossing.req_q", "u_core.gen_link[*].u_link_buffer.u_read_crossing.ack_q"]
reason = "request and acknowledge toggles of the link buffer pointer handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.gen_link[*].u_link_buffer.commit_seq"]
reason = "two-bit Gray count of each link's commits, one step per commit, which the core compares with the count that the commit handshake brought"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.gen_link[*].u_link_rx.crc_event_toggle", "u_core.gen_link[*].u_link_rx.overflow_event_toggle", "u_core.gen_link[*].u_link_rx.oversize_event_toggle"]
reason = "packet event toggles, turned into core clock pulses after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.spi_req_toggle", "u_core.spi_ack_toggle"]
reason = "register access request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_out_fifo.read_gray_q", "u_core.u_out_fifo.u_write_ptr_sync.d"]
reason = "Gray pointers of the output FIFO, which move by one per clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.gen_link[*].u_link_buffer.commit_held", "u_core.gen_link[*].u_link_buffer.u_read_crossing.hold_q"]
reason = "pointer with its lock or group flag, held until acknowledged and captured once the request toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_req_write", "u_core.spi_req_addr", "u_core.spi_req_wdata"]
reason = "register request fields, held until the next request and taken once its toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_rdata"]
reason = "read data held by the register file, loaded once the acknowledge toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out_fifo.memory"]
reason = "output FIFO words, read only below the synchronized Gray write pointer"

# Power, in the functional mode at the typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"

# The PHY draws 80 mA from VDDA at 1.2 V. Its Liberty views carry that as
# the cell's leakage on VDDA (86.4, 96.0 and 105.6 mW at the three corners),
# which the power check counts already; naming it here as well counted it
# twice (run r17: 401.7 mW, of which 193.3 mW for the macros).
