# Gwadar-CXP scan shift mode

# Test pins
# Shift both chains with every domain on the core clock pad.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Recovered clocks at the PHY pins
# The PHY keeps its own clocks in test mode. They reach only its pins, since the clock
# muxes and scan enable hold every register of the chip on the core clock.
foreach channel {0 1 2 3} {
  create_clock -name rx${channel}_clk -period 8.0 [get_pins u_phy/rx${channel}_clk]
  set_clock_uncertainty -setup 0.26 [get_clocks rx${channel}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks rx${channel}_clk]
}

# Forwarded clock, which follows the core clock in test mode
create_generated_clock -name out_fwd_clk -source [get_ports core_clk] -master_clock core_clk \
  -divide_by 1 -invert -combinational [get_ports out_fwd_clk]
set_clock_uncertainty -setup 0.26 [get_clocks out_fwd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_fwd_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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

# Tester inputs and strobes, against the core clock at its pin
set tester_inputs [get_ports {scan_in[*] spi_cs_n spi_mosi out_ready phy_rst_n}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set tester_outputs [get_ports {out_data[*] out_sid[*] out_valid out_line_start out_frame_end spi_miso irq}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# Asynchronous reset
# In test mode rst_n reaches every register's reset directly, and the tester releases it
# long before shifting starts. Bound it as in functional mode and cut its removal check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Functional data pins
# With scan_en held at 1 every scan flop loads SCD, so no path into a D pin is ever
# captured while shifting. OpenSTA does not apply the cell's scan-enable condition,
# and these paths cross between the trees of the domains that the test clock muxes
# join, so cut those that the core clock launches. The flow checks that every scan
# flop's SCE is on scan_en. Paths from the recovered clocks keep their bound below.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set_false_path -from [get_clocks core_clk] -to [get_pins -of_objects $scan_flops -filter "name == D"]

# Recovered clocks against the core clock
# In test mode the PHY's outputs still toggle on its own clocks and reach the capture
# flops of the link receivers, which take SCD while scan_en is high. Bound these paths
# as the asynchronous crossings they are, and cut their hold checks.
foreach channel {0 1 2 3} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx${channel}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx${channel}_clk] -to [get_clocks core_clk]
}
