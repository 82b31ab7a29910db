# Fireworm chip, functional clocks and interfaces

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.51 [get_ports core_clk]

# Link clock and its forwarded copy
create_clock -name link_clk -period 10.0 [get_ports link_clk]
create_generated_clock -name out_clk -source [get_ports link_clk] -divide_by 1 [get_ports out_clk]

# Ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Margins on every clock
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode
# test_mode is a static pin. At 0 the core's test clock muxes pass the
# functional clocks.
set_case_analysis 0 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Pin timing
# The budgets hold at the pads, against each clock as it arrives at its pin,
# so they take no reference pin inside the core.

# Link input bus
set link_inputs [get_ports {link_valid link_frame link_data[*]}]
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 1.0 $link_inputs

# Output bus against the forwarded clock
# The bus changes between 0 and 4.0 ns after out_clk rises, and the receiver
# takes it at the next edge, 10 ns later.
set out_outputs [get_ports {out_valid out_frame out_data[*]}]
set_output_delay -clock out_clk -max 6.0 $out_outputs
set_output_delay -clock out_clk -min 0.0 $out_outputs

# Forwarding delay of out_clk
# The clock at the out_clk pin is also data of link_clk here, which bounds its
# way through two pads and the core to 9 ns.
set_output_delay -clock link_clk -max 1.0 [get_ports out_clk]
set_output_delay -clock link_clk -min 0.0 [get_ports out_clk]

# Ring
set_input_delay -clock ring_clk -max 40.0 [get_ports {ring_cs_n ring_din}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_cs_n ring_din}]
set_output_delay -clock ring_clk -max 60.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# Reset against the core clock
set_input_delay -clock core_clk -max 3.4 [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]

# Reset assertion into the core's link and ring domains
# Inside the core, rst_n also reaches the reset synchronizers of the link
# and ring domains, a crossing that the core's constraints bound by the
# shortest source period, 8.51 ns, with clock latency left out and no hold
# check, since the synchronizer takes the changing value. The core's timing
# model gives those checks as arcs from its rst_n pin to its link_clk and
# ring_clk pins, so the chip bounds them the same way.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {link_clk ring_clk}]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {link_clk ring_clk}]
