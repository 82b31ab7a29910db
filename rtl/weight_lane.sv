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
  logic [21:0] low_product_q;
  logic [21:0] high_product_q;
  logic [27:0] product;
  logic [16:0] scaled;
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

  // Multiply by each half of the weight
  // A 16 x 12 multiply missed the stage by 1.26 ns at the slow corner, so
  // the halves are joined in the saturation stage that follows.
  always_ff @(posedge clk) begin
    low_product_q <= 22'(excess_q) * 22'(weight_q[5:0]);
    high_product_q <= 22'(excess_q) * 22'(weight_q[11:6]);
  end

  // Join the halves and keep the bits above 2^11
  assign product = 28'(low_product_q) + {high_product_q, 6'd0};
  assign scaled = product[27:11];

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    if (scaled[16]) begin
      weighted_q <= 16'hFFFF;
    end else begin
      weighted_q <= scaled[15:0];
    end
  end

  assign weighted = weighted_q;

endmodule
