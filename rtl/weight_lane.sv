// Tap weight lane

module weight_lane (
  input  logic        clk,
  input  logic [15:0] tap_sum,
  input  logic [15:0] share,
  input  logic [11:0] weight_setting,
  input  logic        weight_load,
  output logic [15:0] weighted
);

  logic [11:0] weight_q;
  logic [15:0] excess_q;
  logic [16:0] scaled_q;
  logic [15:0] weighted_q;

  // Take the weight as the frame start passes into the subtract stage
  always_ff @(posedge clk) begin
    if (weight_load) begin
      weight_q <= weight_setting;
    end
  end

  // Subtract the ambient share, floored at zero
  always_ff @(posedge clk) begin
    if (tap_sum > share) begin
      excess_q <= tap_sum - share;
    end else begin
      excess_q <= 16'd0;
    end
  end

  // Multiply in a stage of its own, keeping the bits above 2^11
  always_ff @(posedge clk) begin
    scaled_q <= 17'((28'(excess_q) * 28'(weight_q)) >> 11);
  end

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    if (scaled_q[16]) begin
      weighted_q <= 16'hFFFF;
    end else begin
      weighted_q <= scaled_q[15:0];
    end
  end

  assign weighted = weighted_q;

endmodule
