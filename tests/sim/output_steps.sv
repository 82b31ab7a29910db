// Output path steps inside the RTL

module output_steps;

  timeunit 1ns;
  timeprecision 1ps;

  fireworm_tb bench ();

  // Link side of the output framer
  wire link_clk = bench.dut.u_core.u_out_framer.link_clk;
  wire head_valid = bench.dut.u_core.u_out_framer.head_valid;
  wire [21:0] registers = {bench.dut.u_core.u_out_framer.out_valid, bench.dut.u_core.u_out_framer.out_frame,
                           bench.dut.u_core.u_out_framer.out_data};

  real edge_ns = -1.0;
  int changes = 0;
  int between_edges = 0;

  always @(posedge link_clk)
    edge_ns = $realtime;

  // Fail every change between rising link_clk edges while the run watches
  // the steps. rst_n alone may clear the path at once.
  always @(head_valid or registers) begin
    if (bench.steps_watch && bench.rst_n) begin
      changes++;
      if ($realtime != edge_ns) begin
        between_edges++;
        bench.fail($sformatf("head_valid %b and output registers %06h changed %0.3f ns after the rising edge of link_clk",
                             head_valid, registers, $realtime - edge_ns));
      end
    end
  end

  // Fail a word that the output FIFO shows after its reader has drained
  // The writer must stay quiet from its clear until it sees the reader's
  // acknowledge.
  wire drained = bench.dut.u_core.u_out_framer.u_output_fifo.drained;
  wire draining = bench.dut.u_core.u_out_framer.u_output_fifo.read_draining;
  wire read_valid = bench.dut.u_core.u_out_framer.u_output_fifo.read_valid;
  int drained_cycles = 0;

  always @(posedge link_clk) begin
    if (bench.steps_watch && bench.rst_n && drained && draining) begin
      drained_cycles++;
      if (read_valid)
        bench.fail("the output FIFO shows a word after its reader has drained");
    end
  end

  // Report at the end of the steps, and fail a probe that saw nothing
  always @(negedge bench.steps_watch) begin
    $display("[%0.1f ns] output path probe: %0d changes, %0d between link_clk edges, %0d drained cycles",
             $realtime, changes, between_edges, drained_cycles);
    if (changes == 0)
      bench.fail("the output path probe saw no change");
    if (drained_cycles == 0)
      bench.fail("the output path probe saw no drained output FIFO");
  end

endmodule
