# Gwadar-CXP functional mode

# Test pins
# Hold the chip out of test, with the unused scan inputs low. The shift paths are timed
# in the shift mode's own constraints.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Recovered clocks at the PHY pins
foreach channel {0 1 2 3} {
  create_clock -name rx${channel}_clk -period 8.0 [get_pins u_phy/rx${channel}_clk]
  set_clock_uncertainty -setup 0.24 [get_clocks rx${channel}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks rx${channel}_clk]
}

# Output port clock and the clock forwarded with the data
create_clock -name out_clk -period 10.0 [get_ports out_clk]
create_generated_clock -name out_fwd_clk -source [get_ports out_clk] -master_clock out_clk \
  -divide_by 1 -invert -combinational [get_ports out_fwd_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {out_clk out_fwd_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {out_clk out_fwd_clk}]

# SPI clock
create_clock -name spi_clk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]

# Propagate the clocks once the tree is built. The output port clock has no tree of
# note, and the forwarded clock takes its latency from it through the pads, so both are
# propagated from the start.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [get_clocks {out_clk out_fwd_clk}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The analog pad has one set of delays at every corner, so it takes the derate of a
# cell with only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# The analog pad's only arc runs from its pad pin back to the same pin, a
# loop of 1000 ns and a 150 to 200 ns edge that stands for no digital path:
# the coax inputs pass the pad to the PHY as analog signals, which the PHY
# times itself. Cut the loop at that arc, so that its edge does not reach the
# PHY's coax pins.
set_disable_timing -from pad -to pad [get_cells {u_pad_cxp_in_0 u_pad_cxp_in_1 u_pad_cxp_in_2 u_pad_cxp_in_3}]

# Board
# The pads see 1 ns edges from the board and drive 10 pF into it.
set_input_transition 1.0 [get_ports {spi_sclk spi_cs_n spi_mosi core_clk rst_n test_mode scan_en scan_in[*] phy_rst_n phy_refclk out_ready out_clk}]
set_load 10.0 [all_outputs]

# Output port, timed at the pins against the forwarded clock
set_input_delay -clock out_clk -max 4.5 [get_ports out_ready]
set_input_delay -clock out_clk -min 0.0 [get_ports out_ready]
set port_outputs [get_ports {out_data[*] out_sid[*] out_valid out_line_start out_frame_end}]
set_output_delay -clock out_fwd_clk -max 4.0 $port_outputs
set_output_delay -clock out_fwd_clk -min -1.5 $port_outputs

# SPI, mode 0: the host launches on the falling edge and captures on the rising one
set_input_delay -clock spi_clk -clock_fall -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Clock domain crossings
# Every domain is asynchronous to the core, and each crossing is a synchronizer, a
# pointer handshake or held data. Bound each one to 8.0 ns, the shortest period here, and
# cut its hold check, which the synchronizers make irrelevant.
foreach {launch capture} {
  core_clk rx0_clk  rx0_clk core_clk
  core_clk rx1_clk  rx1_clk core_clk
  core_clk rx2_clk  rx2_clk core_clk
  core_clk rx3_clk  rx3_clk core_clk
  core_clk out_clk  out_clk core_clk
  core_clk spi_clk  spi_clk core_clk
} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Asynchronous inputs
# The reset and the PHY lock levels reach only synchronizers and reset releases, so they
# get the crossing bound and no hold check. Lock carries the PHY's reset and enable.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set lock_pins [get_pins {u_phy/rx0_lock u_phy/rx1_lock u_phy/rx2_lock u_phy/rx3_lock}]
set_max_delay 8.0 -ignore_clock_latency -through $lock_pins
set_false_path -hold -through $lock_pins

# Interrupt
# The host reads irq as a level, so it has no budget of its own. Bound its path instead.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]

# Scan data pins
# scan_en is held at 0 in this mode, so every scan flop takes D and no path through an
# SCD pin reaches a register. OpenSTA does not apply the cell's scan-enable condition to
# the SCD checks, and the chains cross domains at their lockup latches, so bound every
# path into an SCD pin as a crossing instead of against the clocks' nearest edges.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins */SCD]
