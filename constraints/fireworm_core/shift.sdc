# Fireworm core, mode shift

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
# In test_mode the test clock muxes give every register core_clk, so the
# link and ring clock pins carry no clock and every path is on core_clk.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Forwarded clock
# The framer's clock mux passes core_clk to out_clk in test_mode.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]

# Test mode
# scan_en shares link_valid and is left free, so that shift and capture
# paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# Pad drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 0.1 [all_outputs]

# Tester budgets
# The tester drives scan data, scan_en, rst_n and the idle functional pins
# 10 ns after the edge, holds them 1 ns past the next one, and samples the
# outputs 10 ns before the next edge. It sees the edge at the chip's pins,
# so the budgets count from the core's core_clk pin and the core's own tree
# counts against them. Hold repair in shift then delays each input by about
# the tree's insertion delay.
set tester_inputs [get_ports {rst_n link_clk link_valid link_frame link_data[*] ring_clk ring_cs_n ring_din}]
set tester_outputs [get_ports {out_valid out_frame out_data[*] ring_dout}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 1.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# Forwarding delay of out_clk
# The clock at the out_clk port is also data of core_clk here, which bounds
# its insertion to 4 ns.
set core_reference [at_mean_arrival core_clk]
set_output_delay {*}$core_reference -max 46.0 [get_ports out_clk]
set_output_delay {*}$core_reference -min 0.0 [get_ports out_clk]
