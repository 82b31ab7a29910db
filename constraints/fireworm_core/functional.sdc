# Fireworm core, functional clocks and interfaces

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.51 [get_ports core_clk]

# Link clock and its forwarded copy
# out_clk leaves through the framer's test clock mux, so it is a copy of
# link_clk at the port and the output bus is timed against it there.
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
# test_mode is a static pin. At 0 the test clock muxes pass the functional
# clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# Pad drivers and loads
# The pads' core side drives each input. Each output sees the input of an
# output pad (0.04 pF) and about 0.06 pF of wire to it.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 0.1 [all_outputs]

# Port budgets
# The pins of fireworm_chip carry the budgets of the interface description.
# Here each is moved through its pads, with delays from the kit's pad Liberty
# at the slow corner (the fast corner gives less skew), a 5% derate on each
# pad, and 0.1 ns for the wire between pad and core pin, always against the
# core. Clock and data pass through the same pad type, so only the pads'
# skew is added.
#   sg13g2_IOPadIn        rise 0.125 ns, fall 0.693 ns (sg13g2_buf_8 driver)
#   sg13g2_IOPadOut16mA   rise 3.488 ns, fall 3.262 ns (5 pF board load)
#   sg13g2_IOPadOut4mA    rise 5.394 ns (5 pF board load)
# Except for the link input bus and rst_n, the budgets count from the mean
# clock arrival at the core's registers, so the core's own tree is left to
# the chip level.

# Link input bus
#   latest   4.5 + 1.05 * 0.693 - 0.95 * 0.125 + 0.1 = 5.21 ns
#   earliest 1.0 + 0.95 * 0.125 - 1.05 * 0.125 - 0.1 = 0.89 ns
# The link is source-synchronous: link_clk enters beside its data, so the
# bus is timed against the edge at the core's link_clk pin, and the core's
# own link_clk tree counts against it. Hold repair then delays each input by
# about the tree's insertion delay.
set link_inputs [get_ports {link_valid link_frame link_data[*]}]
set_input_delay -clock link_clk -max 5.21 $link_inputs
set_input_delay -clock link_clk -min 0.89 $link_inputs

# Output bus against the forwarded clock
# At the chip pins the bus changes between 0 and 4.0 ns after out_clk rises,
# and the receiver takes it at the next edge.
#   latest   4.0 + 0.95 * 3.488 - 1.05 * 3.488 - 0.1 = 3.55 ns, so -max 10 - 3.55
#   earliest 0.0 + 1.05 * 3.488 - 0.95 * 3.262 + 0.1 = 0.66 ns, so -min -0.66
set out_outputs [get_ports {out_valid out_frame out_data[*]}]
set out_reference [at_mean_arrival out_clk]
set_output_delay {*}$out_reference -max 6.45 $out_outputs
set_output_delay {*}$out_reference -min -0.66 $out_outputs

# Forwarding delay of out_clk
# The clock at the out_clk port is also data of link_clk here, which bounds
# its insertion through the two clock muxes to 4 ns.
set_output_delay {*}[at_mean_arrival link_clk] -max 6.0 [get_ports out_clk]
set_output_delay {*}[at_mean_arrival link_clk] -min 0.0 [get_ports out_clk]

# Ring
#   inputs latest   40 + 1.05 * 0.693 - 0.95 * 0.125 + 0.1 = 40.71 ns
#   inputs earliest  0 + 0.95 * 0.125 - 1.05 * 0.125 - 0.1 = -0.11 ns
#   ring_dout latest 40 + 0.95 * 0.125 - 1.05 * 5.394 - 0.1 = 34.35 ns, so -max 100 - 34.35
#   ring_dout earliest is taken as 0 ns, which gives up the pad's credit
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 40.71 [get_ports {ring_cs_n ring_din}]
set_input_delay {*}$ring_reference -min -0.11 [get_ports {ring_cs_n ring_din}]
set_output_delay {*}$ring_reference -max 65.65 [get_ports ring_dout]
set_output_delay {*}$ring_reference -min 0.0 [get_ports ring_dout]

# Reset against the core clock
#   latest   3.4 + 1.05 * 0.693 - 0.95 * 0.125 + 0.1 = 4.11 ns
#   earliest 0.0 + 0.95 * 0.125 - 1.05 * 0.125 - 0.1 = -0.11 ns
# The chip's pins give rst_n against core_clk's edge there, so it is timed
# against the core's core_clk pin, and hold repair delays it by about the
# core's insertion delay, as it does the link input bus.
set_input_delay -clock core_clk -max 4.11 [get_ports rst_n]
set_input_delay -clock core_clk -min -0.11 [get_ports rst_n]

# Crossings
# Every crossing between the three source clocks ends on the first stage of
# a two-flop synchronizer, on the reset pin of a reset synchronizer, or on a
# register that takes held data under a synchronized qualifier. Each is
# bounded by the shortest source period, 8.51 ns, with clock latency left out,
# so that a Gray pointer never shows two codes at once. Hold is not checked
# on a crossing, because the synchronizer or the qualifier takes the
# metastable or changing value.
set crossing_bound 8.51

# Core to link synchronizers
# Gray read pointer and reader release of the input FIFO, Gray write pointer
# and clear request of the output FIFO.
set core_to_link [get_pins {
  u_link_rx.u_input_fifo.gen_read_pointer_sync*.u_sync.stage1*/D
  u_link_rx.u_input_fifo.u_reader_ready_sync.stage1*/D
  u_out_framer.u_output_fifo.gen_write_pointer_sync*.u_sync.stage1*/D
  u_out_framer.u_output_fifo.u_clear_sync.stage1*/D
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_link
set_false_path -hold -from [get_clocks core_clk] -to $core_to_link

# Link to core synchronizers
# Gray write pointer of the input FIFO, Gray read pointer and drained
# acknowledge of the output FIFO.
set link_to_core [get_pins {
  u_link_rx.u_input_fifo.gen_write_pointer_sync*.u_sync.stage1*/D
  u_out_framer.u_output_fifo.gen_read_pointer_sync*.u_sync.stage1*/D
  u_out_framer.u_output_fifo.u_drained_sync.stage1*/D
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to $link_to_core
set_false_path -hold -from [get_clocks link_clk] -to $link_to_core

# Ring and core synchronizers
# The settings request goes to the core. Acknowledge, link_lost and bist_done
# go to the ring.
set ring_to_core [get_pins u_cfg_ring.u_request_sync.stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
set core_to_ring [get_pins {
  u_cfg_ring.u_ack_sync.stage1*/D
  u_cfg_ring.u_link_lost_sync.stage1*/D
  u_cfg_ring.u_bist_done_sync.stage1*/D
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring

# Reset assertion into the link and ring domains
# rst_n (timed to core_clk) and the core half of the input FIFO's reset reach
# these synchronizers asynchronously. They assert at once and release through
# the synchronizer. The output FIFO takes no reset from the core; it is
# emptied through its clear request.
set core_resets_to_link [get_pins {
  u_link_reset_sync.*/RESET_B
  u_ring_reset_sync.*/RESET_B
  u_link_rx.u_input_fifo.u_write_reset_sync.*/RESET_B
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_resets_to_link
set_false_path -hold -from [get_clocks core_clk] -to $core_resets_to_link

# Reset assertion from the link domain into the core
# The link half of the input FIFO's reset resets the core half's synchronizer.
set link_resets_to_core [get_pins {
  u_link_rx.u_input_fifo.u_read_reset_sync.*/RESET_B
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to $link_resets_to_core
set_false_path -hold -from [get_clocks link_clk] -to $link_resets_to_core

# FIFO words
# Each word is written at least two reader cycles before the synchronized
# pointer lets the reader take it.
set input_words [get_cells u_link_rx.u_input_fifo.memory*]
set_max_delay $crossing_bound -ignore_clock_latency -from $input_words -to [get_clocks core_clk]
set_false_path -hold -from $input_words -to [get_clocks core_clk]
set output_words [get_cells u_out_framer.u_output_fifo.memory*]
set_max_delay $crossing_bound -ignore_clock_latency -from $output_words -to [get_clocks link_clk]
set_false_path -hold -from $output_words -to [get_clocks link_clk]

# Held settings and BIST fail bits
# The core copies the held settings only after the synchronized request, and
# the ring reads the fail bits only under the synchronized bist_done.
set held_settings [get_cells u_cfg_ring.held*]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_settings -to [get_clocks core_clk]
set_false_path -hold -from $held_settings -to [get_clocks core_clk]
set fail_bits [get_cells u_mbist.bist_fail*]
set_max_delay $crossing_bound -ignore_clock_latency -from $fail_bits -to [get_clocks ring_clk]
set_false_path -hold -from $fail_bits -to [get_clocks ring_clk]
