// Reset release stage

module reset_stage (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic stage_reset_n
);

  logic released;

  // Release one edge after the stage before
  // The flop is kept, because synthesis would otherwise merge the stages of
  // all units, which have the same inputs, into one flop far from most of them.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Pass the stage before straight through in test_mode
  // The multiplexer is a named cell, so that placement keeps it in the area
  // of the unit whose flops it resets.
  (* keep *)
  sg13g2_mux2_2 mux_cell (
    .A0(released),
    .A1(reset_n),
    .S (test_mode),
    .X (stage_reset_n)
  );

endmodule
