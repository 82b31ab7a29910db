// Ambient share of a region

module ambient_share (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,
  input  logic        words_valid,
  input  logic [31:0] cm_word,
  input  logic [31:0] res_word,
  input  logic [15:0] ambient_gain,
  input  logic [1:0]  foreign_shift,
  output logic [15:0] next_share
);

  logic [2:0]  valid_q;
  logic [31:0] magnitude;
  logic [23:0] cm_q;
  logic [23:0] magnitude_q;
  logic        over_q;
  logic [27:0] mixed_sum;
  logic [23:0] mixed_q;
  logic [27:0] low_product_q;
  logic [27:0] high_product_q;
  logic [17:0] scaled;
  logic [15:0] share_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else if (flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], words_valid};
    end
  end

  // Take the magnitude of the residual and flag either word at 2^24 or above
  assign magnitude = res_word[31] ? 32'd0 - res_word : res_word;

  always_ff @(posedge clk) begin
    cm_q <= cm_word[23:0];
    magnitude_q <= magnitude[23:0];
    over_q <= (|cm_word[31:24]) | (|magnitude[31:24]);
  end

  // Add the shifted residual to the common mode and clamp to 24 bits
  assign mixed_sum = 28'(cm_q) + (28'(magnitude_q) << foreign_shift);

  always_ff @(posedge clk) begin
    if (over_q | (|mixed_sum[27:24])) begin
      mixed_q <= 24'hFFFFFF;
    end else begin
      mixed_q <= mixed_sum[23:0];
    end
  end

  // Multiply each half by the gain in a stage of its own
  always_ff @(posedge clk) begin
    low_product_q <= 28'(mixed_q[11:0]) * 28'(ambient_gain);
    high_product_q <= 28'(mixed_q[23:12]) * 28'(ambient_gain);
  end

  // Join the halves, scale by 2^-22 and clamp to 16 bits
  assign scaled = 18'((40'(low_product_q) + {high_product_q, 12'd0}) >> 22);

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      if (|scaled[17:16]) begin
        share_q <= 16'hFFFF;
      end else begin
        share_q <= scaled[15:0];
      end
    end
  end

  assign next_share = share_q;

endmodule
